# Clock tree cells by role and hold cells by stage and endpoint kind
#
# CENSUS_DB is the database to count, CENSUS_STAGES an ordered list of
# stage:database pairs that tells which stage added each hold cell (a cell
# counts for the first stage whose database holds it).

read_db $::env(CENSUS_DB)
set block [ord::get_db_block]

proc is_clock_gate {master} {
  return [string match ICG* [$master getName]]
}

# Tree cells
# Release 1.0 names its own cells clktree_N (leaf buffers first, then the
# port buffers, splits and repeaters), clkpad_N and NAME_clock_buffer, and
# the builder's clkbuf, delaybuf and clkload cells. Release 1.1 names each
# cell by its role, clkROLE_N, and a gate's clone NAME_leafN.
proc tree_role {inst} {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[is_clock_gate $master]} {
    return [expr {[string match *_leaf* $name] ? "gate clone" : "gate"}]
  }
  foreach {pattern role} {
    clkleaf_* "leaf buffer" clkbranch_* "branch buffer" clkmacro_* "register file buffer"
    clkport_* "port buffer" clktrunk_* "trunk buffer" clktree_* "split, leaf or port buffer"
    clkpad_* "pad" *_clock_buffer "register file buffer" clkbuf* "builder buffer" delaybuf* "builder delay buffer"
    clkload* "builder dummy load"
  } {
    if {[string match $pattern $name]} {
      return $role
    }
  }
  return "other ([$master getName])"
}

set roles [dict create]
set tree_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  if {!$on_clock} continue
  set master [$inst getMaster]
  dict incr roles [tree_role $inst]
  set tree_area [expr {$tree_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts "clock tree cells"
set total 0
foreach role [lsort [dict keys $roles]] {
  puts [format "  %-28s %6d" $role [dict get $roles $role]]
  incr total [dict get $roles $role]
}
puts [format "  %-28s %6d  %.1f um2" "all" $total $tree_area]

# Hold cells and the endpoints they serve
# Hold repair names its cells holdN. A cell's kind is that of the
# endpoints its output reaches through combinational cells, at most eight
# deep.
proc passes_through {inst} {
  set master [$inst getMaster]
  return [expr {[$master isCore] && ![$master isSequential]}]
}

proc endpoint_kinds {net depth} {
  set kinds {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      lappend kinds "register file input"
    } elseif {[is_clock_gate $master]} {
      lappend kinds "clock gate enable"
    } elseif {[$master isSequential]} {
      lappend kinds [expr {$pin eq "SI" ? "scan input" : ($pin eq "SE" ? "scan enable" : "register data")}]
    } elseif {[passes_through $inst] && $depth < 8} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend kinds {*}[endpoint_kinds [$output getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      lappend kinds "deeper logic"
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend kinds "output port"
  }
  return $kinds
}

set hold_cells [dict create]
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    dict set hold_cells [$inst getName] $inst
  }
}

set stage_of [dict create]
if {[info exists ::env(CENSUS_STAGES)]} {
  foreach pair $::env(CENSUS_STAGES) {
    set colon [string first : $pair]
    set stage [string range $pair 0 [expr {$colon - 1}]]
    set stage_db [string range $pair [expr {$colon + 1}] end]
    set db [odb::dbDatabase_create]
    odb::read_db $db $stage_db
    foreach inst [[[$db getChip] getBlock] getInsts] {
      set name [$inst getName]
      if {[dict exists $hold_cells $name] && ![dict exists $stage_of $name]} {
        dict set stage_of $name $stage
      }
    }
    odb::dbDatabase_destroy $db
  }
}

set by_stage [dict create]
set by_kind [dict create]
dict for {name inst} $hold_cells {
  dict incr by_stage [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : "later"}]
  set kinds [lsort -unique [endpoint_kinds [[$inst findITerm Y] getNet] 0]]
  if {[llength $kinds] > 1} {
    set kinds [lsearch -all -inline -not $kinds "deeper logic"]
  }
  dict incr by_kind [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : ([llength $kinds] ? "several kinds" : "no load")}]
}
puts "hold cells by stage"
foreach stage [dict keys $by_stage] {
  puts [format "  %-28s %6d" $stage [dict get $by_stage $stage]]
}
puts "hold cells by the endpoints they serve"
foreach kind [lsort [dict keys $by_kind]] {
  puts [format "  %-28s %6d" $kind [dict get $by_kind $kind]]
}
puts [format "  %-28s %6d" all [dict size $hold_cells]]

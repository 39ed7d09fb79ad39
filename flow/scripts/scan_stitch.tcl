# Scan chains stitched by location
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_leaves.tcl]
read_stage place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock port behind a clock net, through clock gates
proc clock_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_clock_gate [$driver getMaster]]} {
      error "clock net [$net getName] has no clock gate or port behind it"
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops of each clock
set flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![is_flop [$inst getMaster]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $root]} {
    error "[$inst getName] is clocked from $root"
  }
  dict lappend flops $root $inst
}

# Flops behind a net, through the output inverter that the scan swap adds
proc flop_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_flop [$inst getMaster]]} {
      lappend found $inst
    } elseif {[string match INV* [[$inst getMaster] getName]] || [string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[flop_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# Synchronizer first stages
# A first stage may feed its second stage and nothing else, so it is never
# the last flop of a chain and its scan successor is its own second stage.
# The pair then moves through the ordering as one unit.
set second_stage [dict create]
foreach inst [$block getInsts] {
  if {![regexp {_sync\.stage1\$} [$inst getName]] || ![is_flop [$inst getMaster]]} continue
  set loads [flop_loads [[$inst findITerm QN] getNet]]
  if {[llength $loads] != 1} {
    error "synchronizer stage [$inst getName] feeds [llength $loads] flops"
  }
  dict set second_stage [$inst getName] [lindex $loads 0]
}
set paired {}
dict for {first second} $second_stage {
  lappend paired [$second getName]
}

# Clock leaves
# Each net that clocks registers is cut into leaves of at most 16 registers,
# which the tree stage gives a driver each, never across a register file.
# A leaf of a clock port spans at most 22 um on either side and 36 um of
# width and height together. A leaf of a clock gate may span the reach of
# a tree pass, 30 um on a side and 40 um together: its net toggles only
# while the gate is enabled, and every further clone of the gate is one more
# load on a branch net that toggles every cycle. On E20, 999 clones of
# mostly closed gates held 3,599 registers, four a clone, and the branch
# buffers over them took most of the clock network's power. A synchronizer
# pair weighs two and stays in its first stage's leaf.
set leaves [dict create]
set leaf_count 0
foreach net [register_clock_nets] {
  set root [clock_root $net]
  set items {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || ![is_flop [$inst getMaster]] || [$inst getName] in $paired} continue
    set weight [expr {[dict exists $second_stage [$inst getName]] ? 2 : 1}]
    lappend items [list $inst {*}[clock_pin_location $inst] $weight]
  }
  if {[llength [$net getBTerms]]} {
    set groups [regional_groups $items 16 22.0 36.0]
  } else {
    set groups [regional_groups $items 16 30.0 40.0]
  }
  foreach group $groups {
    set units {}
    foreach item $group {
      set inst [lindex $item 0]
      set unit [list $inst]
      if {[dict exists $second_stage [$inst getName]]} {
        set second [dict get $second_stage [$inst getName]]
        if {[[$second findITerm CLK] getNet] ne $net} {
          error "synchronizer stages [$inst getName] and [$second getName] are on different clock nets"
        }
        lappend unit $second
      }
      foreach member $unit {
        odb::dbIntProperty_create $member clock_leaf $leaf_count
      }
      lappend units $unit
    }
    set weight 3
    if {![llength [$net getBTerms]]} {
      set xs {}
      set ys {}
      foreach inst [concat {*}$units] {
        lassign [clock_pin_location $inst] x y
        lappend xs $x
        lappend ys $y
      }
      if {[leaf_gate_master $xs $ys] eq "ICGx8DC_ASAP7_75t_L"} {
        set weight 7
      }
    }
    dict set leaves $leaf_count [list $root $units $weight]
    incr leaf_count
  }
}
puts "$leaf_count clock leaves"

# Clock clusters
# The tree stage hangs the drivers of one cluster's leaves on one driver, so
# a chain can walk a whole cluster and see only the difference between two
# leaf drivers. The leaves of each clock are grouped as that pass would
# group their drivers: at most 24 fF of driver input pins within 30 um on a
# side and 40 um of width and height together, never across a register
# file. A leaf driver weighs 3 fF, or 7 fF for a clock gate that the tree
# stage makes an ICGx8DC.
proc leaf_centre {units} {
  set xs {}
  set ys {}
  foreach inst [concat {*}$units] {
    lassign [clock_pin_location $inst] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

set clusters [dict create]
set cluster_count 0
foreach root {clk pclk} {
  set items {}
  dict for {leaf entry} $leaves {
    lassign $entry leaf_root units weight
    if {$leaf_root eq $root} {
      lappend items [list $leaf {*}[leaf_centre $units] $weight]
    }
  }
  foreach group [regional_groups $items 24 30.0 40.0] {
    set members [lmap item $group {lindex $item 0}]
    foreach leaf $members {
      foreach inst [concat {*}[lindex [dict get $leaves $leaf] 1]] {
        odb::dbIntProperty_create $inst clock_cluster $cluster_count
      }
    }
    dict set clusters $cluster_count [list $root $members]
    incr cluster_count
  }
}
puts "$cluster_count clock clusters"

# Chain order
# A chain goes from cluster to cluster, each time to the unvisited cluster
# whose middle is nearest its last register, starting at the core's
# north-west corner, and through each cluster from the register nearest
# where it entered to the nearest one left, so it leaves a cluster only once
# it has passed through all of it. Walked leaf by leaf (E20), the chains
# spanned 35.2 mm from QN to SI, pin to pin, because the leaves of the slot
# lines interleave, and 28.2 mm by clusters.
set core [$block getCoreArea]
proc distance {x0 y0 x1 y1} {
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

proc chain_order {root} {
  global leaves clusters core
  set pending {}
  dict for {cluster entry} $clusters {
    lassign $entry cluster_root members
    if {$cluster_root ne $root} continue
    set placed {}
    foreach leaf $members {
      foreach unit [lindex [dict get $leaves $leaf] 1] {
        lappend placed [list {*}[centre [lindex $unit 0]] $unit]
      }
    }
    set xs [lsort -integer [lmap unit $placed {lindex $unit 0}]]
    set ys [lsort -integer [lmap unit $placed {lindex $unit 1}]]
    lappend pending [list [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] \
      [expr {([lindex $ys 0] + [lindex $ys end]) / 2}] $placed]
  }

  set x [$core xMin]
  set y [$core yMax]
  set ordered {}
  while {[llength $pending]} {
    set best 0
    set best_distance inf
    set index 0
    foreach leaf $pending {
      set leaf_distance [distance $x $y [lindex $leaf 0] [lindex $leaf 1]]
      if {$leaf_distance < $best_distance} {
        set best $index
        set best_distance $leaf_distance
      }
      incr index
    }
    set placed [lindex $pending $best 2]
    set pending [lreplace $pending $best $best]
    while {[llength $placed]} {
      set best 0
      set best_distance inf
      set index 0
      foreach unit $placed {
        set unit_distance [distance $x $y [lindex $unit 0] [lindex $unit 1]]
        if {$unit_distance < $best_distance} {
          set best $index
          set best_distance $unit_distance
        }
        incr index
      }
      lassign [lindex $placed $best] x y unit
      lappend ordered $unit
      set placed [lreplace $placed $best $best]
    }
  }
  return $ordered
}

# Cut an ordered list of units into chains of balanced length. A unit
# stays whole, so lengths differ by at most two.
proc cut_chains {units count} {
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set chains {}
  set chain {}
  set done 0
  set index 0
  foreach unit $units {
    set target [expr {($index + 1) * $total / double($count)}]
    if {[llength $chain] && $index < $count - 1 && $done + [llength $unit] / 2.0 > $target} {
      lappend chains $chain
      set chain {}
      incr index
    }
    lappend chain {*}$unit
    incr done [llength $unit]
  }
  lappend chains $chain
  if {[llength $chains] != $count} {
    error "cut into [llength $chains] chains, expected $count"
  }
  return $chains
}

set chains [cut_chains [chain_order clk] 16]
lappend chains {*}[cut_chains [chain_order pclk] 1]

# Port buffers
proc port_buffer {name x y} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc pin_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$core yMax] - 270}]]
}

# Stitching
# Each SI takes the previous flop's QN net. Every stage inverts, because
# SDFH has only QN.
set report [open $::env(FLOW_DIR)/reports/scan_chains.txt w]
set order_file [open $::env(FLOW_DIR)/reports/scan_chain_order.txt w]
puts $report [format "%-6s %-5s %6s %-9s %s" chain clock length inverted "first flop / last flop"]
set index 0
foreach chain $chains {
  set clock [expr {$index < 16 ? "clk" : "pclk"}]

  set in_port [$block findBTerm "scan_in\[$index\]"]
  lassign [pin_location $in_port] x y
  set in_buffer [port_buffer "scan_in_buffer_$index" $x $y]
  [$in_buffer findITerm A] connect [$in_port getNet]
  set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$in_buffer findITerm Y] connect $previous

  set position 0
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $output
    }
    set previous $output
    puts $order_file "$index $position [$inst getName]"
    incr position
  }

  # scan_out is tied low in the RTL
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {[[$tie getMaster] getType] ne "CORE_TIELOW"} {
      error "scan_out\[$index\] is driven by [$tie getName]"
    }
    odb::dbInst_destroy $tie
  }
  lassign [pin_location $out_port] x y
  set out_buffer [port_buffer "scan_out_buffer_$index" $x $y]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net

  set length [llength $chain]
  puts $report [format "%-6d %-5s %6d %-9s %s" $index $clock $length \
    [expr {$length % 2 ? "yes" : "no"}] "[[lindex $chain 0] getName] / [[lindex $chain end] getName]"]
  incr index
}
close $report
close $order_file
puts [exec cat $::env(FLOW_DIR)/reports/scan_chains.txt]

# Every flop in exactly one chain
set stitched 0
foreach chain $chains {
  incr stitched [llength $chain]
}
set total [expr {[llength [dict get $flops clk]] + [llength [dict get $flops pclk]]}]
if {$stitched != $total} {
  error "stitched $stitched of $total flops"
}
foreach inst [$block getInsts] {
  if {[is_flop [$inst getMaster]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "[$inst getName] has an open SI"
  }
}

connect_supplies
detailed_placement
check_placement -verbose

write_stage scan_stitch

# Holds a placed database to the floorplan, pin, layer and scan targets
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/place.odb"}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]

# Registers are told by their Liberty view
foreach vt {LVT RVT SLVT} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc miss {text} {
  lappend ::failures $text
  puts "MISS $text"
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Utilization
# Standard cells, taps aside, over the rows, which are the core less the
# macros and their halos. The specification starts at 48%.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
if {$row_area == 0.0} {
  miss "no rows"
} else {
  set utilization [expr {100.0 * $cell_area / $row_area}]
  puts [format "utilization %.1f%% (%.1f um2 of cells on %.1f um2 of rows)" $utilization $cell_area $row_area]
  if {abs($utilization - 48.0) > 3.0} {
    miss [format "utilization %.1f%% is outside 48 +- 3%%" $utilization]
  }
}

# Outline, fixed at RTL freeze
# Every edge of the die and the core is held, so that an outline neither
# larger nor smaller than the frozen one passes.
set width [um [$die dx]]
set height [um [$die dy]]
puts [format "die %.3f x %.3f um, core %.3f %.3f to %.3f %.3f um" $width $height \
  [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set frozen_die {0 0 189.072 94.536}
set frozen_core {1.08 1.08 187.974 93.420}
foreach {name box frozen} [list die $die $frozen_die core $core $frozen_core] {
  foreach edge {xMin yMin xMax yMax} value $frozen {
    if {[$box $edge] != round($value * $dbu)} {
      miss [format "%s %s %.3f um, frozen at %.3f um" $name $edge [um [$box $edge]] $value]
    }
  }
}

# Macros
# Index queue R0, then banks 0 to 7, even banks MY and odd banks R0, in one
# row flush with the south core edge. This was seen to fail on a copy of the
# placed database with bank 1 turned to MY.
set halo 1.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$master getName] eq "fakeregfile_64x64"} {
    set expected R0
    set rank -1
  } elseif {[regexp {u_bank\\?\[?(\d+)} $name -> number]} {
    set expected [expr {$number % 2 ? "R0" : "MY"}]
    set rank $number
  } else {
    miss "$name: unexpected macro [$master getName]"
    continue
  }
  if {[$inst getOrient] ne $expected} {
    miss "$name: orientation [$inst getOrient], expected $expected"
  }
  if {[um [expr {[$box yMin] - [$core yMin]}]] >= 0.27} {
    miss "$name: not flush with the south core edge"
  }
  if {![$inst isFixed]} {
    miss "$name: placement status [$inst getPlacementStatus]"
  }
  lappend macros [list $rank [$box xMin] $inst]
}
if {[llength $macros] != 9} {
  miss "[llength $macros] macros, expected 9"
}
set order {}
foreach entry [lsort -integer -index 1 $macros] {
  lappend order [lindex $entry 0]
}
if {$order ne {-1 0 1 2 3 4 5 6 7}} {
  miss "macros west to east are $order, expected the index queue then banks 0 to 7"
}

# Keep-outs: no row and no standard cell within a macro's halo
foreach entry $macros {
  set box [[lindex $entry 2] getBBox]
  set left [expr {[$box xMin] - $halo * $dbu}]
  set bottom [expr {[$box yMin] - $halo * $dbu}]
  set right [expr {[$box xMax] + $halo * $dbu}]
  set top [expr {[$box yMax] + $halo * $dbu}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $right && [$row_box xMax] > $left && [$row_box yMin] < $top && [$row_box yMax] > $bottom} {
      miss "row [$row getName] inside the halo of [[lindex $entry 2] getName]"
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || ![$inst isPlaced]} continue
    set cell_box [$inst getBBox]
    if {[$cell_box xMin] < $right && [$cell_box xMax] > $left && [$cell_box yMin] < $top && [$cell_box yMax] > $bottom} {
      miss "[$inst getName] inside the halo of [[lindex $entry 2] getName]"
    }
  }
}

# Pins: side by prefix, M4 or M6, groups in order along the edge
set sides {
  td_ west tw_ west ix_ west rc_ west
  st_ east ak_ east
  apb_ north pclk north presetn north scan_ north clk north rst_n north
}
set spans [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach {prefix edge} $sides {
    if {[string match $prefix* $name] || $name eq $prefix} {
      set side $edge
      set group $prefix
      break
    }
  }
  if {$side eq ""} {
    miss "$name: no side for this port"
    continue
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    miss "$name: no pin"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M4 M6}} {
        miss "$name: pin on $layer"
      }
      switch $side {
        west { set on_edge [expr {[$box xMin] == [$die xMin]}] }
        east { set on_edge [expr {[$box xMax] == [$die xMax]}] }
        north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
      }
      if {!$on_edge} {
        miss "$name: pin not on the $side edge"
      }
      set along [expr {$side eq "north" ? [um [$box xMin]] : [um [$box yMin]]}]
      if {[dict exists $spans $group]} {
        lassign [dict get $spans $group] low high
        dict set spans $group [list [expr {min($low, $along)}] [expr {max($high, $along)}]]
      } else {
        dict set spans $group [list $along $along]
      }
    }
  }
}

# West and east groups run north to south in this order
foreach groups {{td_ tw_ ix_ rc_} {st_ ak_}} {
  foreach upper [lrange $groups 0 end-1] lower [lrange $groups 1 end] {
    if {[dict exists $spans $upper] && [dict exists $spans $lower]
        && [lindex [dict get $spans $lower] 1] >= [lindex [dict get $spans $upper] 0]} {
      miss "pins $lower are not all south of $upper"
    }
  }
}
# APB, pclk, presetn and scan in the east half, clk and rst_n at the middle
foreach group {apb_ pclk presetn scan_} {
  if {[dict exists $spans $group] && [lindex [dict get $spans $group] 0] < $width / 2.0} {
    miss "pins $group reach into the west half"
  }
}
foreach group {clk rst_n} {
  if {[dict exists $spans $group] && abs([lindex [dict get $spans $group] 0] - $width / 2.0) > 0.05 * $width} {
    miss "pin $group is not at the middle of the north edge"
  }
}

# Routing layers
set top_layer [[$block getTech] findRoutingLayer [$block getMaxRoutingLayer]]
if {$top_layer eq "NULL" || [$top_layer getName] ne "M7"} {
  miss "routing top layer is not M7"
}

# Scan: every register is a scan flop, clock gates aside
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  incr flops
  if {![string match SDF* [$master getName]]} {
    miss "[$inst getName] is [$master getName], not a scan flop"
  }
}
puts "$flops registers"
if {$flops == 0} {
  miss "no registers found"
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] misses"
  exit 1
}
puts "check_floorplan: pass"

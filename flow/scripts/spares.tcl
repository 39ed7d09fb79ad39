# Spare cells for metal-only changes
source [file join [file dirname [info script]] load.tcl]
read_stage scan_swap

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trial placement
# Spares go where the logic lands, so a placement without timing finds it
# first. The place stage starts over with the spares fixed.
global_placement -density 0.6

# Standard-cell area, taps aside
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

# One set: a gate of each common kind and the tie that holds their inputs
# low. The first set of each window also takes a scan flop, the only one
# that the window needs. A spare flop on an ungated leaf is clocked every
# cycle: on E22, with a flop in every set, the 169 spare flops took
# 0.22 mW at the workload, 1.28 uW each.
set set_gates {
  inv INVx1_ASAP7_75t_L
  buf BUFx2_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  and2 AND2x2_ASAP7_75t_L
  or2 OR2x2_ASAP7_75t_L
  xor2 XOR2x1_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  ao22 AO22x1_ASAP7_75t_L
}
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
set flop_area [expr {[$flop_master getWidth] * [$flop_master getHeight] / double($dbu * $dbu)}]
set set_area 0.0
foreach master_name [concat [dict values $set_gates] TIELOx1_ASAP7_75t_L] {
  set master [$db findMaster $master_name]
  set set_area [expr {$set_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Clock nets
# Spare flops hang on the ungated root of each clock, so a change never
# depends on a gate's enable.
set core_clock [[$block findBTerm clk] getNet]
set apb_clock [[$block findBTerm pclk] getNet]

# Registers on pclk, through clock gates too
set apb_nets [list $apb_clock]
foreach iterm [$apb_clock getITerms] {
  if {[is_clock_gate [[$iterm getInst] getMaster]]} {
    lappend apb_nets [[[$iterm getInst] findITerm GCLK] getNet]
  }
}
set apb_flops {}
foreach net $apb_nets {
  foreach iterm [$net getITerms] {
    if {[is_flop [[$iterm getInst] getMaster]]} {
      lappend apb_flops [$iterm getInst]
    }
  }
}

# Windows of placed logic, 25 um square over the core
set window 25.0
set core [$block getCoreArea]
set columns [expr {int(ceil([$core dx] / double($dbu) / $window))}]
set rows [expr {int(ceil([$core dy] / double($dbu) / $window))}]
set logic [dict create]
set bounds [dict create]
set centres [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] eq "CORE_WELLTAP" || ![$inst isPlaced]} continue
  lassign [$inst getLocation] x y
  set key [list [expr {int(($x - [$core xMin]) / double($dbu) / $window)}] \
    [expr {int(($y - [$core yMin]) / double($dbu) / $window)}]]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  dict set logic $key [expr {([dict exists $logic $key] ? [dict get $logic $key] : 0.0) + $area}]
  dict lappend centres $key [list $x $y $area]
}

# Every window that holds rows gets sets, including the narrow ones at the
# core's north and east edges. Legalization and repair move logic into
# windows that the trial placement left nearly empty, so logic area only
# ranks the windows.
set windows {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set left [expr {[$core xMin] + int($column * $window * $dbu)}]
    set bottom [expr {[$core yMin] + int($row * $window * $dbu)}]
    set right [expr {min([$core xMax], $left + int($window * $dbu))}]
    set top [expr {min([$core yMax], $bottom + int($window * $dbu))}]
    set has_rows 0
    foreach site_row [$block getRows] {
      set box [$site_row getBBox]
      if {[$box xMax] > $left && [$box xMin] < $right && [$box yMin] >= $bottom && [$box yMin] < $top} {
        set has_rows 1
        break
      }
    }
    if {!$has_rows} continue
    set key [list $column $row]
    set area [expr {[dict exists $logic $key] ? [dict get $logic $key] : 0.0}]
    if {![dict exists $centres $key]} {
      dict set centres $key [list [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}] 1.0]]
    }
    dict set bounds $key [list $left $bottom $right $top]
    lappend windows [list $key $area]
  }
}
set windows [lsort -real -decreasing -index 1 $windows]

# Sets in each window
# The share is 2.5% of the final standard-cell area with spares included,
# rounded to whole sets. The clock tree, repair and hold buffers come later
# and grow the cell area from this stage's: 1.35 times on E18 and E19, with
# release 1.0's tree, and 1.12 times on E22 (6,575 to 7,344 um2, spares
# aside), whose sets, sized for 1.35 times, came to 3.05%. The sets are
# sized for 1.12 times this area, which keeps the final share within 2 to
# 3% for growth between about 0.93 and 1.41 times.
# Every window gets an equal number, and the rest go to the windows with the
# most logic.
set share 0.025
set growth 1.12
set spare_target [expr {$share / (1.0 - $share) * $growth * $cell_area}]
set total_sets [expr {max([llength $windows], int(round(($spare_target - [llength $windows] * $flop_area) / $set_area)))}]
set per_window [expr {$total_sets / [llength $windows]}]
set extra [expr {$total_sets % [llength $windows]}]

# Nearest row that can hold a run of cells of the given width, and the
# left edge of the run there. Spots inside the given x range come first.
proc row_spot {x y width {low {}} {high {}}} {
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_left [$box xMin]
    set row_right [$box xMax]
    set outside 0
    if {$low ne "" && min($row_right, $high) - max($row_left, $low) >= $width} {
      set row_left [expr {max($row_left, $low)}]
      set row_right [expr {min($row_right, $high)}]
    } elseif {$low ne ""} {
      set outside 1
    }
    if {$row_right - $row_left < $width} continue
    set left [expr {min(max($x - $width / 2, $row_left), $row_right - $width)}]
    set distance [expr {abs($left + $width / 2 - $x) + abs([$box yMin] - $y) + $outside * 1e9}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $left [$box yMin]]
    }
  }
  return [lrange $best 1 2]
}

# Widest piece of any row inside a window
proc window_room {left right bottom top} {
  set room 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $bottom || [$box yMin] >= $top} continue
    set room [expr {max($room, min([$box xMax], $right) - max([$box xMin], $left))}]
  }
  return $room
}

# Cells of a run in groups no wider than the given room
proc split_run {cells room} {
  set groups {}
  set group {}
  set width 0
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    if {$group ne "" && $width + $cell_width > $room} {
      lappend groups $group
      set group {}
      set width 0
    }
    lappend group $inst
    incr width $cell_width
  }
  lappend groups $group
  return $groups
}

# A run of spare cells side by side from (x, y), fixed for the placer
proc place_run {cells x y} {
  foreach inst $cells {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}

proc run_width {cells} {
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  return $width
}

proc make_spare_flop {name clock tie_net} {
  set flop [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] $name]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D] connect $tie_net
  [$flop findITerm SE] connect [[[ord::get_db_block] findBTerm scan_en] getNet]
  return $flop
}

proc make_tie {name} {
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block ${name}_low]
  [$tie findITerm L] connect $net
  $tie setDoNotTouch 1
  return $net
}

set spares {}
set set_count 0
set apb_spares 0
set rank 0
foreach entry $windows {
  lassign $entry key area
  lassign $key column row
  set count [expr {$per_window + ($rank < $extra ? 1 : 0)}]
  incr rank

  # Centre of the window's logic
  set sum_x 0.0
  set sum_y 0.0
  set sum_area 0.0
  foreach centre [dict get $centres $key] {
    lassign $centre x y cell
    set sum_x [expr {$sum_x + $x * $cell}]
    set sum_y [expr {$sum_y + $y * $cell}]
    set sum_area [expr {$sum_area + $cell}]
  }
  set centre_x [expr {$sum_x / $sum_area}]
  set centre_y [expr {$sum_y / $sum_area}]

  # Does the window hold pclk registers?
  set has_apb 0
  foreach flop $apb_flops {
    lassign [$flop getLocation] x y
    if {int(($x - [$core xMin]) / double($dbu) / $window) == $column
        && int(($y - [$core yMin]) / double($dbu) / $window) == $row} {
      set has_apb 1
      break
    }
  }

  for {set index 0} {$index < $count} {incr index} {
    set prefix spare_${column}_${row}_$index
    set tie_net [make_tie ${prefix}_tie]
    set cells [list [[lindex [$tie_net getITerms] 0] getInst]]
    foreach {kind master_name} $set_gates {
      set gate [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$kind]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      $gate setDoNotTouch 1
      lappend cells $gate
    }
    if {$index == 0} {
      lappend cells [make_spare_flop ${prefix}_flop $core_clock $tie_net]
    }
    if {$has_apb && $index == 0} {
      lappend cells [make_spare_flop ${prefix}_apb_flop $apb_clock $tie_net]
      incr apb_spares
    }

    # Sets of one window stack around the logic's centre. A set that is
    # wider than the window's widest row piece (a pin channel between
    # banks) is split over successive rows, so that it stays in the window.
    # Runs keep 1 um from the window's sides, because legalization moves
    # them by up to a few sites. On E18 the BUF spares of window 4 0 stood
    # at its west edge and ended in window 3 0.
    lassign [dict get $bounds $key] window_left window_bottom window_right window_top
    set margin [expr {int(1.0 * $dbu)}]
    set inner_left [expr {$window_left + $margin}]
    set inner_right [expr {$window_right - $margin}]
    set room [window_room $inner_left $inner_right $window_bottom $window_top]
    set groups [split_run $cells $room]
    set pitch [expr {([llength $groups] + 1) * [$flop_master getHeight]}]
    set offset [expr {($index - ($count - 1) / 2.0) * $pitch}]
    set spot_y [expr {min(max($centre_y + $offset, $window_bottom), $window_top - [$flop_master getHeight])}]
    foreach group $groups {
      set width [run_width $group]
      set x [expr {min(max($centre_x, $inner_left + $width / 2.0), $inner_right - $width / 2.0)}]
      lassign [row_spot $x $spot_y $width $inner_left $inner_right] left bottom
      place_run $group $left $bottom
      set spot_y [expr {$bottom + [$flop_master getHeight]}]
    }
    lappend spares {*}$cells
    incr set_count
  }
}

# Four pclk spares beside the STATUS read select
set status_select {}
foreach inst [$block getInsts] {
  if {[string match *status_read_select_keep* [$inst getName]]} {
    set status_select $inst
  }
}
if {$status_select eq ""} {
  error "no STATUS read select anchor"
}
set tie_net [make_tie spare_status_tie]
set cells [list [[lindex [$tie_net getITerms] 0] getInst]]
for {set index 0} {$index < 4} {incr index} {
  lappend cells [make_spare_flop spare_status_apb_flop_$index $apb_clock $tie_net]
  incr apb_spares
}
lassign [$status_select getLocation] x y
lassign [row_spot $x $y [run_width $cells]] left bottom
place_run $cells $left $bottom
lappend spares {*}$cells

# Gates and ties stay as they are through repair. The place stage fixes
# every spare where its legalization puts it.
foreach inst $spares {
  if {[[$inst getMaster] getType] eq "CORE_TIELOW"} {
    [[$inst findITerm L] getNet] setDoNotTouch 1
  }
}
connect_supplies

# Record
set spare_area 0.0
foreach inst $spares {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
file mkdir $::env(FLOW_DIR)/reports
set record [open $::env(FLOW_DIR)/reports/spares.txt w]
puts $record [format "windows with logic         %6d of %d" [llength $windows] [expr {$columns * $rows}]]
puts $record [format "sets                       %6d (%d a window, %d windows one more)" $set_count $per_window $extra]
puts $record [format "pclk spare flops           %6d (4 beside the STATUS select)" $apb_spares]
puts $record [format "spare cells                %6d" [llength $spares]]
puts $record [format "spare area                 %8.1f um2" $spare_area]
puts $record [format "share of cell area         %8.2f %%" [expr {100.0 * $spare_area / ($cell_area + $spare_area)}]]
close $record
puts [exec cat $::env(FLOW_DIR)/reports/spares.txt]

write_stage spares

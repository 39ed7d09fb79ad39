# Clock trees, timing repair at both corners and legalization
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_stage_corners scan_stitch
read_constraints
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]

# Register file clocks off the tree
# The builder would put the nine macros on a tree of their own, clocked well
# ahead of the registers that feed them. They join the register tree after.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {[[$iterm getNet] getName] ne "clk"} {
      error "[$inst getName]/$pin is not on clk"
    }
    $iterm disconnect
    lappend macro_clocks $iterm
  }
}

# Clock gates sized up
# The wrapper's ICGx1 drove the root buffer of its subtree with up to 92 ps
# of slew at SS, estimated before routing, against the clock-path limit of
# 60 ps. ICGx3 is one track wider.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_clock_gate $master]} {
    $inst swapMaster [[ord::get_db] findMaster [string map {ICGx1_ ICGx3_} [$master getName]]]
  }
}

# Trees
# The platform's clock wire estimate is M2-like. The trunks run on M5 and
# above, and M5 has less than half the resistance. A buffer every 20 um on
# the trunks, placed and balanced by the builder itself, leaves 331
# repeaters to the reach bound below instead of 527.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 30 \
  -repair_clock_nets \
  -distance_between_buffers 20
set dbu [$block getDbUnitsPerMicron]

# Sinks of a tree net, at their pins
# Dummy loads stay where the builder put them, on their own net.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![string match clkload* [$inst getName]]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [$inst getLocation] x y
      }
      lappend sinks [list $iterm $x $y]
    }
  }
  return $sinks
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc span {sinks} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  return [list [expr {([lindex $xs end] - [lindex $xs 0]) / double($dbu)}] \
    [expr {([lindex $ys end] - [lindex $ys 0]) / double($dbu)}]]
}

# Sinks halved along the longer side until every group has at most
# max_count sinks, at most max_side um on either side and at most max_sum
# um of width and height together
proc sink_groups {sinks max_count max_side max_sum} {
  lassign [span $sinks] width height
  if {[llength $sinks] < 2 || ([llength $sinks] <= $max_count && max($width, $height) <= $max_side && $width + $height <= $max_sum)} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  return [concat [sink_groups [lrange $sinks 0 [expr {$half - 1}]] $max_count $max_side $max_sum] \
    [sink_groups [lrange $sinks $half end] $max_count $max_side $max_sum]]
}

# A new tree buffer at x y, driven from net, that takes over the given sinks
set tree_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set tree_buffer_count 0
proc tree_buffer {net x y sinks} {
  global tree_buffer_master tree_buffer_count
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $tree_buffer_master clktree_$tree_buffer_count]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block clktreenet_$tree_buffer_count]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach sink $sinks {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $output
  }
  incr tree_buffer_count
  return $output
}

# Middle of the sinks' bounding box, so that none is further than half its
# width and height from a buffer placed there
proc centre {sinks} {
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  return [list [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}] [expr {([lindex $ys 0] + [lindex $ys end]) / 2.0}]]
}

# Builder buffers with more than eight loads take the next size up
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver eq "" || [[$driver getMaster] getName] ne "BUFx16f_ASAP7_75t_L"} continue
  if {[llength [$net getITerms]] > 9} {
    $driver swapMaster [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  }
}

# Register leaves bounded
# Below about 200 registers the builder forms no clusters and hangs up to
# 15 registers on each net of its last level, wherever its sub-region puts
# them. A slot's line registers spread over 34 x 49 um that way, took 118 um
# of wire once routed, and reached 85 ps of slew at their clock pins at TT
# (E14). Long thin leaves of 20 registers over 30 x 7 um still reached 81 ps
# once the area alone was bounded (R6). Every net that reaches registers is
# halved until each group has at most 16 sinks within 22 um on either side
# and 36 um of width and height together, and each group gets a buffer of
# its own in the middle of the group, driven from the net.
set leaf_nets 0
set leaf_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
  set sinks [tree_sinks $net]
  set registers 0
  foreach sink $sinks {
    set master [[[lindex $sink 0] getInst] getMaster]
    if {[is_flop $master] || [is_clock_gate $master]} {
      incr registers
    }
  }
  if {$registers == 0} continue
  set groups [sink_groups $sinks 16 22.0 36.0]
  if {[llength $groups] < 2} continue
  foreach group $groups {
    tree_buffer $net {*}[centre $group] $group
    incr leaf_buffers
  }
  incr leaf_nets
}
puts "$leaf_nets register nets split with $leaf_buffers leaf buffers"

# Ungated nets of the clk tree that reach registers
proc register_leaves {} {
  set block [ord::get_db_block]
  set pending [list [[$block findBTerm clk] getNet]]
  set leaves {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_flop 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_flop $master]} {
        set has_flop 1
      } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        # Dummy loads of the tree drive nothing
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
    if {$has_flop} {
      lappend leaves $net
    }
  }
  return $leaves
}


# Macro clocks on the nearest register leaf
# Each macro clock pin gets a buffer of its own beside it. The two pins of
# a bank load 25 fF each, 31 um apart on the macro's edge. One buffer for
# both, as in E17, left 62 to 67 ps at SS. Hung on a leaf directly they
# slowed its clock edges to 168 ps at TT.
set leaves {}
foreach net [register_leaves] {
  set driver [driver_of $net]
  if {$driver eq ""} continue
  lassign [$driver getLocation] x y
  lappend leaves [list $net $x $y]
}
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach iterm $macro_clocks {
  set macro [$iterm getInst]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro_box [$macro getBBox]
  if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set buffer_x [expr {[$macro_box xMin] - [$buffer_master getWidth] - $dbu}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $dbu}]
  }

  set best {}
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $buffer_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }

  set base [string map {. _} [$macro getName]]_[[$iterm getMTerm] getName]
  set buffer [odb::dbInst_create $block $buffer_master ${base}_clock_buffer]
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block ${base}_clock]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $best 1]
  [$buffer findITerm Y] connect $clock_net
  $iterm connect $clock_net
  puts [format "%s/%s clocked from %s, %.1f um from its driver" [$macro getName] [[$iterm getMTerm] getName] \
    [[lindex $best 1] getName] [expr {[lindex $best 0] / double($dbu)}]]
}

# Clock port buffers
# The ports are driven by BUFx2 cells in the constraints, which gave 104 ps
# at the root buffer 45 um from the clk pin (E17). A buffer at each clock
# pin takes the port's load instead.
foreach port {clk pclk} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - [$buffer_master getHeight])}]
  set output [tree_buffer $net $x $y [tree_sinks $net]]
  puts "$port: port buffer [[driver_of $output] getName]"
}

# Tree nets bounded in reach
# ASAP7's clock wires take about 40 ohm per um once routed, and the router
# takes a net that spans the macro row's channels over twice its length:
# the drain's capture_clk nets of the builder's last level, 52 x 21 um for
# nine leaf buffers, routed 190 um and reached 204 ps at SS (E17). No sink
# of a tree net may lie more than 20 um from its driver. A net whose sinks
# spread wider is split into groups of at most 12 sinks and 16 um on a
# side, each under a buffer in its middle, and judged again. Where every
# sink stands alone, each far one gets a repeater for every 20 um on the way.
proc reach {net sinks} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return 0.0
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$driver getLocation] driver_x driver_y
  set far 0
  foreach sink $sinks {
    set far [expr {max($far, abs([lindex $sink 1] - $driver_x) + abs([lindex $sink 2] - $driver_y))}]
  }
  return [expr {$far / double($dbu)}]
}

set pending {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![llength [$net getBTerms]]} {
    lappend pending $net
  }
}
set reach_limit 20.0
set split_nets 0
set repeaters 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set sinks [tree_sinks $net]
  if {![llength $sinks] || [reach $net $sinks] <= $reach_limit} continue

  # Groups of sinks under buffers of their own
  set groups [sink_groups $sinks 12 16.0 32.0]
  if {[llength $groups] < [llength $sinks]} {
    foreach group $groups {
      if {[llength $group] > 1 || [llength $groups] == 1} {
        lappend pending [tree_buffer $net {*}[centre $group] $group]
      }
    }
    lappend pending $net
    incr split_nets
    continue
  }

  # Repeaters towards each far sink
  lassign [[driver_of $net] getLocation] driver_x driver_y
  foreach sink $sinks {
    lassign $sink iterm x y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    set steps [expr {int(ceil($distance / $reach_limit))}]
    set load [list $sink]
    for {set step [expr {$steps - 1}]} {$step >= 1} {incr step -1} {
      set fraction [expr {$step / double($steps)}]
      set repeater_x [expr {$driver_x + $fraction * ($x - $driver_x)}]
      set repeater_y [expr {$driver_y + $fraction * ($y - $driver_y)}]
      set buffer [driver_of [tree_buffer $net $repeater_x $repeater_y $load]]
      set load [list [list [$buffer findITerm A] $repeater_x $repeater_y]]
      incr repeaters
    }
  }
}
puts "$split_nets tree nets split, $tree_buffer_count tree buffers in all, $repeaters repeaters"

# Levels balanced
# The buffers added above deepen some branches and not others, by up to
# nine levels, which spread the registers' clock arrival over 127 ps from
# 5% to 95% (estimated before routing; E17's tree stage: 59 ps). Below each
# net, every branch is padded with buffers at its head to the depth of the
# deepest, so that each register sees the same number of added buffers, as
# the builder's own balancing assumed. That leaves 84 ps. Macro clock
# buffers stay out of the count.
proc added_depth {net} {
  global added_below
  set name [$net getName]
  if {[dict exists $added_below $name]} {
    return [dict get $added_below $name]
  }
  set depth 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set depth [expr {max($depth, [branch_depth $iterm])}]
  }
  dict set added_below $name $depth
  return $depth
}

proc branch_depth {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[string match clkload* [$inst getName]] || [$master isBlock] || [is_flop $master]} {
    return 0
  }
  set own [string match clktree_* [$inst getName]]
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      return [expr {$own + [added_depth [$output getNet]]}]
    }
  }
  return $own
}

set added_below [dict create]
set pads 0
set pending [list [[$block findBTerm clk] getNet] [[$block findBTerm pclk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set depth [added_depth $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match clkload* [$inst getName]] || [$master isBlock]} continue
    set branch [branch_depth $iterm]
    if {![is_flop $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    lassign [$iterm getAvgXY] found x y
    set load [list [list $iterm $x $y]]
    for {} {$branch < $depth} {incr branch} {
      set pad [driver_of [tree_buffer $net $x $y $load]]
      $pad rename clkpad_[string range [$pad getName] 8 end]
      set load [list [list [$pad findITerm A] $x $y]]
      incr pads
    }
  }
}
puts "$pads buffers balance the added levels"
connect_supplies

# Legalize the tree
estimate_parasitics -placement
detailed_placement

# Constraints on the built tree
read_constraints_propagated
estimate_parasitics -placement
file mkdir $::env(FLOW_DIR)/reports
tee -quiet -file $::env(FLOW_DIR)/reports/cts_skew.txt {report_clock_skew}
report_corners $::env(FLOW_DIR)/reports/cts_before_repair.txt

# Repair
# Hold is repaired with 10 ps to spare at both corners, for the difference
# between this estimate and extracted wires. Most misses are scan links
# from one flop's QN to its neighbour's SI. Hold repair may use the kit's
# HB delay cells, which the synthesis list bars. One of them does the work
# of about three BUFx2, and without them the tree stage added 13,900 cells.
# The setup pass after it mends paths that the delay cells slowed.
repair_design
repair_timing -setup -setup_margin 5 -verbose
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10 -max_buffer_percent 40 -verbose
set_dont_use $delay_cells
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 10 -max_buffer_percent 40 -verbose
connect_supplies

detailed_placement
check_placement -verbose

# Record
estimate_parasitics -placement
report_corners $::env(FLOW_DIR)/reports/cts_timing.txt
report_checks -path_delay max -group_path_count 20 -format end -scenes ss > $::env(FLOW_DIR)/reports/cts_setup_worst20.txt
report_checks -path_delay max -fields {slew capacitance fanout} -scenes ss > $::env(FLOW_DIR)/reports/cts_setup_path.txt
report_checks -path_delay min -group_path_count 20 -format end -scenes ff > $::env(FLOW_DIR)/reports/cts_hold_worst20.txt
tee -quiet -append -file $::env(FLOW_DIR)/reports/cts_skew.txt {report_clock_skew}

write_stage cts

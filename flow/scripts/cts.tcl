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

# Trees
# The platform's clock wire estimate is M2-like. The trunks run on M5 and
# above, and M5 has less than half the resistance.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 30 \
  -repair_clock_nets

# Long clock nets split
# The builder clusters the registers of a small gated tree by its own
# topology, and one leaf of u_drain.macro_clk spread over 86 um, which left
# 118 ps of slew at its clock pins at TT. Its latency balancing also hung the
# gate of u_drain.read_beat on a delay buffer that served the index queue's
# gate 108 um away, which made those registers 75 ps late once routed. A
# net of the tree whose loads spread over more than 70 um is cut along its
# longer side into parts of at most 35 um, each driven by a copy of the
# net's buffer from the same input net.
set dbu [$block getDbUnitsPerMicron]
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver {}
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[$iterm isInputSignal] && ![string match clkload* [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 2} continue
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set width [expr {([lindex $xs end] - [lindex $xs 0]) / double($dbu)}]
  set height [expr {([lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
  set span [expr {max($width, $height)}]
  if {$span <= 70.0} continue
  set axis [expr {$width >= $height ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set parts [expr {min([llength $sinks], int(ceil($span / 35.0)))}]
  set size [expr {int(ceil([llength $sinks] / double($parts)))}]
  set input [[$driver findITerm A] getNet]
  for {set part 0} {$part < $parts} {incr part} {
    set group [lrange $sinks [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    if {![llength $group]} continue
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    if {$part == 0} {
      $driver setLocation $x $y
      continue
    }
    set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_part$part]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set part_net [odb::dbNet_create $block [$net getName]_part$part]
    $part_net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $part_net
    foreach sink $group {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $part_net
    }
  }
  incr split_count
  puts [format "%s: %d loads over %.1f um in %d parts" [$net getName] [llength $sinks] $span $parts]
}
puts "$split_count clock nets split"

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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# Macro clocks on the nearest register leaf
# Each macro gets a buffer of its own beside its clock pins. The two pins
# load 50 fF, five times a leaf's 20 flops, and hung on a leaf directly they
# slowed its clock edges to 168 ps at TT.
set leaves {}
foreach net [register_leaves] {
  set driver [driver_of $net]
  if {$driver eq ""} continue
  lassign [$driver getLocation] x y
  lappend leaves [list $net $x $y]
}
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set macros {}
foreach iterm $macro_clocks {
  dict lappend macros [[$iterm getInst] getName] $iterm
}
dict for {macro_name pins} $macros {
  set macro [$block findInst $macro_name]
  set box [[lindex $pins 0] getBBox]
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

  set base [string map {. _} $macro_name]
  set buffer [odb::dbInst_create $block $buffer_master ${base}_clock_buffer]
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block ${base}_clock]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $best 1]
  [$buffer findITerm Y] connect $clock_net
  foreach iterm $pins {
    $iterm connect $clock_net
  }
  puts [format "%s clocked from %s, %.1f um from its driver" $macro_name \
    [[lindex $best 1] getName] [expr {[lindex $best 0] / double($dbu)}]]
}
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

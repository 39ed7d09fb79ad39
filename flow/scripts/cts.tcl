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
  -sink_clustering_size 12 \
  -sink_clustering_max_diameter 20 \
  -repair_clock_nets

# Clock nets split by location
# Below about 200 registers the builder forms no clusters and hangs up to
# 15 registers on each net of its last level, wherever its sub-region puts
# them. A slot's line registers spread over 34 x 49 um that way, took 118 um
# of wire once routed, and reached 85 ps of slew at their clock pins at TT.
# A net that drives registers is halved along its longer side until no part
# spreads over more than 20 um or drives more than 12 registers, and a net
# that drives only buffers until no part spreads over more than 40 um. Each
# part gets a copy of the net's buffer, fed from the same input net. A
# buffer fed by a clock gate or the root is left whole, so that the gate's
# own net stays short.
proc split_groups {sinks span_limit count_limit} {
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {([lindex $xs end] - [lindex $xs 0]) / double($dbu)}]
  set height [expr {([lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
  if {[llength $sinks] < 2 || ([llength $sinks] <= $count_limit && max($width, $height) <= $span_limit)} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  return [concat \
    [split_groups [lrange $sinks 0 [expr {$half - 1}]] $span_limit $count_limit] \
    [split_groups [lrange $sinks $half end] $span_limit $count_limit]]
}

proc is_tree_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

set dbu [$block getDbUnitsPerMicron]
for {set pass 1} {$pass <= 8} {incr pass} {
  set split_count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver {}
    set sinks {}
    set registers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[$iterm isInputSignal] && ![string match clkload* [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend sinks [list $iterm $x $y]
        if {![is_tree_buffer $inst]} {
          incr registers
        }
      }
    }
    if {$driver eq "" || ![is_tree_buffer $driver] || [llength $sinks] < 2} continue
    set input [[$driver findITerm A] getNet]
    set feeder {}
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set feeder [$iterm getInst]
      }
    }
    if {$feeder eq "" || ![is_tree_buffer $feeder]} continue
    if {$registers > 0} {
      set groups [split_groups $sinks 20.0 12]
    } else {
      set groups [split_groups $sinks 40.0 1000]
    }
    if {[llength $groups] < 2} continue
    set part 0
    foreach group $groups {
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
      if {$part == 0} {
        $driver setLocation $x $y
      } else {
        set name [$driver getName]_p${pass}_$part
        set copy [odb::dbInst_create $block [$driver getMaster] $name]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        set part_net [odb::dbNet_create $block [$net getName]_p${pass}_$part]
        $part_net setSigType CLOCK
        [$copy findITerm A] connect $input
        [$copy findITerm Y] connect $part_net
        foreach sink $group {
          [lindex $sink 0] disconnect
          [lindex $sink 0] connect $part_net
        }
      }
      incr part
    }
    incr split_count
  }
  puts "pass $pass: $split_count clock nets split"
  if {$split_count == 0} break
}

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

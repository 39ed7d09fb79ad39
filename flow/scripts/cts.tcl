# Clock trees, timing repair at both corners and legalization
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_leaves.tcl]
read_stage_corners scan_stitch
read_constraints
unset_case_analysis [get_ports scan_en]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Register file clocks off clk
# They join the register tree at a level of their own, below.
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

# Spots for tree cells
# A spot over a register file or its halo moves to the nearest side of it,
# since legalization would otherwise put the cell on the far side, up to
# 12 um from its loads.
set buffer_master [$db findMaster BUFx12f_ASAP7_75t_L]
set halo [expr {1 * $dbu}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc free_spot {x y} {
  global core macro_boxes buffer_master
  set x [expr {round(min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth]))}]
  set y [expr {round(min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight]))}]
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] [expr {$x0 - [$buffer_master getWidth]}] $y] \
      [list [expr {$x1 - $x}] $x1 $y] [list [expr {$y1 - $y}] $x $y1]]
    if {$y0 > [$core yMin] + [$buffer_master getHeight]} {
      lappend moves [list [expr {$y - $y0}] $x [expr {$y0 - [$buffer_master getHeight]}]]
    }
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# Input pin capacitance in fF
proc pin_capacitance {iterm} {
  global pin_capacitances
  set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  if {![info exists pin_capacitances($key)]} {
    set pin_capacitances($key) [get_property [lindex [get_lib_pins */$key] 0] capacitance]
  }
  return $pin_capacitances($key)
}

# Buffer sizes
# A tree buffer that drives at most 12 fF on this estimate is a BUFx6f,
# which has half the input pin and half the internal power of a BUFx12f.
# At SS a BUFx6f takes 35 ps at 16 fF, as long as a BUFx12f takes at 30 fF,
# so a level's delays stay within the 22 to 38 ps that BUFx12f alone gave
# over the tree's loads, and its slew stays under 40 ps. The margin from
# 12 to 16 fF is for routed wire, which this estimate undercounts. On E20,
# by their switching power in sign-off's report, 408 of the 582 leaf and
# branch buffers drove less than 16 fF, and each BUFx12f took about 6 uW of
# internal power at the workload.
# The wire is estimated as for the leaves (estimated_wire), at the
# estimate's 0.17 fF/um on M5.
set small_buffer_master [$db findMaster BUFx6f_ASAP7_75t_L]
proc size_tree_buffer {buffer} {
  global small_buffer_master
  set load 0.0
  set xs {}
  set ys {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
    if {[$iterm isInputSignal]} {
      set load [expr {$load + [pin_capacitance $iterm]}]
    }
  }
  if {$load + 0.17 * [estimated_wire $xs $ys] <= 12.0} {
    $buffer swapMaster $small_buffer_master
  }
}

# A tree cell drives a new net that takes over the given input pins. Each
# role has its own name, so the tree's make-up can be read from a netlist.
# Leaf and branch buffers are sized for their loads. The register file
# buffers, the port buffer and the trunk stay BUFx12f.
set tree_cells [dict create]
proc tree_buffer {role x y loads} {
  global block buffer_master tree_cells
  dict incr tree_cells $role
  set name clk${role}_[dict get $tree_cells $role]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation {*}[free_spot $x $y]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  if {$role in {leaf branch}} {
    size_tree_buffer $buffer
  }
  return $buffer
}

# A node is a tree cell's input pin and its place: {iterm x y}
proc node {inst pin} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  return [list [$inst findITerm $pin] [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

proc centre {nodes} {
  set xs [lsort -integer [lmap node $nodes {lindex $node 1}]]
  set ys [lsort -integer [lmap node $nodes {lindex $node 2}]]
  return [list [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]]
}

# Levels
# A node's level counts the tree cells from its input to the registers,
# itself included, so a leaf driver is at level 1. Each pass groups the
# nodes of one level under drivers of the next, at most 24 fF of input pins
# (eight BUFx12f or four ICGx8DC) to a driver and within 40 um of width and
# height together, so that no input lies more
# than 20 um from its driver. A node that finds no partner gets its driver
# 20 um towards the attractor, the middle of the whole tree, so that lone
# nodes close in. Nodes in a channel of the macro row are grouped only with
# nodes of the same channel, and a lone one steps 20 um north, out of it.
# Near the top the nodes are too sparse to group: once a pass would group
# fewer than two in five, every node of the pass steps alone, so the upper
# levels are nets of one load and about 20 um each. Pairs driven from their
# midpoints, with equal repeaters on every branch of a pass, gave 56 ps of
# spread at SS on E20's placement estimate, but on E22's global route one
# pair of the top pass came out 27 ps apart on its two 30 um branches, and
# the spread reached 81.7 ps against 59.4 ps with every node stepping alone
# (K2, the same tree otherwise).
# Nodes that enter higher up, the register file clocks, join at their own
# level. The pass ends with one node, whose level is returned with it.
set reach [expr {20 * $dbu}]

# Input capacitance of a node in whole fF, rounded up, as a group's weight:
# a pass puts at most 24 fF of input pins on a driver. Counting nodes
# instead, eight ICGx8DC clock pins of 5.7 fF each loaded one BUFx12f with
# 53 fF over a channel of the macro row and reached 69.6 ps at SS (E20).
proc node_load {node} {
  return [expr {int(ceil([pin_capacitance [lindex $node 0]]))}]
}

# Leaf drivers by the cluster of the registers that they clock, the scan
# stitch's grouping, each cluster held to the first pass's bounds. A leaf
# driver stands up to half a cell from its leaf's middle, and the stitch
# legalizes after forming the clusters, so a cluster at its bounds can come
# out split here.
proc cluster_groups {items} {
  set clusters [dict create]
  foreach item $items {
    set driver [[lindex $item 0] getInst]
    set cluster ""
    foreach iterm [[[$driver getFirstOutput] getNet] getITerms] {
      if {[$iterm isInputSignal] && [is_flop [[$iterm getInst] getMaster]]} {
        set cluster [clock_cluster [$iterm getInst]]
        break
      }
    }
    if {$cluster eq ""} {
      error "leaf driver [$driver getName] clocks no register"
    }
    dict lappend clusters $cluster $item
  }
  set groups {}
  set clusters_split 0
  foreach cluster [lsort -integer [dict keys $clusters]] {
    set parts [regional_groups [dict get $clusters $cluster] 24 30.0 40.0]
    if {[llength $parts] > 1} {
      incr clusters_split
    }
    lappend groups {*}$parts
  }
  puts "[dict size $clusters] clock clusters, $clusters_split of them split"
  return $groups
}

proc build_levels {entries attractor role} {
  global reach
  lassign $attractor attractor_x attractor_y
  set top [lindex [lsort -integer [dict keys $entries]] end]
  set level 1
  set current [expr {[dict exists $entries 1] ? [dict get $entries 1] : {}}]
  while {$level < $top || [llength $current] > 1} {
    set next {}
    if {[llength $current]} {
      set items [lmap node $current {list {*}$node [node_load $node]}]
      if {$level == 1} {
        set groups [cluster_groups $items]
      } else {
        set groups [regional_groups $items 24 30.0 40.0]
      }
      set sparse [expr {[llength $current] > 1 && [llength $groups] > 0.6 * [llength $current]}]
      if {$sparse} {
        set groups [lmap item $items {list $item}]
      }
      foreach group $groups {
        lassign [centre $group] x y
        if {[llength $group] == 1 && [clock_region $x $y] ne "band"} {
          set y [expr {$y + $reach}]
        } elseif {[llength $group] == 1} {
          set distance [expr {abs($attractor_x - $x) + abs($attractor_y - $y)}]
          set step [expr {$distance > $reach ? $reach / double($distance) : 1.0}]
          set x [expr {$x + $step * ($attractor_x - $x)}]
          set y [expr {$y + $step * ($attractor_y - $y)}]
        }
        set driver [tree_buffer $role $x $y [lmap item $group {lindex $item 0}]]
        lappend next [node $driver A]
      }
    }
    incr level
    if {[dict exists $entries $level]} {
      lappend next {*}[dict get $entries $level]
    }
    set current $next
  }
  return [list $level [lindex $current 0]]
}

# Leaves
# The scan stitch cut every register net into leaves. Each leaf gets a
# driver in its middle, which is at most 11 um on a side from any of its
# registers.
proc leaf_nodes {net} {
  set leaves [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [is_flop [$inst getMaster]]} {
      dict lappend leaves [clock_leaf $inst] [list $iterm {*}[clock_pin_location $inst]]
    }
  }
  set nodes {}
  dict for {leaf registers} $leaves {
    set driver [tree_buffer leaf {*}[centre $registers] [lmap register $registers {lindex $register 0}]]
    lappend nodes [node $driver A]
  }
  return $nodes
}

# Middle of the registers on a net, through its gates
proc register_centre {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [is_flop [$inst getMaster]]} {
      lassign [clock_pin_location $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# Clock gates at the leaves
# A gate whose registers spread over several leaves is cloned, one gate to
# each leaf, in the leaf's middle and driving its registers directly. The
# clones share the gate's enable and test enable, so each register sees the
# same gated clock, and every gate becomes a leaf driver on the common tree.
# A gate high above a subtree of its own gave its enable path up to 130 ps
# less time (R7: the slot line gates). Each gate is sized for its leaf's
# load (leaf_gate_master), as the scan stitch sized it when it weighed the
# leaf for its cluster.

set gate_nodes {}
set clones 0
foreach inst [$block getInsts] {
  if {![is_clock_gate [$inst getMaster]] || [string match *_leaf* [$inst getName]]} continue
  if {[[[$inst findITerm CLK] getNet] getName] ne "clk"} {
    error "clock gate [$inst getName] is not on clk"
  }
  set gated [[$inst findITerm GCLK] getNet]
  set leaves [dict create]
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend leaves [clock_leaf [$iterm getInst]] [list $iterm {*}[clock_pin_location [$iterm getInst]]]
    }
  }
  set first 1
  foreach leaf [lsort -integer [dict keys $leaves]] {
    set registers [dict get $leaves $leaf]
    if {$first} {
      set gate $inst
      set first 0
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_leaf$leaf]
      foreach pin {ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set output [odb::dbNet_create $block [$gated getName]_leaf$leaf]
      $output setSigType CLOCK
      [$gate findITerm GCLK] connect $output
      foreach register $registers {
        [lindex $register 0] disconnect
        [lindex $register 0] connect $output
      }
      incr clones
    }
    set master [leaf_gate_master [lmap register $registers {lindex $register 1}] \
      [lmap register $registers {lindex $register 2}]]
    $gate swapMaster [$db findMaster $master]
    lassign [centre $registers] x y
    $gate setLocation {*}[free_spot [expr {$x - [[$gate getMaster] getWidth] / 2}] $y]
    $gate setPlacementStatus PLACED
    lappend gate_nodes [node $gate CLK]
  }
}
puts "[llength $gate_nodes] clock gates at the leaves, $clones of them clones"
set clock_entries [dict create clk [dict create 1 $gate_nodes] pclk [dict create]]

# Register file clocks
# Each register file clock pin gets a buffer of its own beside it. The two
# pins of a bank load 25 fF each, 31 um apart on the macro's edge; one
# buffer for both left 62 to 67 ps at SS (E17). The buffers join the tree
# at level 4, three cells above the registers, so a register file clocks
# about 40 ps at FF before the registers that write it, which covers most of
# its 50 ps input hold time.
set macro_level 4
foreach iterm $macro_clocks {
  set macro [$iterm getInst]
  set box [$iterm getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro_box [$macro getBBox]
  if {[$box xMin] < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMin] - [$buffer_master getWidth] - $dbu}]
  } else {
    set x [expr {[$macro_box xMax] + $dbu}]
  }
  set buffer [tree_buffer macro $x $pin_y [list $iterm]]
  $buffer setLocation $x $pin_y
  dict update clock_entries clk entries {
    dict lappend entries $macro_level [node $buffer A]
  }
}

# Register trees from the clock pins
# Each tree is built towards the middle of its registers. A buffer at the
# clock pin takes the port's load, because the constraints drive the ports
# with BUFx2 cells, which gave 104 ps at a root buffer 45 um away (E17).
# The trunk from it to the tree's top node has a buffer every 20 um.
foreach port {clk pclk} {
  set net [[$block findBTerm $port] getNet]
  if {$port eq "clk"} {
    set x [expr {([$core xMin] + [$core xMax]) / 2}]
    set y [expr {([$core yMin] + [$core yMax]) / 2}]
  } else {
    lassign [register_centre $net] x y
  }
  set entries [dict get $clock_entries $port]
  dict lappend entries 1 {*}[leaf_nodes $net]
  lassign [build_levels $entries [list $x $y] branch] level top
  lassign $top top_iterm top_x top_y

  set box [[$block findBTerm $port] getBBox]
  set port_buffer [tree_buffer port [expr {([$box xMin] + [$box xMax]) / 2}] [$core yMax] [list]]
  [$port_buffer findITerm A] connect $net
  lassign [node $port_buffer A] port_pin port_x port_y
  set distance [expr {abs($top_x - $port_x) + abs($top_y - $port_y)}]
  set steps [expr {max(1, int(ceil($distance / double($reach))))}]
  set driver $port_buffer
  for {set step 1} {$step < $steps} {incr step} {
    set fraction [expr {$step / double($steps)}]
    set repeater [tree_buffer trunk [expr {$port_x + $fraction * ($top_x - $port_x)}] \
      [expr {$port_y + $fraction * ($top_y - $port_y)}] [list]]
    [$repeater findITerm A] connect [[$driver findITerm Y] getNet]
    set driver $repeater
  }
  $top_iterm disconnect
  $top_iterm connect [[$driver findITerm Y] getNet]
  puts "$port: [expr {$level + $steps}] tree cells from the pin to the registers"
}
dict for {role count} $tree_cells {
  puts "tree cells: $count $role"
}

# Every register and register file clock pin is now on a tree cell
foreach port {clk pclk} {
  set net [[$block findBTerm $port] getNet]
  if {[llength [$net getITerms]] != 1} {
    error "$port still drives [llength [$net getITerms]] pins beside its port buffer"
  }
}
connect_supplies

# Legalize the tree
# The platform's clock wire estimate is M2-like. The tree is routed on M4
# to M7, and M5 has less than half M2's resistance.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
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

# Timing ECO on the routed database
# The first round starts from the route stage. The second round (eco2)
# sets these names before it sources this script.
if {![info exists eco_stage]} {
  set eco_source route
  set eco_spef route.spef
  set eco_markers route_drc.rpt
  set eco_stage eco
  set eco_clock_step 1
}

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_stage_corners $eco_source
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slack on the route stage's extracted parasitics
# Extracting here would drop the router's patches from the database, and the
# ECO's detailed route then marked 800,000 violations and more on R4. The
# annotation is counted as read_extracted_parasitics counts it.
# The port budgets count from the register that at_mean_arrival finds
# nearest the mean clock arrival while the constraints are read, so the
# parasitics are read first, and again after the constraints, because a
# load set after annotation is timed wrongly until they are. With the
# constraints read first, the reference register of E18 stood 9 ps before
# the mean on the wires, so the rounds timed input paths 9 ps shorter than
# sign-off did (a clock gate enable at -9.8 ps here, -19.0 ps in sign-off).
set spef $::env(FLOW_DIR)/objects/$eco_spef
if {![file exists $spef]} {
  error "no parasitics in $spef"
}
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
read_constraints_propagated
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
set_routing_layers -signal M2-M7 -clock M4-M7
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no parasitic annotation report"
}
if {$unannotated > 0.1 * [llength [get_nets *]]} {
  error "$unannotated nets have no extracted parasitics"
}
file mkdir $::env(FLOW_DIR)/reports
report_corners $::env(FLOW_DIR)/reports/${eco_stage}_before.txt

# Cell positions and masters before repair
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $states
}
set before [cell_states]

# Pins and wires of every signal net before repair
# The resizer can take a net apart and build it again under the same name
# with the same cells in place, for instance when it undoes a buffer
# removal. Such a net has lost its wire although no cell changed. On R6 the
# second round left four nets so, without wires or guides, and sign-off
# found them open.
proc net_states {} {
  set states [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
    dict set states [$net getName] [list [expr {[$net getWire] ne "NULL"}] $pins]
  }
  return $states
}
set nets_before [net_states]

# Repair
# Slew and capacitance first, then setup, then hold with the delay cells
# that the clock tree and global route stages also use. The first hold pass
# may break setup, the next setup pass mends it on the long paths, and the
# last hold pass fixes what it can without breaking setup. Margins are
# small because the extracted slack here equals sign-off's. The global
# router's incremental mode must be open while the resizer works, which
# otherwise crashes in the router's callback. Three congestion iterations
# keep it out of the tracker's congestion, where the default stalled hold
# repair for twenty minutes.
# Guides of the previous round
# The previous round's guides, those left in the database and those that
# it saved, stand in for nets that the incremental global route leaves
# without guides (see below).
proc guide_records {net} {
  set records {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via_layer [$guide getViaLayer]
    lappend records [list [[$guide getLayer] getName] [expr {$via_layer eq "NULL" ? "-" : [$via_layer getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
  }
  return $records
}
set previous_guides [dict create]
if {$eco_source ne "route"} {
  foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
      dict set previous_guides [$net getName] [guide_records $net]
    }
  }
  set guide_file [open $::env(FLOW_DIR)/objects/[string map {_route {}} $eco_source]_guides.txt]
  while {[gets $guide_file line] >= 0} {
    dict lappend previous_guides [lindex $line 0] [lrange $line 1 end]
  }
  close $guide_file
}

remove_fillers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.1
global_route -start_incremental -allow_congestion -congestion_iterations 3
repair_design

# Clock nets over the clock-path limit
# Each clock net with a pin above 90% of the limit gets a stronger driver
# where the driver is a tree buffer below BUFx16f, which has the input pin of
# a BUFx12f, or, in the first round only, a clock gate below ICGx8DC. A
# stronger gate clocks its registers earlier, so this comes ahead of the
# port registers' step below, which only the first round runs. Otherwise
# the slow pins get a buffer at their middle, and one more halfway to them
# where they lie over 20 um from the driver. On E20
# every round put a buffer at the middle of a net whose loads were all slow,
# which is beside its driver, and the three buffers in a row on one level-2
# net left 11 register inputs 4.3 ps short of hold at FF.
set stronger_drivers {
  BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  ICGx3_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx8DC_ASAP7_75t_L
}
set clock_slew_buffers 0
set clock_slew_resized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver {}
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[$iterm isInputSignal] && [get_property $pin slew_max] > 54.0} {
      lassign [$iterm getAvgXY] found x y
      lappend far [list $pin $x $y $iterm]
    }
  }
  if {$driver eq "" || ![llength $far]} continue
  set driver_master [[$driver getMaster] getName]
  if {[dict exists $stronger_drivers $driver_master] && ($eco_clock_step || [string match BUF* $driver_master])} {
    set master [dict get $stronger_drivers $driver_master]
    $driver swapMaster [[ord::get_db] findMaster $master]
    incr clock_slew_resized
    puts [format "ECO: clock net %s, %d pins over 54 ps, driver %s now %s" [$net getName] [llength $far] [$driver getName] $master]
    continue
  }
  set xs [lsort -integer [lmap pin $far {lindex $pin 1}]]
  set ys [lsort -integer [lmap pin $far {lindex $pin 2}]]
  set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
  set y [expr {([lindex $ys 0] + [lindex $ys end]) / 2.0}]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [lmap pin $far {lindex $pin 0}] \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name ${eco_stage}_clock_slew_$clock_slew_buffers -net_name ${eco_stage}_clock_slew_net_$clock_slew_buffers
  incr clock_slew_buffers
  lassign [$driver getLocation] driver_x driver_y
  set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
  if {$distance > 20.0} {
    # The buffer's name gets a suffix, so it is found as the far pins' new driver.
    set buffer [[[[lindex $far 0 3] getNet] getFirstOutput] getInst]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins [$buffer getName]/A] \
      -location [list [expr {($x + $driver_x) / 2.0 / $dbu}] [expr {($y + $driver_y) / 2.0 / $dbu}]] \
      -buffer_name ${eco_stage}_clock_slew_$clock_slew_buffers -net_name ${eco_stage}_clock_slew_net_$clock_slew_buffers
    incr clock_slew_buffers
  }
  puts [format "ECO: clock net %s, %d pins over 54 ps, %.1f um from the driver" [$net getName] [llength $far] $distance]
}
puts "ECO: $clock_slew_resized clock drivers made stronger, $clock_slew_buffers buffers on clock nets"

# Port register clocks
# Every port register must stay within 5% of the period (47.15 ps) of the
# mean arrival. The tree gives every register the same number of cells, so
# it meets this by itself, and only what is left is corrected here: a gate
# whose earliest port register arrives more than 40 ps before the mean of
# all port registers gets a buffer ahead of its clock pin, up to four in
# turn. On R5, whose builder balanced the gated subtrees coarsely, 493 of
# the 1,881 port registers stood outside the 5%. The later rounds leave
# the gates as the first round set them.
proc clock_gate_of {pin} {
  set block [ord::get_db_block]
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    if {[is_clock_gate [$driver getMaster]]} {
      return $driver
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

if {$eco_clock_step} {
  set port_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]] && [get_full_name $port] ni {rst_n presetn}} {
      lappend port_inputs $port
    }
  }
  set port_registers [dict create]
  foreach path [find_timing_paths -from $port_inputs -path_delay max -group_path_count 20000 -endpoint_path_count 1] {
    dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 20000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {![get_property $start is_port]} {
      dict set port_registers [get_full_name [get_cells -of_objects $start]] 1
    }
  }
  set port_clock_pins {}
  foreach name [dict keys $port_registers] {
    set pin [get_pins -quiet $name/CLK]
    if {[llength $pin] && [get_full_name [get_property $pin clocks]] eq "clk"} {
      lappend port_clock_pins [list $pin [clock_gate_of $pin]]
    }
  }

  set clock_delays 0
  for {set round 0} {$round < 4} {incr round} {
    set arrivals [lmap entry $port_clock_pins {get_property [lindex $entry 0] arrival_max_rise}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set groups [dict create]
    foreach entry $port_clock_pins {
      lassign $entry pin gate
      if {$gate ne ""} {
        dict lappend groups [$gate getName] [get_property $pin arrival_max_rise]
      }
    }
    set early {}
    dict for {gate values} $groups {
      set earliest [tcl::mathfunc::min {*}$values]
      if {$earliest < $mean - 40.0} {
        lappend early $gate
        puts [format "ECO: %s port registers from %.1f ps, mean %.1f ps" $gate $earliest $mean]
      }
    }
    if {![llength $early]} break
    foreach gate $early {
      set inst [$block findInst $gate]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins [$inst getName]/CLK] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_clock_delay_$clock_delays -net_name eco_clock_delay_net_$clock_delays
      [[$inst findITerm CLK] getNet] setSigType CLOCK
      incr clock_delays
    }
  }
  puts "ECO: $clock_delays clock delay buffers"
}


# Slew on the extracted wires
# repair_design judges slew by its own wire estimate, and on R5's extracted
# wires it left 47 pins over the limit, most on one select net of 38 loads
# spread over 55 um (0.39 ns at every corner, so the wire sets it). Each net
# with a pin above 90% of its limit gets buffers here: one for every 25 um
# of its loads' spread, each at the centre of its part, or a single one
# beside the driver where the loads stand close together. The kit's limit is
# 320 ps on every pin, and a design limit of 288 ps lists the pins above 90%
# of it.
proc slew_nets {} {
  with_output_to_variable report { report_check_types -max_slew -violators -digits 4 }
  set nets [dict create]
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+} $line -> pin]} {
      dict set nets [get_full_name [get_nets -of_objects [get_pins $pin]]] 1
    }
  }
  return [dict keys $nets]
}

set slew_buffers 0
set_max_transition 288 [current_design]
set slew_list [slew_nets]
set_max_transition 320 [current_design]
foreach name $slew_list {
  set net [get_nets $name]
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    puts "ECO: clock net $name left to the tree"
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "ECO: $name has no single driving cell pin, left to repair_design"
    continue
  }
  set sinks {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    lappend sinks [list $pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  if {![llength $sinks]} continue
  set xs [lsort -real [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -real [lmap sink $sinks {lindex $sink 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set span [expr {max($width, $height)}]
  if {$span <= 25.0} {
    lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] x y
    set groups [list [list [lmap sink $sinks {lindex $sink 0}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
  } else {
    set axis [expr {$width >= $height ? 1 : 2}]
    set sinks [lsort -real -index $axis $sinks]
    set parts [expr {int(ceil($span / 25.0))}]
    set size [expr {int(ceil([llength $sinks] / double($parts)))}]
    set groups {}
    for {set first 0} {$first < [llength $sinks]} {incr first $size} {
      set part [lrange $sinks $first [expr {$first + $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]] / [llength $part]}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 2}]] / [llength $part]}]
      lappend groups [list [lmap sink $part {lindex $sink 0}] $x $y]
    }
  }
  foreach group $groups {
    lassign $group pins x y
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
      -buffer_name ${eco_stage}_slew_buffer_$slew_buffers -net_name ${eco_stage}_slew_net_$slew_buffers
    incr slew_buffers
  }
  puts [format "ECO: %s, %d loads over %.1f um, %d buffers" $name [llength $sinks] $span [llength $groups]]
}
puts "ECO: $slew_buffers buffers for slew"

repair_timing -setup -setup_margin 2 -verbose
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 3 -max_buffer_percent 5 -allow_setup_violations -verbose
set_dont_use $delay_cells
repair_timing -setup -setup_margin 2 -verbose
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 3 -max_buffer_percent 5 -verbose
set_dont_use $delay_cells
connect_supplies

# Legalize new and resized cells only
# Unchanged cells are locked, so that legalization moves no routed cell and
# no untouched net loses its wires.
set after_repair [cell_states]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after_repair $name]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Touched nets lose their wires
# A net whose cell moved, changed master or is new is routed again. The
# router keeps every other wire.
# In the first round the incremental global route gives every net new
# guides. In the second it gives guides only to the nets that it saw
# change, and a cell swapped to another threshold voltage is not such a
# change: in E11 the 33 nets of 11 swapped cells lost their wires and got
# no guides, and sign-off found them open. Their wires cannot simply stay,
# since the variants' pins differ (E13: 27 such wires missed the new pins).
# A touched net without guides takes the guides that the previous round
# left or saved, and one without any stops the stage.
set after [cell_states]
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}

# So is every net that is new, lost its wire or changed its pins.
set rebuilt 0
dict for {name state} [net_states] {
  if {[dict exists $touched $name]} continue
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $state} {
    dict set touched $name [$block findNet $name]
    incr rebuilt
  }
}
puts "ECO: $rebuilt nets changed without a changed cell"

# The nets in the route stage's own markers are routed again as well.
set markers [open $::env(FLOW_DIR)/reports/$eco_markers]
foreach line [split [read $markers] \n] {
  if {![string match *srcs:* $line]} continue
  foreach source [regexp -all -inline {net:\S+} $line] {
    set net [$block findNet [string range $source 4 end]]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
close $markers

# The first round takes the wires up before the incremental global route
# ends, as E10 did. Taking them up afterwards gave the router other guides
# and left 135 markers that eight passes could not clear (E15). The second
# round takes them up afterwards, as E14 did.
proc remove_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
if {$eco_source eq "route"} {
  remove_wires [dict values $touched]
}

set added 0
foreach name [dict keys $after] {
  if {![dict exists $before $name]} {
    incr added
  }
}
puts "ECO: $added cells added, [dict size $touched] nets rerouted"
global_route -end_incremental -allow_congestion -congestion_iterations 3 -congestion_report_file $::env(FLOW_DIR)/reports/eco_congestion.rpt

set unguided {}
foreach net [dict values $touched] {
  if {![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
}
set tech [ord::get_db_tech]
foreach name $unguided {
  if {![dict exists $previous_guides $name]} {
    error "$name is to be routed again and has no guides"
  }
  set net [$block findNet $name]
  foreach record [dict get $previous_guides $name] {
    lassign $record layer via_layer x0 y0 x1 y1 congested
    set via [expr {$via_layer eq "-" ? "NULL" : [$tech findLayer $via_layer]}]
    odb::dbGuide_create $net [$tech findLayer $layer] $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested
  }
}
puts "ECO: [llength $unguided] nets take the previous round's guides"
if {$eco_source ne "route"} {
  remove_wires [dict values $touched]
}

# Every net keeps its guides from the global route, and the detailed router
# routes each net with a guide again over its old wires (1.43 million
# markers on the first pass of E3). Untouched nets keep their wires and lose
# their guides. The guides are kept in a file, for nets that the route must
# take up after all (eco_route). Routing the 1,655 clock nets again as well
# left 8,643 markers after 80% of the first pass on R5, where the route
# stage had left 38.
# In the second round most untouched nets have no guides left, so the file
# carries the previous round's guides for them. Without them eco2_route
# could not take up a scan enable branch that stopped the router on a new
# cell's pin (E15: no saved guides for net9842).
set guide_file [open $::env(FLOW_DIR)/objects/${eco_stage}_guides.txt w]
set cleared 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $touched $name]} continue
  set records [guide_records $net]
  if {![llength $records] && [dict exists $previous_guides $name]} {
    set records [dict get $previous_guides $name]
  }
  foreach record $records {
    puts $guide_file [list $name {*}$record]
  }
  $net clearGuides
  incr cleared
}
close $guide_file
puts "ECO: guides cleared on $cleared nets"

write_stage $eco_stage

# Timing ECO on the routed database and the final views
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_stage_corners route
read_constraints_propagated
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Slack on the route stage's extracted parasitics
# Extracting here would drop the router's patches from the database, and the
# ECO's detailed route then marked 800,000 violations and more on R4. The
# annotation is counted as read_extracted_parasitics counts it.
set spef $::env(FLOW_DIR)/objects/route.spef
if {![file exists $spef]} {
  error "no parasitics in $spef"
}
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no parasitic annotation report"
}
if {$unannotated > 0.1 * [llength [get_nets *]]} {
  error "$unannotated nets have no extracted parasitics"
}
file mkdir $::env(FLOW_DIR)/reports
report_corners $::env(FLOW_DIR)/reports/eco_before.txt

# Cell positions and masters before repair
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $states
}
set before [cell_states]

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
remove_fillers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.1
global_route -start_incremental -allow_congestion -congestion_iterations 3
repair_design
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

# The nets in the route stage's own markers are routed again as well.
set markers [open $::env(FLOW_DIR)/reports/route_drc.rpt]
foreach line [split [read $markers] \n] {
  if {![string match *srcs:* $line]} continue
  foreach source [regexp -all -inline {net:\S+} $line] {
    set net [$block findNet [string range $source 4 end]]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
close $markers

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set added 0
foreach name [dict keys $after] {
  if {![dict exists $before $name]} {
    incr added
  }
}
puts "ECO: $added cells added, [dict size $touched] nets rerouted"
global_route -end_incremental -allow_congestion -congestion_iterations 3 -congestion_report_file $::env(FLOW_DIR)/reports/eco_congestion.rpt

# Every net keeps its guides from the global route, and the detailed router
# routes each net with a guide again over its old wires (1.43 million
# markers on the first pass of E3). Untouched nets keep their wires and lose
# their guides. The guides are kept in a file, for nets that the route must
# take up after all (eco_route). Routing the 1,655 clock nets again as well
# left 8,643 markers after 80% of the first pass on R5, where the route
# stage had left 38.
set guide_file [open $::env(FLOW_DIR)/objects/eco_guides.txt w]
set cleared 0
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]]} continue
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via_layer [$guide getViaLayer]
    set via_name [expr {$via_layer eq "NULL" ? "-" : [$via_layer getName]}]
    puts $guide_file [list [$net getName] [[$guide getLayer] getName] $via_name \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
  }
  $net clearGuides
  incr cleared
}
close $guide_file
puts "ECO: guides cleared on $cleared nets"

write_stage eco

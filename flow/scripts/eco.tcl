# Timing ECO on the routed database and the final views
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_stage_corners route
read_constraints_propagated
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Slack on extracted parasitics
read_extracted_parasitics $::env(FLOW_DIR)/objects/eco_before.spef {ss ff}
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
# that the clock tree and global route stages also use, then setup again
# for paths that the hold cells lengthened. Margins are small because the
# extracted slack here equals sign-off's. The global router's incremental
# mode must be open while the resizer works, which otherwise crashes in the
# router's callback. Three congestion iterations keep it out of the
# tracker's congestion, where the default stalled hold repair for twenty
# minutes.
remove_fillers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.1
global_route -start_incremental -allow_congestion -congestion_iterations 3
repair_design
repair_timing -setup -setup_margin 2 -verbose
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 3 -max_buffer_percent 5 -verbose
set_dont_use $delay_cells
repair_timing -setup -setup_margin 2 -verbose
connect_supplies
detailed_placement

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

# One pass (the last iteration is counted from 0) routes the touched nets
# and takes up what it can of the markers that the route stage left. Each
# pass over the tracker patch runs for about twenty minutes on one thread.
# Whatever remains stands in the report.
detailed_route \
  -output_drc $::env(FLOW_DIR)/reports/eco_drc.rpt \
  -droute_end_iter 0 \
  -verbose 1

# Fill and supplies
# Rows of every threshold voltage need their own fillers (DPL-0050).
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
connect_supplies
check_placement -verbose

# Final views
# Written before extraction, which drops the router's patches.
write_stage eco
write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog $::env(FLOW_DIR)/final.v

# Record
read_extracted_parasitics $::env(FLOW_DIR)/objects/eco.spef {ss ff}
report_corners $::env(FLOW_DIR)/reports/eco_timing.txt
report_checks -path_delay max -group_path_count 20 -format end -scenes ss > $::env(FLOW_DIR)/reports/eco_setup_worst20.txt
report_checks -path_delay max -fields {slew capacitance fanout} -scenes ss > $::env(FLOW_DIR)/reports/eco_setup_path.txt
report_checks -path_delay min -group_path_count 20 -format end -scenes ff > $::env(FLOW_DIR)/reports/eco_hold_worst20.txt

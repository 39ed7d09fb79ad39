# Global routing and repair on its parasitics
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_stage_corners cts
read_constraints_propagated

# Layers
# M2 carries the cell pins' access and the rails, so it gets the largest
# reduction. The upper layers keep most of their tracks for the buses and
# for the register file pins, whose edges overflowed M4 and M6 at 0.2.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.1

file mkdir $::env(FLOW_DIR)/reports
pin_access
if {[catch {global_route -congestion_iterations 50 -verbose \
      -congestion_report_file $::env(FLOW_DIR)/reports/congestion.rpt} message]} {
  write_db $::env(FLOW_DIR)/global_route_failed.odb
  error $message
}

# Repair
# The port budgets' reference register is picked while the constraints are
# read, so they are read again on the routed estimate, and the estimate made
# once more after them, as sign-off reads constraints after the wires.
estimate_parasitics -global_routing
read_constraints_propagated
estimate_parasitics -global_routing
report_corners $::env(FLOW_DIR)/reports/global_route_before_repair.txt
# In R3, 336 pins were over the 320 ps slew limit at SS once routed, most
# of them hold cells and scan inputs, so the limit is kept with a margin.
repair_design -slew_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/reports/congestion_repair_design.rpt

# Setup, hold, setup, hold
# Setup keeps 30 ps over this estimate, because in R3 the extracted slack
# after detailed routing was 84 ps below it on the drain's long fanout
# nets. Routed clock wires move hold by up to 90 ps from the tree stage's
# estimate. With BUFx2 alone, hold repair here inserted 4,000 buffers and
# legalization could not place 34 cells beside the west index pins
# (DPL-0036). The HB delay cells need about a third as many.
# The slot read into u_drain.read_beat has short paths from the slot lines
# and a long one from the pick, which shared a setup slack of 9 ps in R4,
# so hold repair stopped 33 ps short there. The first hold pass may break
# setup, which the next setup pass mends on the long path, and the last
# hold pass fixes what it can without breaking setup.
proc legalize_repair {} {
  connect_supplies
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

proc repair_hold {args} {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin 5 -max_buffer_percent 20 -verbose {*}$args
  set_dont_use $delay_cells
}

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 30 -verbose
legalize_repair
repair_hold -allow_setup_violations
legalize_repair
repair_timing -setup -setup_margin 30 -verbose
legalize_repair
repair_hold
connect_supplies
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/reports/congestion_repair_timing.rpt
check_placement -verbose

# Record
estimate_parasitics -global_routing
report_corners $::env(FLOW_DIR)/reports/global_route_timing.txt
report_checks -path_delay max -group_path_count 20 -format end -scenes ss > $::env(FLOW_DIR)/reports/global_route_setup_worst20.txt
report_checks -path_delay max -fields {slew capacitance fanout} -scenes ss > $::env(FLOW_DIR)/reports/global_route_setup_path.txt
report_checks -path_delay min -group_path_count 20 -format end -scenes ff > $::env(FLOW_DIR)/reports/global_route_hold_worst20.txt

write_stage global_route

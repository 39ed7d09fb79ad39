# Detailed routing, fill and the final views
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_stage_corners global_route
read_constraints_propagated

set_routing_layers -signal M2-M7 -clock M4-M7

# Detailed routing
# The router stops after iteration 5, its sixth pass. In the first full
# route the last 413 markers, all in the tracker cluster, took eight more
# passes and two and a half hours on one thread. The ECO stage's router goes
# on with them.
file mkdir $::env(FLOW_DIR)/reports
detailed_route \
  -output_drc $::env(FLOW_DIR)/reports/route_drc.rpt \
  -droute_end_iter 5 \
  -verbose 1

# Routed database before fill, so a failure after routing loses nothing
write_db $::env(FLOW_DIR)/route_unfilled.odb

# Fill
# Plain fillers only. Decaps placed after routing can break spacing to wires.
# Rows of every threshold voltage need their own fillers (DPL-0050).
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
connect_supplies
check_placement -verbose

# Routed database
# Written before extraction, which drops the router's patches.
write_stage route

# Record
# The port budgets' reference register is picked while the constraints are
# read, so they are read again on the extracted wires, and the wires once
# more after them, as sign-off reads them.
set spef $::env(FLOW_DIR)/objects/route.spef
read_extracted_parasitics $spef {ss ff}
read_constraints_propagated
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
report_corners $::env(FLOW_DIR)/reports/route_timing.txt
report_checks -path_delay max -group_path_count 20 -format end -scenes ss > $::env(FLOW_DIR)/reports/route_setup_worst20.txt
report_checks -path_delay max -fields {slew capacitance fanout} -scenes ss > $::env(FLOW_DIR)/reports/route_setup_path.txt
report_checks -path_delay min -group_path_count 20 -format end -scenes ff > $::env(FLOW_DIR)/reports/route_hold_worst20.txt

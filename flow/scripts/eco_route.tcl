# Detailed route of the ECO, fill and the final views
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_stage_corners eco
read_constraints_propagated
set_routing_layers -signal M2-M7 -clock M4-M7

# One pass (the last iteration is counted from 0) over the whole die routes
# the nets that kept their guides and keeps every other wire. Later passes
# work only where markers remain.
file mkdir $::env(FLOW_DIR)/reports
detailed_route \
  -output_drc $::env(FLOW_DIR)/reports/eco_drc.rpt \
  -droute_end_iter 2 \
  -verbose 1

# Fill and supplies
# Rows of every threshold voltage need their own fillers (DPL-0050).
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
connect_supplies
check_placement -verbose

# Final views
# Written before extraction, which drops the router's patches.
write_stage eco_route
write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog $::env(FLOW_DIR)/final.v

# Record
read_extracted_parasitics $::env(FLOW_DIR)/objects/eco.spef {ss ff}
report_corners $::env(FLOW_DIR)/reports/eco_timing.txt
report_checks -path_delay max -group_path_count 20 -format end -scenes ss > $::env(FLOW_DIR)/reports/eco_setup_worst20.txt
report_checks -path_delay max -fields {slew capacitance fanout} -scenes ss > $::env(FLOW_DIR)/reports/eco_setup_path.txt
report_checks -path_delay min -group_path_count 20 -format end -scenes ff > $::env(FLOW_DIR)/reports/eco_hold_worst20.txt

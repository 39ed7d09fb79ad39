# Detailed routing, fill and the final views
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_stage_corners global_route
read_constraints_propagated

set_routing_layers -signal M2-M7 -clock M4-M7

# North pins reach into the die
# The floorplan's north pins are M4 stubs 24 nm tall on the track along the
# die's edge. Neighbours block the track, and a V4 from above would need M4
# enclosure past the die, so the router finds no way in (DRT-0255). Each
# becomes 192 nm tall at the same x, and its global route is redone.
set block [ord::get_db_block]
set top [expr {[[$block getDieArea] yMax] / 1000.0}]
global_route -start_incremental
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == [[$block getDieArea] yMax] && [[$box getTechLayer] getName] eq "M4"} {
        set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        place_pin -pin_name [$bterm getName] -layer M4 -location [list $x [expr {$top - 0.096}]] -pin_size {0.084 0.192} -placed_status
      }
    }
  }
}
global_route -end_incremental

# Detailed routing
file mkdir $::env(FLOW_DIR)/reports
detailed_route \
  -output_drc $::env(FLOW_DIR)/reports/route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

# Fill
# Plain fillers only. Decaps placed after routing can break spacing to wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
connect_supplies
check_placement -verbose

# Final views
# The database and DEF are written before extraction, which drops the
# router's patches.
write_stage route
write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog $::env(FLOW_DIR)/final.v

# Record
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_corners $::env(FLOW_DIR)/reports/route_timing.txt
report_checks -path_delay max -group_path_count 20 -format end -scenes ss > $::env(FLOW_DIR)/reports/route_setup_worst20.txt
report_checks -path_delay max -fields {slew capacitance fanout} -scenes ss > $::env(FLOW_DIR)/reports/route_setup_path.txt
report_checks -path_delay min -group_path_count 20 -format end -scenes ff > $::env(FLOW_DIR)/reports/route_hold_worst20.txt

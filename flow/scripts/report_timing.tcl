# Slow-corner functional timing of the placed database
source [file join [file dirname [info script]] load.tcl]
read_stage place
read_constraints
estimate_parasitics -placement

set reports $::env(FLOW_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Summary
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
set summary [open $reports/timing_place.txt w]
puts $summary "Placed database, slow corner (SS 0.63 V 100 C), mode func, placement parasitics"
puts $summary [format "setup WNS %9.1f ps   TNS %12.1f ps" [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns]]
puts $summary [format "hold  WNS %9.1f ps   TNS %12.1f ps" [sta::time_sta_ui $hold_wns] [sta::time_sta_ui $hold_tns]]
puts $summary [format "standard cells %d, area %.1f um2, %.1f %% of the rows" $cells $cell_area [expr {100.0 * $cell_area / $row_area}]]
close $summary

# Worst paths
report_checks -path_delay max -group_path_count 20 -format end > $reports/timing_place_worst20.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
  > $reports/timing_place_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/timing_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/timing_place_electrical.txt

# Unconstrained endpoints and missing delays as the timer sees them. The two
# reset synchroniser inputs show here, timed only by their set_max_delay.
sta::redirect_file_begin $reports/timing_place_setup_check.txt
check_setup -verbose
sta::redirect_file_end

puts [exec cat $reports/timing_place.txt]
puts [exec cat $reports/timing_place_worst20.txt]

# Setup slack left for the A1 spare gates
# The T2 advance and STATUS read select paths keep at least 100 ps at the
# slow corner, on extracted parasitics of the routed database. Seen to fail
# on the globally routed trial database, where the T2 advance had 6 ps.
source flow/scripts/load.tcl
set database $::env(CHECK_DB)
set limit_ps [expr {[info exists ::env(A1_SLACK_PS)] ? $::env(A1_SLACK_PS) : 100.0}]
if {![file exists $database]} {
  puts "MISS no database $database"
  exit 1
}

set_thread_count $::env(NUM_CORES)
suppress_message STA 1212
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_ESTIMATE)]} {
  estimate_parasitics -global_routing
} else {
  read_extracted_parasitics [file rootname $database].a1_slack.spef
}

# Slack in the Liberty time unit, ps
proc worst_slack_ps {args} {
  set paths [find_timing_paths -path_delay max {*}$args]
  if {![llength $paths]} {
    return {}
  }
  return [get_property [lindex $paths 0] slack]
}

set failures 0
set anchors {
  "T2 advance" u_write_tracker.u_t2_advance_keep
  "STATUS read select" u_apb_regs.u_status_read_select_keep
}
foreach {label anchor} $anchors {
  set pin [get_pins -quiet "$anchor.u_buffer/A"]
  if {![llength $pin]} {
    puts "MISS $label: no pin $anchor.u_buffer/A"
    incr failures
    continue
  }
  set slack [worst_slack_ps -through $pin]
  if {$slack eq {}} {
    puts "MISS $label: no timed path through $anchor"
    incr failures
    continue
  }
  set verdict [expr {$slack >= $limit_ps ? "pass" : "MISS"}]
  puts [format "%-4s %-19s worst setup slack %7.1f ps through %s (limit %.0f ps)" $verdict $label $slack $anchor $limit_ps]
  if {$verdict ne "pass"} {
    incr failures
  }
}

# The A1 stall change enters from the free count, not from the slot state
# read in T2, so its own inputs are reported too.
set free_count [get_cells -quiet u_write_tracker.free_count*]
set advance [get_pins -quiet u_write_tracker.u_t2_advance_keep.u_buffer/A]
if {[llength $free_count] && [llength $advance]} {
  set slack [worst_slack_ps -from $free_count -through $advance]
  if {$slack ne {}} {
    puts [format "info free count through T2 advance: worst setup slack %.1f ps" $slack]
  }
}

if {$failures} {
  puts "A1 SLACK FAIL"
  exit 1
}
puts "A1 SLACK PASS"

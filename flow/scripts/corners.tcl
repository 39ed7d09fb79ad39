# Slow and fast corners in one session

# Stage database with the SS and FF views. The register files have only a
# typical view, which serves both corners.
proc read_stage_corners {stage} {
  set_thread_count $::env(NUM_CORES)
  suppress_message STA 1212
  define_corners ss ff
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner ss $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner ff $lib
  }
  read_db $::env(FLOW_DIR)/$stage.odb
  set_dont_use $::env(DONT_USE_CELLS)

  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# Functional constraints on a built tree
# Port budgets then count from the mean arrival at each corner. scan_en and
# scan_in are left free, so that the shift paths into SI get their hold
# repair. The shift mode gives those paths 10 ns, so only their hold is
# repaired here.
proc read_constraints_propagated {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports {scan_en scan_in*}]
  set core_scan_in {}
  for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
  }
  set_input_delay -min 0 {*}[at_mean_arrival clk] [get_ports $core_scan_in]
  set_input_delay -min 0 {*}[at_mean_arrival pclk] [get_ports {scan_in[16]}]
  set_false_path -setup -from [get_ports scan_in*]

  # The shift mode times rst_n and presetn as ordinary inputs with a hold
  # check into the first stage of their synchronisers, which the functional
  # mode leaves out. Both get that check here, so hold repair covers them.
  unset_path_exceptions -hold -from [get_ports {rst_n presetn}]
  set_input_delay -min 0 {*}[at_mean_arrival clk] [get_ports rst_n]
  set_input_delay -min 0 {*}[at_mean_arrival pclk] [get_ports presetn]

  # Paths through the T2 advance anchor keep 100 ps of setup slack for the
  # gates that the A1 respin adds, so the flow times them 100 ps short. The
  # bound counts clock latency and uncertainty as a setup check does.
  set_max_delay [expr {943 - 100}] -through [get_pins u_write_tracker.u_t2_advance_keep.u_buffer/A]
}

# Slack summary of both corners, in ps (the timer works in seconds)
proc report_corners {file} {
  set report [open $file w]
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts $report [format "%-3s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  close $report
  puts [exec cat $file]
}

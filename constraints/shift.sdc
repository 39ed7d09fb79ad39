# Cupola-SSU scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock-path transition
# The specification's bar is 60 ps at the register clock pins at TT. Clock
# slews at SS run 4 to 10% above TT on this block's routed trees, so 60 ps
# held at every pin of the trees at SS keeps the registers under the bar.
set_max_transition -clock_path 60 [all_clocks]

# Mode
# Scan enable high: every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The staging and index macros have only a typical view, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Scan chains
# Chains 0 to 15 shift on clk and chain 16 on pclk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

# Core clock ports
set core_side [at_mean_arrival clk]
set core_inputs [concat [get_ports -filter "direction == input" {tw_* ix_* td_* st_* ak_*}] \
  [get_ports [concat rst_n scan_en $core_scan_in]]]
set core_outputs [concat [get_ports -filter "direction == output" {tw_* ix_* td_* rc_* st_*}] \
  [get_ports $core_scan_out]]
set_input_delay {*}$core_side -max 2000 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max 2000 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# APB clock ports
set apb_side [at_mean_arrival pclk]
set apb_inputs [concat [get_ports -filter "direction == input" {apb_*}] [get_ports {presetn scan_in[16]}]]
set apb_outputs [concat [get_ports -filter "direction == output" {apb_*}] [get_ports {scan_out[16]}]]
set_input_delay {*}$apb_side -max 2000 $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_output_delay {*}$apb_side -max 2000 $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs

# Clock crossings
# clk and pclk stay asynchronous in shift, as no chain crosses between them.
# Capture paths across the domains keep the functional bound of one clk
# period and have no hold check.
set_max_delay -ignore_clock_latency 943 -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 943 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

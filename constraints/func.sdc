# Cupola-SSU functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock-path transition
# The specification's bar is 60 ps at the register clock pins at TT. Clock
# slews at SS run 4 to 10% above TT on this block's routed trees, so 60 ps
# held at every pin of the trees at SS keeps the registers under the bar.
set_max_transition -clock_path 60 [all_clocks]

# Mode
# Scan enable low: every scan flop takes its D input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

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

# West edge, core datapath
set core_side [at_mean_arrival clk]
set west_inputs [get_ports -filter "direction == input" {tw_* ix_* td_*}]
set west_outputs [get_ports {tw_ready ix_ready td_ready rc_*}]
set_input_delay {*}$core_side -max 360 $west_inputs
set_input_delay {*}$core_side -min 0 $west_inputs
set_output_delay {*}$core_side -max 360 $west_outputs
set_output_delay {*}$core_side -min 0 $west_outputs

# East edge, L1 store path
set east_inputs [get_ports {st_credit ak_*}]
set east_outputs [get_ports -filter "direction == output" {st_*}]
set_input_delay {*}$core_side -max 470 $east_inputs
set_input_delay {*}$core_side -min 0 $east_inputs
set_output_delay {*}$core_side -max 470 $east_outputs
set_output_delay {*}$core_side -min 0 $east_outputs

# North edge, APB
set apb_side [at_mean_arrival pclk]
set apb_inputs [get_ports -filter "direction == input" {apb_*}]
set apb_outputs [get_ports -filter "direction == output" {apb_*}]
set_input_delay {*}$apb_side -max 2000 $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_output_delay {*}$apb_side -max 2000 $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs

# Resets
# rst_n and presetn are asynchronous and reach only the first stage of their reset synchronisers, which
# may go metastable. The wire is bounded to one period of the receiving clock and has no hold check.
set_max_delay -ignore_clock_latency 943 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 5000 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Scan ports
# The specification gives them no functional budget. Outside shift the parent holds scan_in steady,
# and with scan_en low it reaches only deselected scan inputs, so it is held constant here. scan_out
# carries chain data only while scan_en is high, which the shift mode times, so its functional paths
# are false. It keeps the shift mode's 2.0 ns relation to its chain's clock.
set_case_analysis 0 [get_ports scan_in*]
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_out "scan_out\[$chain\]"
}
set_output_delay {*}$core_side -max 2000 [get_ports $core_scan_out]
set_output_delay {*}$core_side -min 0 [get_ports $core_scan_out]
set_output_delay {*}$apb_side -max 2000 [get_ports {scan_out[16]}]
set_output_delay {*}$apb_side -min 0 [get_ports {scan_out[16]}]
set_false_path -to [get_ports scan_out*]

# Clock crossings
# clk and pclk are asynchronous. Every crossing lands on a two-flop synchroniser or on data held stable
# by a four-phase handshake, so the path is bounded to one clk period and has no hold check.
set_max_delay -ignore_clock_latency 943 -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 943 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

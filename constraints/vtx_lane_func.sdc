# clock
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
# functional operation, so scan shift and the reset bypass are both off
set_case_analysis 0 [get_ports {scan_en test_mode}]

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# data slew
# 15% of the core period, on the data paths of every clock. Clock paths keep the
# Liberty limits and the 150 ps at typical that sign-off holds their pins to.
set_max_transition 1.25 -data_path [all_clocks]

source /opt/signoff/sdc.tcl

# clk_core
set core [at_mean_arrival clk_core]

# every port but cfg_* is registered on both sides of the boundary, so 3.0 ns covers the
# top's clock-to-output and about 1.5 mm of buffered wire with 1.5 ns to spare. cfg_*
# comes from the top's voted configuration registers over the same distance.

# candidate beats
set_input_delay {*}$core -max 3.0 [get_ports {in_valid in_last in_data[*] in_tag[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {in_valid in_last in_data[*] in_tag[*]}]
set_output_delay {*}$core -max 3.0 [get_ports in_ready]
set_output_delay {*}$core -min 0.0 [get_ports in_ready]

# fitted tracks
set_output_delay {*}$core -max 3.0 [get_ports {out_valid out_last out_data[*] out_tag[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {out_valid out_last out_data[*] out_tag[*]}]
set_input_delay {*}$core -max 3.0 [get_ports out_ready]
set_input_delay {*}$core -min 0.0 [get_ports out_ready]

# configuration
set_input_delay {*}$core -max 3.0 [get_ports cfg_*]
set_input_delay {*}$core -min 0.0 [get_ports cfg_*]

# status
set_output_delay {*}$core -max 3.0 [get_ports stat_*]
set_output_delay {*}$core -min 0.0 [get_ports stat_*]

# scan chains
set_input_delay {*}$core -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# the 10 ns scan budget is longer than the clock period, and nothing samples the chains
# in functional operation, so their port paths get two cycles for setup while hold
# stays at the launch edge. Sign-off's equivalence check, run with scan_en held at 0,
# proves that no functional register depends on scan_in.
set_multicycle_path -setup 2 -from [get_ports {scan_in[*]}]
set_multicycle_path -setup 2 -to [get_ports {scan_out[*]}]
set_multicycle_path -hold 1 -from [get_ports {scan_in[*]}]
set_multicycle_path -hold 1 -to [get_ports {scan_out[*]}]

# reset
# rst_core_n is asynchronous and reaches only the lane's own reset synchronizer, so it
# is bounded by one clock period instead of a budget, and removal is left to the synchronizer
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] 8.333
set_false_path -hold -from [get_ports rst_core_n]

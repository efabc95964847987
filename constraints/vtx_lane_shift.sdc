# clock
create_clock -name clk_core -period 50.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
# scan shift, with the reset pin driving the synchronized reset directly
set_case_analysis 1 [get_ports {scan_en test_mode}]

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

# candidate beats
set_input_delay {*}$core -max 10.0 [get_ports {in_valid in_last in_data[*] in_tag[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {in_valid in_last in_data[*] in_tag[*]}]
set_output_delay {*}$core -max 10.0 [get_ports in_ready]
set_output_delay {*}$core -min 0.0 [get_ports in_ready]

# fitted tracks
set_output_delay {*}$core -max 10.0 [get_ports {out_valid out_last out_data[*] out_tag[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {out_valid out_last out_data[*] out_tag[*]}]
set_input_delay {*}$core -max 10.0 [get_ports out_ready]
set_input_delay {*}$core -min 0.0 [get_ports out_ready]

# configuration
set_input_delay {*}$core -max 10.0 [get_ports cfg_*]
set_input_delay {*}$core -min 0.0 [get_ports cfg_*]

# status
set_output_delay {*}$core -max 10.0 [get_ports stat_*]
set_output_delay {*}$core -min 0.0 [get_ports stat_*]

# scan chains
set_input_delay {*}$core -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# reset
set_input_delay {*}$core -max 10.0 [get_ports rst_core_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_core_n]

# with test_mode set rst_core_n drives every register of the lane. the tester holds it
# inactive while the chains shift, so besides its budget it keeps a bound of one shift
# period, without removal
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] 50.0
set_false_path -hold -from [get_ports rst_core_n]

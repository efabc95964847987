# clocks
create_clock -name clk_core -period 50.0 [get_ports clk_core]
create_clock -name clk_ro -period 50.0 [get_ports clk_ro]
create_clock -name clk_sc -period 50.0 [get_ports clk_sc]

set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 0.19 [get_clocks clk_ro]
set_clock_uncertainty -setup 0.75 [get_clocks clk_sc]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_ro clk_sc}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
# scan shift, with the reset pins driving the synchronized resets directly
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

# candidates
set_input_delay {*}$core -max 10.0 [get_ports {cand_valid cand_last cand_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {cand_valid cand_last cand_data[*]}]
set_output_delay {*}$core -max 10.0 [get_ports cand_ready]
set_output_delay {*}$core -min 0.0 [get_ports cand_ready]

# fitted tracks
set_output_delay {*}$core -max 10.0 [get_ports {fit_valid fit_last fit_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {fit_valid fit_last fit_data[*]}]
set_input_delay {*}$core -max 10.0 [get_ports fit_ready]
set_input_delay {*}$core -min 0.0 [get_ports fit_ready]

# scan chains of the lanes and the top
set core_scan_in {}
set core_scan_out {}
for {set i 0} {$i < 20} {incr i} {
    lappend core_scan_in "scan_in\[$i\]"
    lappend core_scan_out "scan_out\[$i\]"
}
set_input_delay {*}$core -max 10.0 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 10.0 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]

# reset
set_input_delay {*}$core -max 10.0 [get_ports rst_core_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_core_n]

# clk_ro
set ro [at_mean_arrival clk_ro]

# pass-through
set_input_delay {*}$ro -max 10.0 [get_ports {pass_in[*]}]
set_input_delay {*}$ro -min 0.0 [get_ports {pass_in[*]}]
set_output_delay {*}$ro -max 10.0 [get_ports {pass_out[*]}]
set_output_delay {*}$ro -min 0.0 [get_ports {pass_out[*]}]

# scan chain
set_input_delay {*}$ro -max 10.0 [get_ports {scan_in[20]}]
set_input_delay {*}$ro -min 0.0 [get_ports {scan_in[20]}]
set_output_delay {*}$ro -max 10.0 [get_ports {scan_out[20]}]
set_output_delay {*}$ro -min 0.0 [get_ports {scan_out[20]}]

# reset
set_input_delay {*}$ro -max 10.0 [get_ports rst_ro_n]
set_input_delay {*}$ro -min 0.0 [get_ports rst_ro_n]

# clk_sc
set sc [at_mean_arrival clk_sc]

# register port
set_input_delay {*}$sc -max 10.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$sc -min 0.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$sc -max 10.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$sc -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# scan chain
set_input_delay {*}$sc -max 10.0 [get_ports {scan_in[21]}]
set_input_delay {*}$sc -min 0.0 [get_ports {scan_in[21]}]
set_output_delay {*}$sc -max 10.0 [get_ports {scan_out[21]}]
set_output_delay {*}$sc -min 0.0 [get_ports {scan_out[21]}]

# reset
set_input_delay {*}$sc -max 10.0 [get_ports rst_sc_n]
set_input_delay {*}$sc -min 0.0 [get_ports rst_sc_n]

# reset bounds
# with test_mode set each reset pin drives its whole domain, and rst_core_n and rst_sc_n
# drive both ends of the register-port handshake. the tester holds them inactive while the
# chains shift, so besides their budgets they keep a bound of one shift period, without removal
set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n rst_ro_n rst_sc_n}] 50.0
set_false_path -hold -from [get_ports {rst_core_n rst_ro_n rst_sc_n}]

# register-port crossing
# the clocks stay asynchronous in shift, so the register-port crossing keeps a bound of
# one destination period, here the shift period, and no hold check
set_max_delay -ignore_clock_latency -from [get_clocks clk_sc] -to [get_clocks clk_core] 50.0
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sc] 50.0
set_false_path -hold -from [get_clocks clk_sc] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sc]

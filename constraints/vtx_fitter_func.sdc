# clocks
create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_ro -period 6.25 [get_ports clk_ro]
create_clock -name clk_sc -period 25.0 [get_ports clk_sc]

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

# candidates
set_input_delay {*}$core -max 3.3 [get_ports {cand_valid cand_last cand_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {cand_valid cand_last cand_data[*]}]
set_output_delay {*}$core -max 3.8 [get_ports cand_ready]
set_output_delay {*}$core -min 0.0 [get_ports cand_ready]

# fitted tracks
set_output_delay {*}$core -max 3.8 [get_ports {fit_valid fit_last fit_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {fit_valid fit_last fit_data[*]}]
set_input_delay {*}$core -max 3.3 [get_ports fit_ready]
set_input_delay {*}$core -min 0.0 [get_ports fit_ready]

# configuration into the lanes
# the fit settings reach the lanes straight from the voters. A settings write is taken
# only while every lane is disabled and the block is idle, and the CTRL write that
# enables a lane is a later register access, which reaches the register file at least
# five clk_core cycles after it, so these paths get two cycles for setup while hold
# stays at the launch edge
set lane_cfg [get_pins u_lane*/cfg_*]
set_multicycle_path -setup 2 -to $lane_cfg
set_multicycle_path -hold 1 -to $lane_cfg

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

# clk_ro
set ro [at_mean_arrival clk_ro]

# pass-through
set_input_delay {*}$ro -max 2.5 [get_ports {pass_in[*]}]
set_input_delay {*}$ro -min 0.0 [get_ports {pass_in[*]}]
set_output_delay {*}$ro -max 2.8 [get_ports {pass_out[*]}]
set_output_delay {*}$ro -min 0.0 [get_ports {pass_out[*]}]

# scan chain
set_input_delay {*}$ro -max 10.0 [get_ports {scan_in[20]}]
set_input_delay {*}$ro -min 0.0 [get_ports {scan_in[20]}]
set_output_delay {*}$ro -max 10.0 [get_ports {scan_out[20]}]
set_output_delay {*}$ro -min 0.0 [get_ports {scan_out[20]}]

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

# scan chains at functional speed
# the 10 ns scan budget is longer than the clk_core and clk_ro periods, and nothing
# samples the chains in functional operation, so those port paths get two cycles for
# setup while hold stays at the launch edge. Sign-off's equivalence check, run with
# scan_en held at 0, proves that no functional register depends on scan_in.
set fast_scan_in [get_ports [concat $core_scan_in {scan_in[20]}]]
set fast_scan_out [get_ports [concat $core_scan_out {scan_out[20]}]]
set_multicycle_path -setup 2 -from $fast_scan_in
set_multicycle_path -setup 2 -to $fast_scan_out
set_multicycle_path -hold 1 -from $fast_scan_in
set_multicycle_path -hold 1 -to $fast_scan_out

# resets
# the reset pins are asynchronous and reach only synchronizers, so each is bounded by
# one period of its own clock instead of a budget, and removal is left to the synchronizer
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] 8.333
set_max_delay -ignore_clock_latency -from [get_ports rst_ro_n] 6.25
set_max_delay -ignore_clock_latency -from [get_ports rst_sc_n] 25.0
set_false_path -hold -from [get_ports {rst_core_n rst_ro_n rst_sc_n}]

# register-port crossing
# the held request and read data are taken at least two destination edges after their
# toggle reaches its synchronizer, so one destination period bounds every path between
# the two clocks, and hold is not checked
set_max_delay -ignore_clock_latency -from [get_clocks clk_sc] -to [get_clocks clk_core] 8.333
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sc] 25.0
set_false_path -hold -from [get_clocks clk_sc] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sc]

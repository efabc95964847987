create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set_input_delay -clock clk_core -max 3.3 [get_ports cand_data]
set_input_delay -clock clk_core -min 0.5 [get_ports cand_data]
set_output_delay -clock clk_core -max 3.8 [get_ports {fit_data[*]}]
set_output_delay -clock clk_core -min 0.0 [get_ports {fit_data[*]}]

# an output in no clock domain, driven by a small buffer into a large load
set_load 0.400 [get_ports spare_out]

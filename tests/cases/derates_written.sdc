# Slice constraints in the form that write_sdc gives them, derates kept

current_design dcc_slice
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 1000.0000 [get_ports {clk}]
set_clock_uncertainty -setup 30.0000 clk
set_clock_uncertainty -hold 8.0000 clk
create_clock -name ring_clk -period 4000.0000 [get_ports {ring_clk}]
set_clock_uncertainty -setup 30.0000 ring_clk
set_clock_uncertainty -hold 8.0000 ring_clk
set_input_delay 10.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {rb_cmd_data[0]}]
set_input_delay 740.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {rb_cmd_data[0]}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_128x64/fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_128x64/fakeram7_128x64}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_64x256/fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_64x256/fakeram7_64x256}]
###############################################################################
# Design Rules
###############################################################################
set_max_fanout 24.0000 [current_design]

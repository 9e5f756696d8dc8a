# Slice constraints in the form that write_sdc gives them, derates cleared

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
###############################################################################
# Design Rules
###############################################################################
set_max_fanout 24.0000 [current_design]

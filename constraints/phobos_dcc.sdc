# Phobos-DCC subsystem constraints

# Sign-off sets SIGNOFF_MODE to func or shift. The flow leaves it unset and
# times both modes' paths at the functional clocks.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set top_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set top_mode $::SIGNOFF_MODE
} else {
  set top_mode flow
}

# Clocks (ps)

set core_period 1000
set ring_period 4000
if {$top_mode eq "shift"} {
  set core_period 10000
  set ring_period 10000
}

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Drivers and loads (fF)

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Render backends, adjacent

set rb_inputs [get_ports {rb*_cmd_valid rb*_cmd_data[*] rb*_wdata_valid rb*_wdata_data[*] rb*_rdata_ready}]
set_input_delay {*}$core_outside -max 400 $rb_inputs
set_input_delay {*}$core_outside -min 0 $rb_inputs

set rb_outputs [get_ports {rb*_cmd_ready rb*_wdata_ready rb*_rdata_valid rb*_rdata_data[*]}]
set_output_delay {*}$core_outside -max 400 $rb_outputs
set_output_delay {*}$core_outside -min 0 $rb_outputs

# L2 link, far

set l2_inputs [get_ports {l2_req_credit l2_rsp_valid l2_rsp_data[*]}]
set_input_delay {*}$core_outside -max 550 $l2_inputs
set_input_delay {*}$core_outside -min 0 $l2_inputs

set l2_outputs [get_ports {l2_req_valid l2_req_write l2_req_addr[*] l2_req_beats[*] l2_req_data[*] l2_req_link_up l2_rsp_credit}]
set_output_delay {*}$core_outside -max 550 $l2_outputs
set_output_delay {*}$core_outside -min 0 $l2_outputs

# Register ring

set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -max 2000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Resets

# Both resets assert asynchronously and enter two-flop synchronizers. The
# bound covers the scan-mode bypass too, which reaches every register.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Clock domain crossings

# Every path between clk and ring_clk ends in a two-flop synchronizer or in a
# register that a synchronized handshake enables. The bound keeps the payload
# ahead of its qualifier, and hold has no meaning between asynchronous clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# On-chip variation

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical Liberty view, so they are derated by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x28}]

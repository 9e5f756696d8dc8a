# Phobos-DCC slice constraints

# Sign-off sets SIGNOFF_MODE to func or shift. The flow leaves it unset and
# times both modes' paths at the functional clocks.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set slice_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set slice_mode $::SIGNOFF_MODE
} else {
  set slice_mode flow
}

# Clocks (ps)

set core_period 1000
set ring_period 4000
if {$slice_mode eq "shift"} {
  set core_period 10000
  set ring_period 10000
}

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Drivers and loads (fF)

# The timing views are written without drivers on the clocks, because the
# model would count the driver's delay into every arc.
if {[info exists ::slice_timing_view] && $::slice_timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Render backend

# The RB budgets were derived again from the flat timing of all four
# placements (top run 7 with slice run 13, setup at SS). The RB inputs used
# up to 732.7 ps outside the slice and the RB outputs up to 698.6 ps, with
# the top's registers clocked about 57 ps after the slices' registers. The
# top balances them again after global route, which moves time from the
# inputs to the outputs (about 676 and 756 ps). The outputs take 756 ps
# plus 25. The inputs take 740 ps, less than the worst context plus 25,
# because the hold delay that an input needs at FF takes 80 ps at SS, and
# 760 ps left the slice no room for it. Their minimum is the top's input
# buffer at FF: the top's RB ports have a 0-ps minimum and reach the slice
# pins through that buffer and the wire to the slice. At 0 ps, slice run 14
# read -8.6 ps of hold at FF at global route on an RB input, where the
# repair had no setup room left for another delay cell.
set rb_inputs [get_ports {rb_cmd_valid rb_cmd_data[*] rb_wdata_valid rb_wdata_data[*]}]
set_input_delay {*}$core_outside -max 740 $rb_inputs
set_input_delay {*}$core_outside -min 10 $rb_inputs

# The read-data ready reaches every slice from the RB pins at the west end of
# the spine, so the east slices see it late: in the flat timing of top run 12
# it used 668.3 ps outside the north-east slice and 612.8 ps outside the
# south-east one. Inside the slice it drives the enables of the output and
# skid clock gates and two state registers, three loads behind one input
# buffer. The gates are clocked from the upper tree, about 100 ps before the
# registers' mean at SS, so the budget is the worst context plus 12 ps, less
# than the other RB inputs, and leaves about 190 ps for the pin-to-enable path
# and the gate's setup.
set_input_delay {*}$core_outside -max 680 [get_ports rb_rdata_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rb_rdata_ready]

set rb_outputs [get_ports {rb_cmd_ready rb_wdata_ready rb_rdata_valid rb_rdata_data[*]}]
set_output_delay {*}$core_outside -max 780 $rb_outputs
set_output_delay {*}$core_outside -min 0 $rb_outputs

# Requests to the spine

set req_outputs [get_ports {req_valid req_op[*] req_tile[*] req_tag[*] req_beat[*] req_last req_meta[*] req_data[*] req_credit[*]}]
set_output_delay {*}$core_outside -max 550 $req_outputs
set_output_delay {*}$core_outside -min 0 $req_outputs

# The request ready enables about a thousand output and skid registers, so its
# budget leaves 500 ps inside the slice for that tree.
set_input_delay {*}$core_outside -max 450 [get_ports req_ready]
set_input_delay {*}$core_outside -min 0 [get_ports req_ready]

# Responses from the spine

# The response broadcast used up to 595.7 ps outside the slice against the
# first estimate of 350 ps, and the budget is that worst context plus 25 ps.
# Its minimum is the broadcast register's clock-to-output at FF and one
# repeater. Hold delay for the short paths to the east slices then goes on
# the top's side, where those paths have setup to spare, and not into the
# crowded corner at the slice's response pins, whose hold cells overflowed
# global route in slice run 14.
set rsp_inputs [get_ports {rsp_valid rsp_slot[*] rsp_kind[*] rsp_beat[*] rsp_last rsp_data[*]}]
set_input_delay {*}$core_outside -max 620 $rsp_inputs
set_input_delay {*}$core_outside -min 40 $rsp_inputs

set_output_delay {*}$core_outside -max 550 [get_ports rsp_ready]
set_output_delay {*}$core_outside -min 0 [get_ports rsp_ready]

# Core reset, already synchronized by the top

set_input_delay {*}$core_outside -max 500 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]

# Register ring

set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_rst_n}]
set_input_delay {*}$ring_outside -max 2000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64}]

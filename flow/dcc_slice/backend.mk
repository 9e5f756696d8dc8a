# Slice flow settings from the clock tree on

include $(PROJECT_ROOT)/flow/dcc_slice/config.mk

# Clock tree

# Repair timing waits for the constraints to be read again with the tree
# built, in the POST_CTS hook. The SRAMs stay on the tree builder's macro
# tree with the clock gates, about 70 ps ahead of the flops: their 50-ps hold
# time then needs no buffers, and their 218-ps clock-to-output gains the
# same time.
export POST_CTS_TCL = $(SLICE_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L

# The tree builder's own clustering. Leaf clusters of 16 registers within
# 20 um, balanced gating levels and buffers every 20 um (CTS_ARGS, slice
# runs 16 and 17) narrowed the register spread at global route only from
# 57.3 to 49.1 ps at SS, short of 40 ps, and slice run 17 then failed two
# clock checks that run 15 passed (port register skew 54.1 ps against 50,
# clock slew 68.1 ps at TT against 60). With the new encode RTL the same
# settings left hold repair after the tree stuck at -13.4 ps at the RB
# command inputs, with 8,586 hold buffers, and legalisation failed on 12
# cells beside the RB pins (slice run 18, first attempt).
export SETUP_SLACK_MARGIN = 10

# Early gated branches and leaves get delay cells until their registers'
# mean is within this of the free registers' mean (trim_clock_gates.tcl).
export CLOCK_TRIM_TOLERANCE_PS = 10
export CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_L

# Flat timing reads hold inside the slice 4 to 6 ps worse than the slice
# alone, so repair leaves 10 ps.
export HOLD_SLACK_MARGIN = 10

# After global route, each pin whose hold at any corner is under 8 ps,
# timed with sign-off's derates, gets a hold buffer in front of it if its
# setup keeps SETUP_SLACK_MARGIN after the buffer's 30 ps at SS; at most 200.
# Sign-off read hold 6 ps worse than the flow's global-route estimate in
# slice run 17 (-10.5 against -4.6 ps at FF).
export GRT_HOLD_MARGIN = 8
export GRT_HOLD_BUFFERS = 200
export GRT_HOLD_CELL = BUFx2_ASAP7_75t_R
export GRT_HOLD_CELL_DELAY = 30

# Routing

# The repair after global route keeps slews 20% under the limit. In run 06,
# with no margin, 95 scan-enable pins came out of extraction at up to 0.38 ns
# against the 0.32-ns limit at SS.
export SLEW_MARGIN = 20

# Layer adjustments for global routing, and fewer rounds against overflow:
# run 07's grid overflowed and the router kept trying for over two hours.
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/post_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -verbose

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export DETAILED_ROUTE_END_ITERATION = 40
# The supply grid's M3 via pads get obstructions that keep routing at the
# layout rules' gaps from their short edges (via_keepout.tcl).
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/via_keepout.tcl

# Finish

export PRE_FINAL_REPORT_TCL = $(COMMON_FLOW)/connect_supplies.tcl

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

# Bound the leaf clusters to 16 registers within 20 um, balance the gating
# levels, and buffer the tree's wires every 20 um. In slice run 15 the
# automatic clustering chose 20 registers within 50 um, and one branch net
# that drives 16 leaf buffers over about 140 um of wire, routed on M3, put
# 50 ps of wire delay ahead of its leaves at FF at global route. With these
# settings the register arrivals at global route spread 49.1 ps at SS and
# 49.8 ps at FF, against 57.3 and 50.7 ps for run 15's tree (runs/slice-16.rst).
# CTS_ARGS replaces the flow's own arguments, so they are repeated here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list "$(CTS_BUF_LIST)" \
  -sink_clustering_size 16 -sink_clustering_max_diameter 20 -balance_levels -distance_between_buffers 20
export SETUP_SLACK_MARGIN = 10

# Early gated branches and leaves get delay cells until their registers'
# mean is within this of the free registers' mean (trim_clock_gates.tcl).
export CLOCK_TRIM_TOLERANCE_PS = 10
export CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_L

# Flat timing reads hold inside the slice 4 to 6 ps worse than the slice
# alone, so repair leaves 10 ps.
export HOLD_SLACK_MARGIN = 10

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

# Finish

export PRE_FINAL_REPORT_TCL = $(COMMON_FLOW)/connect_supplies.tcl

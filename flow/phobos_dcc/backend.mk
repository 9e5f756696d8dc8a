# Top flow settings from the clock tree on

include $(PROJECT_ROOT)/flow/phobos_dcc/config.mk

# Clock tree

# Repair timing waits for the constraints to be read again with the tree
# built and the slices balanced, in the POST_CTS hook.
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L

# Register clusters of at most 20 sinks within 25 um. With the tree
# builder's own choice (30 sinks within 50 um) a leaf of run 6 drove 66 fF,
# and its far registers in the metadata cache saw 89.8 ps of clock slew at
# TT against sign-off's 60-ps limit for clock edges.
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 25
export SETUP_SLACK_MARGIN = 10

# Hold is repaired with 10 ps to spare, as in the slice. At 20 ps every
# direct scan path needed a buffer, and repair stopped at its buffer limit
# (RSZ-0060) after 5,614.
export HOLD_SLACK_MARGIN = 10

# The slice's own clock insertion delay stands at 300 ps until its Liberty
# view is read, which then gives it. The slices and the top's registers are
# balanced to within 10 ps with BUFx2 delay steps.
export SLICE_CLOCK_INSERTION_PS = 300
export CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export CLOCK_BALANCE_PS = 10

# Routing

# The repair after global route keeps slews 35% under the limit. With 20%,
# six data pins behind the input port buffers that placement moved to the
# die edge came out of extraction in top run 8 at up to 0.355 ns against the
# 0.32-ns limit, so global route had estimated those long nets' slews at
# least 39% low.
export SLEW_MARGIN = 35
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_global_route.tcl
export DETAILED_ROUTE_END_ITERATION = 40
# The supply grid's M3 via pads get obstructions that keep routing at the
# layout rules' gaps from their short edges (via_keepout.tcl).
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/via_keepout.tcl

# Finish

# The flow's IR analysis feeds each rail at its bumps, as sign-off does, so
# the stock analysis over every supply pin is turned off.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/pre_final_report.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW)/final_figures.tcl
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export ADDITIONAL_GDS = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*

# Supply bumps, for the IR analysis: one VDD and one VSS bump in every
# 54-um square, on 20-um pads, at 0.7 V. Each slice draws 30 mW, an estimate
# until the slice's power run gives its figure.
export SUPPLY_BUMP_PITCH = 54.0
export SUPPLY_BUMP_PAD = 20.0
export SUPPLY_VOLTAGE = 0.7
export SLICE_POWER_MW = 30

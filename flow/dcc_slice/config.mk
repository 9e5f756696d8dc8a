# Phobos-DCC slice flow settings

export DESIGN_NAME = dcc_slice
export DESIGN_NICKNAME = dcc_slice
export PLATFORM = asap7

SLICE_FLOW = $(PROJECT_ROOT)/flow/dcc_slice
COMMON_FLOW = $(PROJECT_ROOT)/flow/common
ASAP7 = $(FLOW_HOME)/platforms/asap7

# Sources and macros

export VERILOG_FILES = $(SLICE_RTL)
export SDC_FILE = $(SLICE_FLOW)/flow.sdc

export ADDITIONAL_LEFS = $(ASAP7)/lef/fakeram7_64x256.lef $(ASAP7)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(ASAP7)/lib/NLDM/fakeram7_64x256.lib $(ASAP7)/lib/NLDM/fakeram7_128x64.lib

# Corners

export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(COMMON_FLOW)/parasitics.tcl

# Synthesis

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD = 1
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(SLICE_FLOW)/synth_canonicalize.tcl
export ABC_AREA = 0

# The constraints set the period by mode, which ORFS can't read from the file.
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Floorplan

# The outline is fixed at RTL freeze: 169.7 x 132.9 um, 54.2% starting
# utilization on the trial synthesis of slice run 05, with a 1.08-um core
# margin. A later RTL change moves the utilization, not the outline. The
# synthesis report derives the outline that 54% would give, for comparison.
export DIE_AREA = 0 0 169.711 132.85
export CORE_AREA = 1.08 1.08 168.588 131.76
export SLICE_START_UTILIZATION = 54
export SLICE_ASPECT_RATIO = 0.78
export POST_FLOORPLAN_TCL = $(SLICE_FLOW)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(SLICE_FLOW)/tapcell.tcl
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(SLICE_FLOW)/post_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement

export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_FLOW)/post_global_place_skip_io.tcl
export PRE_IO_PLACEMENT_TCL = $(SLICE_FLOW)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5 M3
export PRE_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/post_global_place.tcl
export POST_RESIZE_TCL = $(COMMON_FLOW)/connect_supplies.tcl

# Repair

# Repair hold with 20 ps to spare, because flat timing across both levels
# reads hold inside a block a few ps worse than the block alone.
export HOLD_SLACK_MARGIN = 20

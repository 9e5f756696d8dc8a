# Phobos-DCC top flow settings

export DESIGN_NAME = phobos_dcc
export DESIGN_NICKNAME = phobos_dcc
export PLATFORM = asap7

TOP_FLOW = $(PROJECT_ROOT)/flow/phobos_dcc
COMMON_FLOW = $(PROJECT_ROOT)/flow/common
ASAP7 = $(FLOW_HOME)/platforms/asap7

# Sources and macros

# The slice is a hardened block: synthesis keeps it as a black box, and the
# floorplan places its abstract four times.
export VERILOG_FILES = $(TOP_RTL)
export SYNTH_BLACKBOXES = dcc_slice
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/synth_canonicalize.tcl
export SDC_FILE = $(TOP_FLOW)/flow.sdc

export ADDITIONAL_LEFS = $(ASAP7)/lef/fakeram7_256x32.lef $(ASAP7)/lef/fakeram7_64x28.lef $(SLICE_LEF)

# The slice's RTL is still elaborated for its ports, and its SRAM wrappers
# name the slice's macros, so their views are read as well.
export ADDITIONAL_LIBS = $(addprefix $(ASAP7)/lib/NLDM/,fakeram7_256x32.lib fakeram7_64x28.lib \
  fakeram7_64x256.lib fakeram7_128x64.lib)

# Corners

# The slice's timing views join their corners once the slice flow has
# written them (SLICE_SLOW_LIB, SLICE_FAST_LIB).
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_FAST_LIB)
export LAYER_PARASITICS_FILE = $(COMMON_FLOW)/parasitics.tcl

# Synthesis

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD = 1
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Floorplan

# The die is fixed at RTL freeze: two slice widths and the 8-um channel
# across, two slice heights and the 70-um spine up, rounded up to whole
# sites and rows. The slices touch the die edge, so the core is the whole
# die.
export DIE_AREA = 0 0 347.436 335.88
export CORE_AREA = $(DIE_AREA)
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement

# The placer's congestion estimate spreads the long nets to the east slices
# over the slices, where no cell can move, so its routability loop only
# costs time. Congestion is judged by global route instead.
export PLACE_DENSITY = 0.40
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl
export HOLD_SLACK_MARGIN = 20

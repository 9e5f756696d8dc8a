# Top synthesis: read hook

source $::env(PROJECT_ROOT)/flow/common/synth_no_fsm.tcl

# Slice instances without parameters

# The slices keep the default NUM_PLANES, but the front end writes it on
# each black-box instance, which the netlist reader of OpenROAD rejects.
setparam -unset NUM_PLANES t:dcc_slice

# Map the register arrays to flip-flops, one per element

# The front end reads each unpacked array as a memory, and the memory passes
# of synthesis then merge its words and fold registers into read ports, so
# the flip-flops lose the RTL's names and the register comparison with the
# RTL can't pair them (652 of 5,715 registers unproved in top run 5).
memory_collect
memory_map

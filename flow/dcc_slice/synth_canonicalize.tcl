# Slice synthesis: read hook

source $::env(PROJECT_ROOT)/flow/common/synth_no_fsm.tcl

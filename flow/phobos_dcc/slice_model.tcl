# Early slice timing view for the top, one corner a session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SLICE_ODB)
read_sdc $::env(PROJECT_ROOT)/flow/dcc_slice/flow.sdc
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# The model must not carry the clock's source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $::env(CORNERS) $::env(SLICE_MODEL)
puts "model: wrote $::env(SLICE_MODEL) from $::env(SLICE_ODB)"

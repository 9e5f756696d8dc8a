# Slice ECO: choose the SLVT swaps

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/eco/rename_nets.tcl
source $::env(PROJECT_ROOT)/flow/eco/repair.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(LAYER_PARASITICS_FILE)
set_thread_count $::env(NUM_CORES)

# Rename the clock trim's nets
# Without this the parasitics of 89 nets would be read onto their cells.
rename_shared_nets

# Time the functional mode as sign-off does
# The flow's own constraints time scan paths at the functional clock, which
# would call for swaps that sign-off does not need.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/dcc_slice.sdc
source $::env(PROJECT_ROOT)/constraints/dcc_slice_scan.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Read the parasitics of the routed wires
# The extraction reorders the database's wires, so this session writes only
# the list of swaps, and the next one applies it to the routed database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_RESULTS)/5_4_eco_routed.spef
read_spef $::env(ECO_RESULTS)/5_4_eco_routed.spef
eco_report "routed"
set hold_before [eco_hold_slacks $::env(HOLD_SLACK_MARGIN)]

# Swap slew drivers and late paths to SLVT
# The kit's threshold voltage variants share their layout, so a swap keeps
# every wire. Delay cells and registers keep their variant, so that hold
# and the scan chains are not moved.
set swaps [eco_swap_slew_drivers]
eco_report "after $swaps slew driver swaps"
set swaps [eco_swap_setup_paths $::env(SETUP_SLACK_MARGIN) 400 6]
eco_report "after $swaps setup swaps"
set restored [eco_restore_hold $::env(HOLD_SLACK_MARGIN) $hold_before]
eco_report "after $restored swaps taken back for hold"

# Slow the data cells of the hold misses left
# Slice run 15 read RB inputs short of hold at FF at global route, where the
# repair had no setup room left for another delay cell.
set slowed [eco_swap_hold_paths $::env(SETUP_SLACK_MARGIN) 4]
eco_report "after $slowed hold swaps"

# Leave the nets still over the slew limit
# Their drivers are SLVT already and need a larger cell or a clone, which
# moves metal. Detailed routing of such a change on the loaded database does
# not stay local (1.1 million markers after a third of the first iteration
# in slice run 13's trial), so these nets are reported and left.
foreach net_name [eco_slew_nets] {
  puts "eco: $net_name is still over the slew limit, driver [eco_net_driver $net_name]"
}
eco_write_swaps $::env(REPORTS_DIR)/5_4_eco_swaps.txt

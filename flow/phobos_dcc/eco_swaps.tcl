# Top ECO: choose the threshold voltage swaps on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/eco/rename_nets.tcl
source $::env(PROJECT_ROOT)/flow/eco/repair.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/5_route_routed.odb
source $::env(LAYER_PARASITICS_FILE)
set_thread_count $::env(NUM_CORES)

# Rename the clock branch's nets
# The slices' clock branch and the trunk's delay chains give their cells and
# output nets one name, whose parasitics would be read onto the cells.
rename_shared_nets

# Time the functional mode as sign-off does, at both corners
# The flow's own constraints time scan paths at the functional clock, which
# would call for swaps that sign-off does not need. The constraints carry
# the sign-off derates.
# The port budgets count from the registers' mean clock arrival only once
# the tree is marked as built; without it they count from the ideal clock,
# and top run 11's first ECO read setup -461 ps and hold -416 ps at the ports
# and swapped 2,563 cells for misses that sign-off does not have.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/phobos_dcc.sdc
source $::env(PROJECT_ROOT)/constraints/phobos_dcc_scan.sdc
set_propagated_clock [all_clocks]

# Read the parasitics of the routed wires into both corners
# The extraction reorders the database's wires, so this session writes only
# the list of swaps, and the next one applies it to the routed database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_RESULTS)/5_4_eco_routed.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_RESULTS)/5_4_eco_routed.spef
}
eco_report "routed"

# Stop when the routed timing is far from what global route left (top run
# 11: setup +0.6 ps and hold +10 ps), which means the session's constraints
# are not the flow's.
if {[sta::worst_slack -max] < -100 || [sta::worst_slack -min] < -50} {
  error "eco: routed setup [sta::worst_slack -max] ps or hold [sta::worst_slack -min] ps is far from the flow's; the constraints were not read as sign-off reads them"
}
set hold_before [eco_hold_slacks $::env(HOLD_SLACK_MARGIN)]

# Swap slew drivers and late paths to SLVT
# A swap keeps every wire. Delay cells, registers and clock gates keep their
# variant, so that hold, the scan chains and the tree are not moved.
set swaps [eco_swap_slew_drivers]
eco_report "after $swaps slew driver swaps"
set swaps [eco_swap_setup_paths $::env(SETUP_SLACK_MARGIN) 400 6]
eco_report "after $swaps setup swaps"
set restored [eco_restore_hold $::env(HOLD_SLACK_MARGIN) $hold_before]
eco_report "after $restored swaps taken back for hold"

# Slow the data cells of the hold misses left
# Top run 10 missed hold at FF by up to 4.2 ps on the top's response data
# into the slice pins, after the repair at global route.
set slowed [eco_swap_hold_paths $::env(SETUP_SLACK_MARGIN) 4]
eco_report "after $slowed hold swaps"

# Leave the nets still over the slew limit
# A larger driver or a clone moves metal, which detailed routing of the
# loaded database does not keep local, so these nets are reported and left.
foreach net_name [eco_slew_nets] {
  puts "eco: $net_name is still over the slew limit, driver [eco_net_driver $net_name]"
}
eco_write_swaps $::env(REPORTS_DIR)/5_4_eco_swaps.txt

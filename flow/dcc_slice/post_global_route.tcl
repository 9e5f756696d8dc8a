# Slice slew repair after global route

source $::env(PROJECT_ROOT)/flow/common/repair_slews.tcl

# Add hold buffers where the timing repair left hold short
# In slice run 17 the repair stopped (RSZ-0064) 14.6 ps short of its 10-ps
# margin at RB input registers that its leaf buffer clocks about 63 ps after
# the register the port budgets count from, although those paths had 47 ps
# of setup slack at SS against one buffer's 30 ps; sign-off then read
# -10.5 ps at FF. Each pin under the margin here, timed with the
# constraints' derates, gets one buffer in front of it if its setup keeps
# the margin. The derates stay as the constraints set them, since ORFS
# writes the constraints that later stages load after this hook.
source $::env(PROJECT_ROOT)/flow/eco/hold.tcl
estimate_parasitics -global_routing
set block [ord::get_db_block]
global_route -start_incremental
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
set added [eco_hold_insert $::env(GRT_HOLD_MARGIN) $::env(SETUP_SLACK_MARGIN) $::env(GRT_HOLD_BUFFERS) \
  $::env(GRT_HOLD_CELL) $::env(GRT_HOLD_CELL_DELAY)]
detailed_placement
foreach inst $placed { $inst setPlacementStatus PLACED }
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
puts [format "grt: %d hold buffers, hold %.1f ps with the constraints' derates" $added \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
write_guides $::env(RESULTS_DIR)/route.guide

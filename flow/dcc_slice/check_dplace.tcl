# Slice checks after detailed placement

source $::env(PROJECT_ROOT)/flow/common/checks.tcl
load_stage $::env(RESULTS_DIR)/3_place.odb $::env(PROJECT_ROOT)/flow/dcc_slice/flow.sdc
check_constrained
check_macros
check_supplies
check_grid

# check the legality of every cell
set illegal 0
if {[catch {check_placement -verbose} message]} {
  puts "check: $message"
  set illegal 1
}
record_check "placement errors" $illegal
finish_checks

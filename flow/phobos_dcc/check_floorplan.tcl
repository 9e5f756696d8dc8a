# Top floorplan checks

source $::env(PROJECT_ROOT)/flow/common/checks.tcl
load_stage $::env(RESULTS_DIR)/2_floorplan.odb $::env(PROJECT_ROOT)/flow/phobos_dcc/flow.sdc
check_macros
check_supplies
check_grid -floorplanning
finish_checks

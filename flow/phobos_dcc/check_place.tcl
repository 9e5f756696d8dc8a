# Top checks after global placement

source $::env(PROJECT_ROOT)/flow/common/checks.tcl
load_stage $::env(RESULTS_DIR)/3_3_place_gp.odb $::env(PROJECT_ROOT)/flow/phobos_dcc/flow.sdc
check_constrained
check_macros
check_supplies
finish_checks

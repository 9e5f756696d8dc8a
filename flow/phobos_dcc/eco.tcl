# Top ECO on the routed database: apply the swaps chosen on its extraction

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/eco/repair.tcl
load_design 5_route_routed.odb 5_route_routed.sdc

eco_apply_swaps $::env(REPORTS_DIR)/5_4_eco_swaps.txt

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

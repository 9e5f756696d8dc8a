# Slice ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/eco/rename_nets.tcl
source $::env(PROJECT_ROOT)/flow/eco/repair.tcl
load_design 5_route.odb 5_route.sdc
set eco_results $::env(ECO_RESULTS)
file mkdir $eco_results

# Rename the clock trim's nets
# The trim after the tree named 89 delay cells and their output nets alike.
rename_shared_nets

# Apply the SLVT swaps chosen on the extracted database
eco_apply_swaps $::env(REPORTS_DIR)/5_4_eco_swaps.txt

orfs_write_db $eco_results/5_route.odb
orfs_write_sdc $eco_results/5_route.sdc

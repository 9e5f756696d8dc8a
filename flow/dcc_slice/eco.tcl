# Slice ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/eco/rename_nets.tcl
load_design 5_route.odb 5_route.sdc
set eco_results $::env(ECO_RESULTS)
file mkdir $eco_results

# Rename the clock trim's nets
# The trim after the tree named 89 delay cells and their output nets alike.
rename_shared_nets

orfs_write_db $eco_results/5_route.odb
orfs_write_sdc $eco_results/5_route.sdc

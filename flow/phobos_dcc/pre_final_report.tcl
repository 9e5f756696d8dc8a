# Top hook before the final report

# connect the supplies of added cells
global_connect

# Give M8 and M9 the extraction rules' resistance. The platform leaves them
# at zero, which stops the IR analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Rename the clock branch's nets
# The slices' clock branch and the trunk's delay chains give their cells
# and output nets one name.
source $::env(PROJECT_ROOT)/flow/eco/rename_nets.tcl
rename_shared_nets

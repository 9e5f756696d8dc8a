# Slice constraints as the flow reads them

source $::env(PROJECT_ROOT)/constraints/dcc_slice.sdc
source $::env(PROJECT_ROOT)/constraints/dcc_slice_scan.sdc

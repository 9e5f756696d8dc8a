# Slice hook after the first global placement

source $::env(PROJECT_ROOT)/flow/dcc_slice/scan.tcl
scan_stitch

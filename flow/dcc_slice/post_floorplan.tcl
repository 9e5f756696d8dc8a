# Slice hook after floorplan

source $::env(PROJECT_ROOT)/flow/dcc_slice/scan.tcl
scan_swap

# Slice constraints as the flow reads them

source $::env(PROJECT_ROOT)/constraints/dcc_slice.sdc
source $::env(PROJECT_ROOT)/constraints/dcc_slice_scan.sdc

# Scan enables across the clocks in the flow

# The flow leaves scan_en and scan_mode free, so that shift paths get hold
# repair, but both are constant in every sign-off mode. Their setup from one
# clock's input delay into the other clock's registers is not timed here:
# that input delay counts from its own clock's mean register arrival, so
# repair chased a 93-ps miss at the ring_clk registers' scan enables in slice
# run 08 on paths that no mode has.
if {$slice_mode eq "flow"} {
  set_false_path -setup -from [get_clocks clk] -through [get_ports {scan_en scan_mode}] -to [get_clocks ring_clk]
  set_false_path -setup -from [get_clocks ring_clk] -through [get_ports {scan_en scan_mode}] -to [get_clocks clk]
}

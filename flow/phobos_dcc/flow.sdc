# Top constraints as the flow reads them

source $::env(PROJECT_ROOT)/constraints/phobos_dcc.sdc
source $::env(PROJECT_ROOT)/constraints/phobos_dcc_scan.sdc

# Scan enables across the clocks in the flow

# The flow leaves scan_en and scan_mode free, so that shift paths get hold
# repair, but both are constant in every sign-off mode. Their setup from one
# clock's input delay into the other clock's registers is not timed here.
# That input delay counts from its own clock's registers, which the crossing
# bound does not ignore as it does a launch clock's latency, so repair
# chased a 340-ps miss at every ring_clk scan enable on paths that no mode
# has.
if {$top_mode eq "flow"} {
  set_false_path -setup -from [get_clocks clk] -through [get_ports {scan_en scan_mode}] -to [get_clocks ring_clk]
  set_false_path -setup -from [get_clocks ring_clk] -through [get_ports {scan_en scan_mode}] -to [get_clocks clk]
}

# Scan enables inside the core clock in the flow

# Give scan_en and scan_mode ten core cycles of setup on clk, the period of the
# 100-MHz shift clocks, and keep hold at the launch edge. Both are held
# constant in func, and sign-off times them in shift at 10 ns without this
# exception. At one core cycle, repair chased about 2,200 scan-enable pins
# that no mode times at 1 GHz, ahead of the real functional paths.
if {$top_mode eq "flow"} {
  set_multicycle_path -setup 10 -from [get_clocks clk] -through [get_ports {scan_en scan_mode}] -to [get_clocks clk]
  set_multicycle_path -hold 9 -from [get_clocks clk] -through [get_ports {scan_en scan_mode}] -to [get_clocks clk]
}

# Phobos-DCC subsystem scan constraints

source /opt/signoff/sdc.tcl

# Hold the test inputs in each sign-off mode

# The flow leaves scan_en and scan_mode free, so that shift paths get hold
# repair. This file is read after the main constraints, which set the mode.

# Functional mode runs with scan off.
if {$top_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}

# Shift mode runs with scan_en and scan_mode high.
if {$top_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
}

set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Test enables

set_input_delay {*}$core_outside -max 300 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$ring_outside -max 300 -add_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports {scan_en scan_mode}]

# Chains 0 to 2 on clk

set_input_delay {*}$core_outside -max 500 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$core_outside -max 500 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]

# Chain 3 on ring_clk

set_input_delay {*}$ring_outside -max 2000 [get_ports {scan_in[3]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {scan_out[3]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[3]}]

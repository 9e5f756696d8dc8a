# Slice pins, all on the south edge facing the spine

source $::env(PROJECT_ROOT)/flow/common/util.tcl

lassign [die_box] die_x1 die_y1 die_x2 die_y2
set die_width [expr {$die_x2 - $die_x1}]

# Return the names of the ports that match any of the patterns.
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# Return an edge span as a fraction of the die width.
proc edge_span {from to} {
  upvar die_x1 x1 die_width width
  return [format "bottom:%.3f-%.3f" [expr {$x1 + $from * $width}] [expr {$x1 + $to * $width}]]
}

# put the core clock at the middle of the port edge
place_pin -pin_name clk -layer M5 -location [list [expr {$die_x1 + $die_width / 2}] $die_y1] \
  -pin_size {0.024 0.48} -force_to_die_boundary

# render backend on the west half
set_io_pin_constraint -region [edge_span 0.02 0.44] -pin_names [port_names {rb_*}]

# ring, resets and test on either side of the clock
set_io_pin_constraint -region [edge_span 0.44 0.497] \
  -pin_names [port_names {ring_in_* ring_clk ring_rst_n rst_n}]
set_io_pin_constraint -region [edge_span 0.503 0.56] \
  -pin_names [port_names {ring_out_* scan_*}]

# spine requests and responses on the east half
set_io_pin_constraint -region [edge_span 0.56 0.98] -pin_names [port_names {req_* rsp_*}]

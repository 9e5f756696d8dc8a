# Top scan chains ahead of the slices

source $::env(PROJECT_ROOT)/flow/dcc_slice/scan.tcl

# Connect one chain from scan_in[index] through the top's flops to the
# north-west slice's scan_in[index]. The netlist already runs each chain
# through the slices in the order NW, SW, SE, NE and out on scan_out.
proc stitch_top_chain {index order} {
  set slice_pin [[find_instance u_slice_nw] findITerm "scan_in\[$index\]"]
  set port_net [port_net "scan_in\[$index\]"]
  if {[$slice_pin getNet] ne $port_net} {
    error "scan: u_slice_nw/scan_in\[$index\] is not on port scan_in\[$index\]"
  }
  $slice_pin disconnect

  set previous [connect_scan_path $port_net $order]
  $slice_pin connect $previous
  puts "scan: chain $index has [llength $order] top flops, from [[lindex $order 0] getName] to [[lindex $order end] getName], then the slices"
}

# Stitch the top's flops by location, chains 0 to 2 on clk and 3 on ring_clk.
scan_stitch stitch_top_chain

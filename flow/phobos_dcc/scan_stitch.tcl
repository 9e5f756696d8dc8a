# Top scan chains after the slices

source $::env(PROJECT_ROOT)/flow/dcc_slice/scan.tcl

# Connect one chain from the north-east slice's scan_out[index] through the
# top's flops to port scan_out[index]. The netlist already runs each chain
# from scan_in through the slices in the order NW, SW, SE, NE. The top's
# segment goes after the last slice so that every slice input keeps the net
# that the RTL gives it, and only the output port is moved.
proc stitch_top_chain {index order} {
  set out [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
  if {$out eq "NULL"} { error "scan: no port scan_out\[$index\]" }
  set slice_pin [[find_instance u_slice_ne] findITerm "scan_out\[$index\]"]
  set slice_net [$slice_pin getNet]
  if {$slice_net eq "NULL" || [$out getNet] ne $slice_net} {
    error "scan: port scan_out\[$index\] is not on u_slice_ne/scan_out\[$index\]"
  }
  $out disconnect

  # Rename the slice's net, which keeps the port's name. Otherwise the netlist
  # writes it as the port, which top run 9's sign-off then read as two
  # drivers on scan_out.
  $slice_net rename "u_slice_ne_scan_out_$index"
  set previous [connect_scan_path $slice_net $order]
  $out connect $previous
  puts "scan: chain $index runs through the slices, then [llength $order] top flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# Stitch the top's flops by location, chains 0 to 2 on clk and 3 on ring_clk.
scan_stitch stitch_top_chain

# Top scan chains ahead of the slices

source $::env(PROJECT_ROOT)/flow/dcc_slice/scan.tcl

# Connect one chain from scan_in[index] through the top's flops to the
# north-west slice's scan_in[index]. The netlist already runs each chain
# through the slices in the order NW, SW, SE, NE and out on scan_out.
proc stitch_top_chain {index order} {
  set block [ord::get_db_block]
  set slice_pin [[find_instance u_slice_nw] findITerm "scan_in\[$index\]"]
  set port_net [port_net "scan_in\[$index\]"]
  if {[$slice_pin getNet] ne $port_net} {
    error "scan: u_slice_nw/scan_in\[$index\] is not on port scan_in\[$index\]"
  }
  $slice_pin disconnect

  set previous $port_net
  foreach flop $order {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [output_net $flop QN]
  }
  $slice_pin connect $previous
  puts "scan: chain $index has [llength $order] top flops, from [[lindex $order 0] getName] to [[lindex $order end] getName], then the slices"
}

# sort the top's scan flops by clock
set core {}
set ring {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  switch -- $port {
    clk { lappend core $inst }
    ring_clk { lappend ring $inst }
    default { error "scan: [$inst getName] is clocked from '$port'" }
  }
}

# Stitch chains 0 to 2 on clk by location, west to east. Second
# synchronizer stages follow their first wherever they lie.
set seconds [second_stages $core]
set by_x {}
foreach flop $core {
  if {$flop in [dict values $seconds]} continue
  lappend by_x [list [lindex [$flop getLocation] 0] $flop]
}
set by_x [lsort -integer -index 0 $by_x]
set count [llength $by_x]
for {set chain 0} {$chain < 3} {incr chain} {
  set flops {}
  foreach pair [lrange $by_x [expr {$chain * $count / 3}] [expr {($chain + 1) * $count / 3 - 1}]] {
    lappend flops [lindex $pair 1]
  }
  set columns [expr {2 * max(1, round(sqrt([llength $flops]) / 8.0))}]
  stitch_top_chain $chain [keep_synchronizers [serpentine $flops $columns] $seconds]
}

# stitch chain 3 on ring_clk
set seconds [second_stages $ring]
set flops {}
foreach flop $ring {
  if {$flop ni [dict values $seconds]} { lappend flops $flop }
}
set columns [expr {2 * max(1, round(sqrt([llength $flops]) / 8.0))}]
stitch_top_chain 3 [keep_synchronizers [serpentine $flops $columns] $seconds]

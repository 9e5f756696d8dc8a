# Slice scan: flop swap and chain stitching

source $::env(PROJECT_ROOT)/flow/common/util.tcl

# Return the port that clocks an instance pin, through clock gates and
# buffers, or an empty string.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Return the net on a port, creating it when the port has none.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Return the net on an output pin, creating it when the pin has none.
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_scan"]
    $iterm connect $net
  }
  return $net
}

# Swap every plain flop for its scan twin, with SE on scan_en.
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} { error "scan: no SDFHx${drive}_ASAP7_75t_$vt" }
    set scan [odb::dbInst_create $block $scan_master "${name}_scan"]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
  }
  set left 0
  foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} { incr left }
  }
  if {$left} { error "scan: $left flops have no scan twin" }
  puts "scan: swapped $swapped flops"
}

# Order flops in a serpentine of columns, south to north and back.
proc serpentine {flops columns} {
  set xs {}
  foreach flop $flops { lappend xs [lindex [$flop getLocation] 0] }
  set x1 [tcl::mathfunc::min {*}$xs]
  set x2 [expr {[tcl::mathfunc::max {*}$xs] + 1}]
  set width [expr {double($x2 - $x1) / $columns}]
  set bins [lrepeat $columns {}]
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set column [expr {min($columns - 1, int(($x - $x1) / $width))}]
    lset bins $column [concat [lindex $bins $column] [list [list $y $flop]]]
  }
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    foreach pair [lsort -integer -index 0 $direction [lindex $bins $column]] {
      lappend order [lindex $pair 1]
    }
  }
  return $order
}

# Keep each clock's registers together, in the order given, groups in the
# order of their first register. By location alone, neighbouring registers
# of the write-data buffer's seven gated branches followed each other in the
# chains, with their clocks far apart, and the tree stage of slice run 18
# put 1,882 hold buffers on the ingest's scan paths in the RB pin corner.
proc group_by_clock {order} {
  set groups [dict create]
  foreach flop $order {
    set net [[$flop findITerm CLK] getNet]
    dict lappend groups [expr {$net eq "NULL" ? "" : [$net getName]}] $flop
  }
  set result {}
  dict for {name flops} $groups { lappend result {*}$flops }
  return $result
}

# Map each synchronizer first stage to its second stage, the other flop of
# the same wrapper and bit. The second stage takes the name of the wrapper's
# output when synthesis renames it, so it is found by place in the hierarchy.
proc second_stages {flops} {
  set by_wrapper [dict create]
  foreach flop $flops {
    set name [$flop getName]
    dict lappend by_wrapper [string range $name 0 [string last / $name]] $flop
  }
  set seconds [dict create]
  foreach flop $flops {
    set name [$flop getName]
    if {![regexp {sync_first(\\?\[[0-9]+\\?\])?} $name -> bit]} continue
    set found {}
    foreach other [dict get $by_wrapper [string range $name 0 [string last / $name]]] {
      set other_name [$other getName]
      if {[string match *sync_first* $other_name]} continue
      if {$bit ne "" && [string first $bit $other_name] < 0} continue
      lappend found $other
    }
    if {[llength $found] != 1} { error "scan: [llength $found] second stages for $name" }
    dict set seconds $flop [lindex $found 0]
  }
  return $seconds
}

# Put each synchronizer's second stage right after its first, so that the
# first stage feeds nothing but the second, and no chain ends on it.
proc keep_synchronizers {order seconds} {
  set result {}
  foreach flop $order {
    lappend result $flop
    if {[dict exists $seconds $flop]} { lappend result [dict get $seconds $flop] }
  }
  return $result
}

# Chain flops in order from a net, and return the net of the last QN.
proc connect_scan_path {previous order} {
  foreach flop $order {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [output_net $flop QN]
  }
  return $previous
}

# Connect one chain from scan_in[index] to scan_out[index].
proc stitch_chain {index order} {
  set previous [connect_scan_path [port_net "scan_in\[$index\]"] $order]
  set out [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
  if {[$out getNet] ne "NULL"} { $out disconnect }
  $out connect $previous
  puts "scan: chain $index has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# Stitch chains 0 to 2 on clk by location, west to east, and chain 3 on
# ring_clk, each with the proc named by stitch. Second synchronizer stages
# follow their first wherever they lie.
proc scan_stitch {{stitch stitch_chain}} {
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

  set seconds [second_stages $core]
  set by_x {}
  foreach flop $core {
    if {$flop in [dict values $seconds]} continue
    lappend by_x [list [lindex [$flop getLocation] 0] $flop]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set count [llength $by_x]
  for {set chain 0} {$chain < 3} {incr chain} {
    set first [expr {$chain * $count / 3}]
    set last [expr {($chain + 1) * $count / 3 - 1}]
    set flops {}
    foreach pair [lrange $by_x $first $last] { lappend flops [lindex $pair 1] }
    set columns [expr {2 * max(1, round(sqrt([llength $flops]) / 8.0))}]
    $stitch $chain [keep_synchronizers [group_by_clock [serpentine $flops $columns]] $seconds]
  }

  set seconds [second_stages $ring]
  set flops {}
  foreach flop $ring {
    if {$flop ni [dict values $seconds]} { lappend flops $flop }
  }
  set columns [expr {2 * max(1, round(sqrt([llength $flops]) / 8.0))}]
  $stitch 3 [keep_synchronizers [serpentine $flops $columns] $seconds]
}

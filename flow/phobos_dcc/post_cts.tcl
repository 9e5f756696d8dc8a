# Top clock balancing and timing repair after the clock tree

source $::env(PROJECT_ROOT)/flow/common/macro_clocks.tcl
source $::env(PROJECT_ROOT)/flow/common/util.tcl
source $::env(PROJECT_ROOT)/flow/phobos_dcc/clock_balance.tcl

# Hang the SRAMs on the register tree
attach_macro_clocks $::detached_macro_clocks

# Give each SRAM a clock buffer of its own
# The SRAM goes onto a copy of its leaf buffer beside its clock pin, fed from
# the leaf's own input. In top run 7 a leaf that also drove both metadata
# SRAMs, 22 and 39 um away, gave its registers 125 ps of clock slew at TT.
set block [ord::get_db_block]
foreach entry $::detached_macro_clocks {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set leaf [[[$iterm getNet] getFirstOutput] getInst]
  set feed NULL
  foreach leaf_iterm [$leaf getITerms] {
    if {[$leaf_iterm isInputSignal]} { set feed [$leaf_iterm getNet] }
  }
  if {$feed eq "NULL"} { error "clock: leaf [$leaf getName] of $inst_name has no input net" }
  set pin_box [$iterm getBBox]
  set buffer [odb::dbInst_create $block [$leaf getMaster] ${inst_name}_clock]
  set net [odb::dbNet_create $block ${inst_name}_clock_net]
  $net setSigType CLOCK
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  puts "clock: $inst_name/$pin_name on its own [[$leaf getMaster] getName] beside [$leaf getName]"
}

# Branch the slices off at the clock port

# An entry buffer beside the port starts the slices' own branch, which runs
# down the channel to a root buffer at the spine's centre. From there an
# H-tree reaches the four slice clk pins: a horizontal arm to each side with
# a repeater at its middle, a node buffer on the spine's centre line that
# drives a north and a south arm, and an end buffer two rows from each
# slice pin. The four paths are mirror images, so they carry the same
# delay. Every long net of the tree drives buffers only, so global route
# keeps it on the clock layers (M4 to M7). In top run 8 one buffer drove
# each whole 124-um arm to its pin, global route put the north-west arm on
# M2 and M3 and the east arms on M6, and u_slice_nw's registers were
# clocked 49 ps after u_slice_ne's.
set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]
set port_box [[$block findBTerm clk] getBBox]
set slice_nw [find_instance u_slice_nw]
set slice_ne [find_instance u_slice_ne]
set slice_sw [find_instance u_slice_sw]
set centre_x [expr {([[$slice_nw getBBox] xMax] + [[$slice_ne getBBox] xMin]) / 2}]
set centre_y [expr {([[$slice_sw getBBox] yMax] + [[$slice_nw getBBox] yMin]) / 2}]
set entry_y [expr {[$port_box yMin] - [to_dbu 5.0]}]

# Make a placed clock buffer that drives a new net.
proc clock_buffer {name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm Y] connect $net
  return $inst
}

# Return the centre {x y} of a slice's clk pin in dbu.
proc slice_clock_pin {inst_name} {
  set box [[[[ord::get_db_block] findInst $inst_name] findITerm clk] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the name of a macro that lies at a point, widened by a margin to
# the east and west, or an empty string.
proc macro_at {x y margin} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] - $margin && $x <= [$box xMax] + $margin && $y >= [$box yMin] && $y <= [$box yMax]} {
      return [$inst getName]
    }
  }
  return ""
}

# Fail when a tree buffer would land on a macro.
proc check_clear_of_macros {name x y} {
  set macro [macro_at $x $y 0]
  if {$macro ne ""} { error "clock: $name at ([to_um $x], [to_um $y]) lies on $macro" }
}

set slice_entry [clock_buffer slice_clock_entry $centre_x $entry_y]
set slice_root [clock_buffer slice_clock $centre_x $centre_y]
[$slice_entry findITerm A] connect $port_net

# Repeat the run from the entry down the channel to the root at most every
# 40 um. In top run 9 the entry buffer drove the whole 163-um run, which took
# 68.6 ps of wire delay at FF and about as much at SS. Wire delay does not
# scale between corners as the cells do, so the slices' side kept 0.68 of
# its SS delay at FF against 0.47 for the top's registers, and the slices,
# balanced at SS, were clocked about 80 ps late at FF. Repeaters turn most
# of that wire delay into cell delay, which scales like the other side's.
set run [expr {$entry_y - $centre_y}]
set repeaters [expr {int(ceil($run / double([to_dbu 40.0]))) - 1}]
set tree_cells [list $slice_entry $slice_root]
set feed [[$slice_entry findITerm Y] getNet]
for {set index 1} {$index <= $repeaters} {incr index} {
  set y [expr {$entry_y - $index * $run / ($repeaters + 1)}]
  check_clear_of_macros slice_clock_entry_$index $centre_x $y
  set repeater [clock_buffer slice_clock_entry_$index $centre_x $y]
  [$repeater findITerm A] connect $feed
  set feed [[$repeater findITerm Y] getNet]
  lappend tree_cells $repeater
}
[$slice_root findITerm A] connect $feed
puts [format "clock: %d repeaters on the %.1f-um run from the entry to the root" $repeaters [to_um $run]]

# Place each side's node at least 10.8 um in from the pins' column toward
# the centre, since the clear-value SRAM stands on the west pins' column at
# the centre line, and further in by whole sites until neither side's node
# nor middle repeater lies on a macro. Both sides use the same offset, so
# the tree stays mirrored. The SRAM's place follows the slice's write-data
# pins: with slice run 22's pins it reached 97.6 um, and a node at 10.8 um
# (95.7 um) lay on it.
set node_offset [to_dbu 10.8]
while 1 {
  set clear 1
  foreach north {u_slice_nw u_slice_ne} {
    set pin_x [lindex [slice_clock_pin $north] 0]
    set direction [expr {$pin_x < $centre_x ? 1 : -1}]
    set node_x [expr {$pin_x + $direction * $node_offset}]
    if {[macro_at $node_x $centre_y [to_dbu 1.0]] ne "" || [macro_at [expr {($centre_x + $node_x) / 2}] $centre_y [to_dbu 1.0]] ne ""} { set clear 0 }
  }
  if {$clear} break
  set node_offset [expr {$node_offset + [to_dbu 0.54]}]
  if {$node_offset > [to_dbu 40.0]} { error "clock: no node place clear of the macros within 40 um of the slice pins" }
}
puts [format "clock: slice branch nodes %.2f um in from the pins' column" [to_um $node_offset]]
set end_gap [to_dbu 2.16]
set slice_pins {}
foreach {side north south} {west u_slice_nw u_slice_sw east u_slice_ne u_slice_se} {
  set pin_x [lindex [slice_clock_pin $north] 0]
  set direction [expr {$pin_x < $centre_x ? 1 : -1}]
  set node_x [expr {$pin_x + $direction * $node_offset}]
  set middle_x [expr {($centre_x + $node_x) / 2}]
  check_clear_of_macros slice_clock_$side $node_x $centre_y
  check_clear_of_macros slice_clock_${side}_middle $middle_x $centre_y

  set middle [clock_buffer slice_clock_${side}_middle $middle_x $centre_y]
  set node [clock_buffer slice_clock_$side $node_x $centre_y]
  [$middle findITerm A] connect [[$slice_root findITerm Y] getNet]
  [$node findITerm A] connect [[$middle findITerm Y] getNet]
  lappend tree_cells $middle $node

  foreach inst_name [list $north $south] {
    lassign [slice_clock_pin $inst_name] x y
    set box [[$block findInst $inst_name] getBBox]
    set end_y [expr {$y > $centre_y ? [$box yMin] - $end_gap : [$box yMax] + $end_gap}]
    check_clear_of_macros ${inst_name}_clock $x $end_y
    set end [clock_buffer ${inst_name}_clock $x $end_y]
    [$end findITerm A] connect [[$node findITerm Y] getNet]
    [[$block findInst $inst_name] findITerm clk] connect [[$end findITerm Y] getNet]
    lappend tree_cells $end
    lappend slice_pins $inst_name/clk
  }
}

# Connect the tree's supplies before it is kept from repair: global_connect
# leaves dont-touch cells alone, and top run 9 signed off with the supply
# pins of nine tree buffers on no net.
global_connect
foreach inst $tree_cells {
  foreach pin {VDD VSS} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} { error "clock: [$inst getName]/$pin is on no supply net" }
  }
}

# Keep the slices' tree as built, so that no repair resizes or rebuffers one
# arm and not its mirror. The entry buffer stays free, since the balance
# puts delay cells ahead of it.
foreach inst $tree_cells {
  if {$inst ne $slice_entry} { set_dont_touch [get_cells [$inst getName]] }
  set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
}

# Reread the constraints with the tree built, so that port budgets count from
# the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/phobos_dcc/flow.sdc
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement


# Balance the slices against the registers

# The slices' registers must see the clock when the top's registers do, so
# the slice pins are clocked early by the slice registers' mean insertion,
# at both corners, here on estimated wires and again after global route.
balance_slice_clocks $slice_pins $slice_entry [list [to_um $centre_x] [to_um $entry_y]] -placement
report_slice_pin_arrivals $slice_pins slow
report_slice_pin_arrivals $slice_pins fast
report_clock_skew

# Reread the constraints on the balanced tree
source $::env(PROJECT_ROOT)/flow/phobos_dcc/flow.sdc
estimate_parasitics -placement

# Repair setup and hold

# Every response buffer entry and most scan paths of the top need a hold
# buffer at the fast corner, more than the default cap of a fifth of the
# instances allows.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

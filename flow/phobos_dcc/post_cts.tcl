# Top clock balancing and timing repair after the clock tree

source $::env(PROJECT_ROOT)/flow/common/macro_clocks.tcl
source $::env(PROJECT_ROOT)/flow/common/util.tcl

# Return the slice's internal clock insertion delay in ps: the rising max
# clock tree path of its clk pin in the slow Liberty view, which is its
# latest register. Its min path is its SRAMs, which it clocks a gate stage
# early on purpose. Without a view, the flow setting stands in.
proc slice_insertion_ps {} {
  if {![info exists ::env(SLICE_SLOW_LIB)] || $::env(SLICE_SLOW_LIB) eq ""} {
    puts "clock: no slice Liberty view, insertion delay set to $::env(SLICE_CLOCK_INSERTION_PS) ps"
    return $::env(SLICE_CLOCK_INSERTION_PS)
  }
  set channel [open $::env(SLICE_SLOW_LIB) r]
  set text [read $channel]
  close $channel
  set pin_start [string first {pin("clk")} $text]
  set path_start [string first "timing_type : max_clock_tree_path" $text $pin_start]
  if {$pin_start < 0 || $path_start < 0} {
    error "clock: $::env(SLICE_SLOW_LIB) has no max clock tree path on clk"
  }
  if {![regexp -start $path_start {cell_rise[^\{]*\{\s*values\s*\(\s*"\s*([-0-9.eE+]+)} $text -> value]} {
    error "clock: no rising max clock tree path on clk in $::env(SLICE_SLOW_LIB)"
  }
  set scale 1.0
  if {[regexp {time_unit\s*:\s*"1ns"} $text]} { set scale 1000.0 }
  set insertion [expr {$scale * $value}]
  puts [format "clock: slice insertion delay %.1f ps from %s" $insertion $::env(SLICE_SLOW_LIB)]
  return $insertion
}

# Return the clock arrival at a pin at the slow corner, midway between early
# and late as the registers' mean counts it, in the session's time unit.
proc pin_arrival {pin_name} {
  sta::worst_slack -max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $arrivals clk slow]} { error "clock: no clock arrives at $pin_name" }
  return [sta::time_sta_ui [dict get $arrivals clk slow]]
}

# Hang the SRAMs on the register tree
attach_macro_clocks $::detached_macro_clocks

# Branch the slices off at the clock port

# An entry buffer beside the port starts the slices' own branch, which runs
# down the channel to a buffer at the spine's centre. That one drives an arm
# buffer for each slice, and each arm runs from the centre to the middle of
# its slice's port edge, so the four arms are equally long. The trunk's long
# wire is buffered below.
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

set slice_entry [clock_buffer slice_clock_entry $centre_x $entry_y]
set slice_root [clock_buffer slice_clock $centre_x $centre_y]
[$slice_entry findITerm A] connect $port_net
[$slice_root findITerm A] connect [[$slice_entry findITerm Y] getNet]
set slice_pins {}
foreach entry $::detached_slice_clocks {
  lassign $entry inst_name pin_name
  set arm [clock_buffer ${inst_name}_clock $centre_x $centre_y]
  [$arm findITerm A] connect [[$slice_root findITerm Y] getNet]
  [[$block findInst $inst_name] findITerm $pin_name] connect [[$arm findITerm Y] getNet]
  lappend slice_pins $inst_name/$pin_name
}
global_connect

# Reread the constraints with the tree built, so that port budgets count from
# the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/phobos_dcc/flow.sdc
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# Balance the slices against the registers

# The slices' registers must see the clock when the top's registers do, so
# the slice pins are clocked early by the slice's insertion delay. A delay
# buffer goes onto whichever side arrives first, at the port or at the
# spine's centre, until the two are within CLOCK_BALANCE_PS at the slow
# corner.
set insertion [slice_insertion_ps]
set delay_cell $::env(CLOCK_DELAY_BUFFER)
set chain_location [list [to_um $centre_x] [to_um $entry_y]]
for {set step 0} {$step < 60} {incr step} {
  set registers [mean_clock_arrival clk slow]
  set slices 0.0
  foreach pin $slice_pins { set slices [expr {$slices + [pin_arrival $pin]}] }
  set slices [expr {$slices / [llength $slice_pins] + $insertion}]
  set gap [expr {$slices - $registers}]
  puts [format "clock: registers %.1f ps, slice registers %.1f ps, gap %.1f ps" $registers $slices $gap]
  if {abs($gap) <= $::env(CLOCK_BALANCE_PS)} break
  if {$gap > 0} {
    set loads {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $slice_entry} { lappend loads [$iterm getName] }
    }
    insert_buffer -net [$port_net getName] -load_pins $loads -buffer_cell $delay_cell \
      -location $chain_location -buffer_name clock_delay -net_name clock_delay_net
  } else {
    insert_buffer -net [[$slice_entry findITerm Y] getNet] getName] -buffer_cell $delay_cell \
      -location $chain_location -buffer_name slice_clock_delay -net_name slice_clock_delay_net
  }
  estimate_parasitics -placement
}
if {abs($gap) > $::env(CLOCK_BALANCE_PS)} { error "clock: slices and registers still $gap ps apart" }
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

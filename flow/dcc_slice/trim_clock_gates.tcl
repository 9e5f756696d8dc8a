# Trim the clock gates' branches toward the free tree's clock arrival

# The tree builder balances a gated branch against the free tree only
# coarsely: in slice run 06 the 242 registers behind the merge unit's loop
# gate were clocked 40 ps before the registers' mean at SS, and they alone
# set the low end of the 71-ps skew; on the clock tree of run 07, the means
# of the 35 gates' branches lay between 324 and 378 ps, and the free
# registers at 378. This step puts delay cells ahead of each clock gate whose
# registers arrive early, until their mean comes within the tolerance of the
# free registers' mean, which is measured once before any change. It only
# adds delay, so a late branch stays as it is.

# Register clock pins below a clock net, through buffers and inverters.
proc trim_register_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
      if {$cell eq "NULL"} continue
      if {[$cell is_buffer] || [$cell is_inverter]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      } elseif {[string match "ICG*" [$cell name]]} {
        continue
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        # Every register and latch of the kit has its clock pin named CLK.
        lappend pins [$iterm getName]
      }
    }
  }
  return $pins
}

# Mean clock arrival at the slow corner over a list of pin names.
proc trim_mean_arrival {clock pins} {
  set sum 0.0
  set count 0
  foreach name $pins {
    set vertex [lindex [[get_pins $name] vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $arrivals $clock slow]} continue
    set sum [expr {$sum + [sta::time_sta_ui [dict get $arrivals $clock slow]]}]
    incr count
  }
  if {$count == 0} { return "" }
  return [expr {$sum / $count}]
}

# Register clock pins that a clock net drives directly.
proc trim_direct_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && ![string match "ICG*" [[[$iterm getInst] getMaster] getName]]} {
      lappend pins [$iterm getName]
    }
  }
  return $pins
}

# The trim points of a clock: each clock gate, with every register below
# it, and each cell of the tree that drives registers directly, with those
# registers. A point is its instance, the input pin that a delay cell goes
# ahead of, and the kind of its sink list.
proc trim_points {} {
  set block [ord::get_db_block]
  set points {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "ICG*" $master]} {
      lappend points [list $inst CLK GCLK gate]
      continue
    }
    set cell [sta::find_liberty_cell $master]
    if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} continue
    set out [$inst findITerm Y]
    if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} continue
    if {[llength [trim_direct_pins [$out getNet]]]} { lappend points [list $inst A Y leaf] }
  }
  return $points
}

# Put delay cells ahead of the early points of one kind, a round at a time,
# until the mean of each point's registers comes within the tolerance of the
# target.
proc trim_round_robin {clock kind target tolerance_ps delay_cell rounds} {
  set inserted 0
  for {set round 0} {$round < $rounds} {incr round} {
    sta::worst_slack -max
    set early {}
    foreach point [trim_points] {
      lassign $point inst in_pin out_pin point_kind
      if {$point_kind ne $kind} continue
      set net [[$inst findITerm $out_pin] getNet]
      if {$net eq "NULL"} continue
      if {$kind eq "gate"} { set pins [trim_register_pins $net] } else { set pins [trim_direct_pins $net] }
      if {![llength $pins]} continue
      set mean [trim_mean_arrival $clock $pins]
      if {$mean eq ""} continue
      if {$mean < $target - $tolerance_ps} { lappend early [list $inst $in_pin $mean [llength $pins]] }
    }
    puts [format "clock: %s trim round %d, %d early" $kind $round [llength $early]]
    if {![llength $early]} break
    foreach entry $early {
      lassign $entry inst in_pin mean count
      set iterm [$inst findITerm $in_pin]
      set location [list [to_um [lindex [$inst getLocation] 0]] [to_um [lindex [$inst getLocation] 1]]]
      puts [format "clock: %s, %d registers at %.1f ps, one %s ahead" [$inst getName] $count $mean $delay_cell]
      insert_buffer -load_pins [list [$iterm getName]] -buffer_cell $delay_cell -location $location \
        -buffer_name clock_trim -net_name clock_trim
      incr inserted
    }
    estimate_parasitics -placement
  }
  return $inserted
}

# Trim a clock: the gates first, then the leaves of the tree, toward the
# free registers' mean.
proc trim_clock_gates {clock tolerance_ps delay_cell {rounds 8}} {
  set block [ord::get_db_block]
  sta::worst_slack -max
  set root [[$block findBTerm $clock] getNet]
  set target [trim_mean_arrival $clock [trim_register_pins $root]]
  if {$target eq ""} { error "clock: no register of $clock is clocked without a gate" }
  puts [format "clock: free registers of %s at %.1f ps, tolerance %.1f ps" $clock $target $tolerance_ps]
  set gates [trim_round_robin $clock gate $target $tolerance_ps $delay_cell $rounds]
  set leaves [trim_round_robin $clock leaf $target $tolerance_ps $delay_cell $rounds]
  puts "clock: trim added $gates delay cells ahead of gates and $leaves ahead of leaves"
  return [expr {$gates + $leaves}]
}

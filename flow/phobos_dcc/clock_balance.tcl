# Top clock balance against the slices

# Return the slice registers' mean clock insertion in ps at the slow corner.
# The slice flow writes it beside its slow Liberty view, since the view gives
# only the earliest path (its SRAMs, a gate stage early) and the latest
# register. Without a view, the flow setting stands in.
proc slice_insertion_ps {} {
  if {![info exists ::env(SLICE_SLOW_LIB)] || $::env(SLICE_SLOW_LIB) eq ""} {
    puts "clock: no slice Liberty view, insertion delay set to $::env(SLICE_CLOCK_INSERTION_PS) ps"
    return $::env(SLICE_CLOCK_INSERTION_PS)
  }
  set file [regsub {_ss\.lib$} $::env(SLICE_SLOW_LIB) _ss_insertion.txt]
  if {$file eq $::env(SLICE_SLOW_LIB)} { error "clock: $::env(SLICE_SLOW_LIB) is not a slow slice view" }
  set channel [open $file r]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  foreach line $lines {
    if {[llength $line] != 2 || ![string is double [lindex $line 1]]} {
      error "clock: unparsed line '$line' in $file"
    }
    if {[lindex $line 0] eq "clk"} {
      puts [format "clock: slice registers' mean insertion %.1f ps from %s" [lindex $line 1] $file]
      return [lindex $line 1]
    }
  }
  error "clock: no clk insertion in $file"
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

# Bring the slices' registers within CLOCK_BALANCE_PS of the top's registers
# at the slow corner. A delay buffer goes onto whichever side arrives first,
# at the port, ahead of the registers' tree or of the slices' entry buffer,
# so that it drives a short net. Parasitics are estimated with the given
# option after each step. Return the number of buffers added.
proc balance_slice_clocks {slice_pins slice_entry location parasitics} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm clk] getNet]
  set insertion [slice_insertion_ps]
  set delay_cell $::env(CLOCK_DELAY_BUFFER)
  set added 0
  for {set step 0} {$step < 60} {incr step} {
    set registers [mean_clock_arrival clk slow]
    set slices 0.0
    foreach pin $slice_pins { set slices [expr {$slices + [pin_arrival $pin]}] }
    set slices [expr {$slices / [llength $slice_pins] + $insertion}]
    set gap [expr {$slices - $registers}]
    puts [format "clock: registers %.1f ps, slice registers %.1f ps, gap %.1f ps" $registers $slices $gap]
    if {abs($gap) <= $::env(CLOCK_BALANCE_PS)} break
    set slice_head {}
    set register_heads {}
    foreach iterm [$port_net getITerms] {
      if {![$iterm isInputSignal]} continue
      set name [[$iterm getInst] getName]
      if {$name eq [$slice_entry getName] || [string match slice_clock_delay* $name]} {
        lappend slice_head [$iterm getName]
      } else {
        lappend register_heads [$iterm getName]
      }
    }
    if {[llength $slice_head] != 1} { error "clock: the port drives [llength $slice_head] slice branches" }
    if {$gap > 0} {
      insert_buffer -net [$port_net getName] -load_pins $register_heads -buffer_cell $delay_cell \
        -location $location -buffer_name clock_delay -net_name clock_delay_net
    } else {
      insert_buffer -net [$port_net getName] -load_pins $slice_head -buffer_cell $delay_cell \
        -location $location -buffer_name slice_clock_delay -net_name slice_clock_delay_net
    }
    incr added
    estimate_parasitics $parasitics
  }
  if {abs($gap) > $::env(CLOCK_BALANCE_PS)} { error "clock: slices and registers still $gap ps apart" }
  return $added
}

# Print the clock arrival at each slice pin at the slow corner and their
# spread, which the matched tree keeps within 10 ps.
proc report_slice_pin_arrivals {slice_pins} {
  set arrivals {}
  foreach pin $slice_pins {
    set arrival [pin_arrival $pin]
    lappend arrivals $arrival
    puts [format "clock: %s arrives at %.1f ps" $pin $arrival]
  }
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  puts [format "clock: slice pins spread %.1f ps" $spread]
  return $spread
}

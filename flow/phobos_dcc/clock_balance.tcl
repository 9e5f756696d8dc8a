# Top clock balance against the slices

# Return the slice registers' mean clock insertion in ps at a corner (slow
# or fast). The slice flow writes it beside each Liberty view, since the view
# gives only the earliest path (its SRAMs, a gate stage early) and the latest
# register. Without a view, the flow setting stands in at both corners.
proc slice_insertion_ps {corner} {
  set lib_var [dict get {slow SLICE_SLOW_LIB fast SLICE_FAST_LIB} $corner]
  set suffix [dict get {slow _ss fast _ff} $corner]
  if {![info exists ::env($lib_var)] || $::env($lib_var) eq ""} {
    puts "clock: no slice Liberty view at $corner, insertion delay set to $::env(SLICE_CLOCK_INSERTION_PS) ps"
    return $::env(SLICE_CLOCK_INSERTION_PS)
  }
  set file [regsub "${suffix}\\.lib\$" $::env($lib_var) ${suffix}_insertion.txt]
  if {$file eq $::env($lib_var)} { error "clock: $::env($lib_var) is not the slice's $corner view" }
  set channel [open $file r]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  foreach line $lines {
    if {[llength $line] != 2 || ![string is double [lindex $line 1]]} {
      error "clock: unparsed line '$line' in $file"
    }
    if {[lindex $line 0] eq "clk"} {
      puts [format "clock: slice registers' mean insertion %.1f ps at %s from %s" [lindex $line 1] $corner $file]
      return [lindex $line 1]
    }
  }
  error "clock: no clk insertion in $file"
}

# Return the clock arrival at a pin at a corner, midway between early and
# late as the registers' mean counts it, in the session's time unit.
proc pin_arrival {pin_name {corner slow}} {
  sta::worst_slack -max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $arrivals clk $corner]} { error "clock: no clock arrives at $pin_name at $corner" }
  return [sta::time_sta_ui [dict get $arrivals clk $corner]]
}

# Return the slices' registers' mean arrival less the top registers' mean
# arrival at a corner, in ps.
proc slice_clock_gap {slice_pins insertion corner} {
  set registers [mean_clock_arrival clk $corner]
  set slices 0.0
  foreach pin $slice_pins { set slices [expr {$slices + [pin_arrival $pin $corner]}] }
  set slices [expr {$slices / [llength $slice_pins] + $insertion}]
  set gap [expr {$slices - $registers}]
  puts [format "clock: at %s registers %.1f ps, slice registers %.1f ps, gap %.1f ps" $corner $registers $slices $gap]
  return $gap
}

# Bring the slices' registers towards the top's registers at both corners.
# A delay buffer goes onto whichever side arrives first, at the port, ahead
# of the registers' tree or of the slices' entry buffer, so that it drives a
# short net. The two sides scale differently from SS to FF (top run 9: the
# slice side to 0.68 of its SS delay, the top's registers and delay cells to
# 0.43 to 0.47), so one corner's balance leaves the other apart. A step is
# taken only while both corners are apart in the same direction, which
# leaves the smaller gap within one step of zero and the other at the gap
# that the two sides' scaling sets; both are printed. Parasitics are
# estimated with the given option after each step. Return the number of
# buffers added.
proc balance_slice_clocks {slice_pins slice_entry location parasitics} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm clk] getNet]
  set insertion_slow [slice_insertion_ps slow]
  set insertion_fast [slice_insertion_ps fast]
  set delay_cell $::env(CLOCK_DELAY_BUFFER)
  set limit $::env(CLOCK_BALANCE_PS)
  set added 0
  for {set step 0} {$step < 60} {incr step} {
    set gap_slow [slice_clock_gap $slice_pins $insertion_slow slow]
    set gap_fast [slice_clock_gap $slice_pins $insertion_fast fast]
    if {$gap_slow > $limit && $gap_fast > $limit} {
      set side registers
    } elseif {$gap_slow < -$limit && $gap_fast < -$limit} {
      set side slices
    } else {
      break
    }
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
    if {$side eq "registers"} {
      insert_buffer -net [$port_net getName] -load_pins $register_heads -buffer_cell $delay_cell \
        -location $location -buffer_name clock_delay -net_name clock_delay_net
    } else {
      insert_buffer -net [$port_net getName] -load_pins $slice_head -buffer_cell $delay_cell \
        -location $location -buffer_name slice_clock_delay -net_name slice_clock_delay_net
    }
    incr added
    estimate_parasitics $parasitics
  }
  if {$step == 60} { error "clock: no balance after 60 delay buffers" }
  puts [format "clock: balanced with %d delay buffers, gap %.1f ps at slow and %.1f ps at fast" $added $gap_slow $gap_fast]
  return $added
}

# Print the clock arrival at each slice pin at a corner and their spread,
# which the matched tree keeps within 10 ps.
proc report_slice_pin_arrivals {slice_pins {corner slow}} {
  set arrivals {}
  foreach pin $slice_pins {
    set arrival [pin_arrival $pin $corner]
    lappend arrivals $arrival
    puts [format "clock: %s arrives at %.1f ps at %s" $pin $arrival $corner]
  }
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  puts [format "clock: slice pins spread %.1f ps at %s" $spread $corner]
  return $spread
}

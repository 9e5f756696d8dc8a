# Hold buffers in front of single pins

# The resizer's hold repair stops (RSZ-0064) where it can't reach its margin
# without breaking setup. In slice run 17 it so left the RB command input
# registers 14.6 ps short of its 10-ps margin after global route, although
# those paths had 47 ps of setup slack at SS against one buffer's 30 ps, and
# sign-off read -10.5 ps at FF. These buffers go in one at a time, each in
# front of the pin that misses hold.

# Put one buffer of the given cell in front of each pin under the hold
# margin whose setup slack stays over the setup margin after the cell's delay
# at the slow corner, in up to three passes. Placement and routing are left
# to the caller. Return the number of buffers added.
proc eco_hold_insert {margin setup_margin max_buffers cell cell_delay} {
  set count 0
  set skipped {}
  for {set pass 1} {$pass <= 3} {incr pass} {
    set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin]
    set pins {}
    foreach end $ends {
      set pin [$end pin]
      set name [get_full_name $pin]
      if {[dict exists $pins $name] || [dict exists $skipped $name]} continue
      dict set pins $name [list $pin [sta::time_sta_ui [$end slack]]]
    }
    if {![dict size $pins]} {
      puts "eco: hold pass $pass found no pin under $margin ps"
      break
    }
    set added_now 0
    dict for {name entry} $pins {
      lassign $entry pin hold
      set setup [get_property $pin slack_max]
      if {$setup - $cell_delay < $setup_margin} {
        puts [format "eco: %s left at hold %.1f ps, setup %.1f ps" $name $hold $setup]
        dict set skipped $name 1
        continue
      }
      if {$count >= $max_buffers} { error "eco: more than $max_buffers hold buffers needed" }
      set net [get_nets -of_objects $pin]
      set box [[sta::sta_to_db_pin $pin] getBBox]
      insert_buffer -net [get_full_name $net] -load_pins [list $name] -buffer_cell $cell \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name eco_hold -net_name eco_hold_net
      incr count
      incr added_now
    }
    puts "eco: hold pass $pass added $added_now buffers"
    if {!$added_now} break
  }
  return $count
}

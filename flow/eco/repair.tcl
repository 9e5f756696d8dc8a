# Threshold voltage swaps on a routed database

proc eco_report {label} {
  puts [format "eco: %s, setup %.1f ps (TNS %.1f ps), hold %.1f ps, %d slew violations" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
    [sta::max_slew_violation_count]]
}

# Return the SLVT variant of an LVT or RVT cell, or an empty string.
proc eco_slvt_twin {master_name} {
  if {![regexp {^(.+_ASAP7_75t_)(R|L)$} $master_name -> base vt]} { return "" }
  if {[[ord::get_db] findMaster ${base}SL] eq "NULL"} { return "" }
  return ${base}SL
}

# Return 1 if two masters have the same size and the same pin shapes.
proc eco_same_footprint {name_a name_b} {
  set db [ord::get_db]
  set master_a [$db findMaster $name_a]
  set master_b [$db findMaster $name_b]
  if {[$master_a getWidth] != [$master_b getWidth] || [$master_a getHeight] != [$master_b getHeight]} { return 0 }
  if {[llength [$master_a getMTerms]] != [llength [$master_b getMTerms]]} { return 0 }
  foreach term_a [$master_a getMTerms] {
    set term_b [$master_b findMTerm [$term_a getName]]
    if {$term_b eq "NULL"} { return 0 }
    set shapes {}
    foreach term [list $term_a $term_b] {
      set boxes {}
      foreach mpin [$term getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      lappend shapes [lsort $boxes]
    }
    if {[lindex $shapes 0] ne [lindex $shapes 1]} { return 0 }
  }
  return 1
}

# Return 1 for the masters whose variant a swap keeps: delay cells, so that
# hold is not moved, and registers and clock gates, so that the scan chains
# and the tree are not.
proc eco_keeps_variant {master} {
  foreach pattern {HB* *DFF* SDF* ICG*} {
    if {[string match $pattern $master]} { return 1 }
  }
  return 0
}

# Return the database instance of a name as STA prints it. STA drops the
# escapes of a bracket in a name that is not a bus bit, such as yosys's
# register names (u_response/rsp_data[85]$_DFF_P_), which the database keeps.
proc eco_find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# Return 1 for a flip-flop master.
proc eco_is_register {master} {
  return [expr {[string match *DFF* $master] || [string match SDF* $master]}]
}

# Return the worst hold slack of the paths into an instance's inputs.
proc eco_hold_slack_into {name} {
  set worst 1e30
  foreach pin [get_pins -quiet $name/* -filter "direction == input"] {
    foreach path [find_timing_paths -path_delay min -to $pin -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# Swap one instance to SLVT if its layout stays the same; return 1 if swapped.
set ::eco_swapped [dict create]
proc eco_swap {name} {
  set inst [eco_find_inst $name]
  if {$inst eq "NULL" || [dict exists $::eco_swapped $name]} { return 0 }
  set master [[$inst getMaster] getName]
  if {[eco_keeps_variant $master]} { return 0 }
  set twin [eco_slvt_twin $master]
  if {$twin eq "" || ![eco_same_footprint $master $twin]} { return 0 }
  replace_cell $name $twin
  dict set ::eco_swapped $name $master
  return 1
}

# Return the nets with a pin over its slew limit.
proc eco_slew_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -format end -max_count 100000
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} { error "eco: slew report names $pin_name, which is not a pin" }
    set net [get_full_name [get_nets -of_objects $pin]]
    if {$net ni $nets} { lappend nets $net }
  }
  return $nets
}

proc eco_net_driver {net_name} {
  set driver [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"]
  if {[llength $driver] != 1} { error "eco: net $net_name has [llength $driver] drivers" }
  return [get_full_name [get_cells -of_objects $driver]]
}

proc eco_swap_slew_drivers {} {
  set count 0
  foreach net_name [eco_slew_nets] {
    incr count [eco_swap [eco_net_driver $net_name]]
  }
  return $count
}

# Swap the cells of every path under the margin, pass by pass.
proc eco_swap_setup_paths {margin paths passes} {
  set total 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set count 0
    foreach path [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 -slack_max $margin] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        incr count [eco_swap [get_full_name [get_cells -of_objects $pin]]]
      }
    }
    puts "eco: setup swap pass $pass swapped $count cells"
    incr total $count
    if {$count == 0} break
  }
  return $total
}

# Return the hold slack of each endpoint under the margin.
proc eco_hold_slacks {margin} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}

# Take back the swaps on hold paths under the margin whose slack the swaps
# made worse than before (before: a dict from eco_hold_slacks). Endpoints
# that were under the margin already and are no worse keep their swaps,
# since taking those back gains no hold.
proc eco_restore_hold {margin before} {
  set total 0
  while 1 {
    set count 0
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
      set endpoint [get_full_name [get_property $path endpoint]]
      if {[dict exists $before $endpoint] && [get_property $path slack] >= [dict get $before $endpoint] - 0.1} continue
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set name [get_full_name [get_cells -of_objects $pin]]
        if {![dict exists $::eco_swapped $name]} continue
        replace_cell $name [dict get $::eco_swapped $name]
        dict unset ::eco_swapped $name
        incr count
      }
    }
    incr total $count
    if {$count == 0} break
  }
  return $total
}

# Return the next slower variant of an SLVT or LVT cell, or an empty string.
proc eco_slower_twin {master_name} {
  if {![regexp {^(.+_ASAP7_75t_)(SL|L)$} $master_name -> base vt]} { return "" }
  set slower [expr {$vt eq "SL" ? "L" : "R"}]
  if {[[ord::get_db] findMaster ${base}${slower}] eq "NULL"} { return "" }
  return ${base}${slower}
}

# Return the worst setup slack of the paths through an instance's outputs.
proc eco_setup_slack_through {name} {
  set worst 1e30
  foreach pin [get_pins -quiet $name/* -filter "direction == output"] {
    foreach path [find_timing_paths -path_delay max -through $pin -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# Slow the data cells of hold paths under zero slack by one threshold
# voltage step, keeping each swap only while setup through the cell stays
# over the margin. A swap keeps the layout, so it needs no routing. Delay
# cells and clock gates are left as they are. A launching register may be
# slowed too, since a swap of one footprint keeps its scan chain and its
# place on the tree; it keeps the swap only while the hold of its own inputs
# gets no worse.
proc eco_swap_hold_paths {setup_margin passes} {
  set block [ord::get_db_block]
  set total 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set count 0
    # a later search frees the paths of this one, so keep the cell names
    set names {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set name [get_full_name [get_cells -of_objects $pin]]
        if {$name ni $names} { lappend names $name }
      }
    }
    foreach name $names {
      set inst [eco_find_inst $name]
      if {$inst eq "NULL"} {
        puts "eco: no instance named $name, left as it is"
        continue
      }
      set master [[$inst getMaster] getName]
      set register [eco_is_register $master]
      if {!$register && [eco_keeps_variant $master]} continue
      if {[string match ICG* $master]} continue
      set twin [eco_slower_twin $master]
      if {$twin eq "" || ![eco_same_footprint $master $twin]} continue
      if {$register} { set hold_into [eco_hold_slack_into $name] }
      replace_cell $name $twin
      if {[eco_setup_slack_through $name] < $setup_margin ||
          ($register && [eco_hold_slack_into $name] < min(0.0, $hold_into))} {
        replace_cell $name $master
        continue
      }
      if {![dict exists $::eco_swapped $name]} {
        dict set ::eco_swapped $name $master
      } elseif {[dict get $::eco_swapped $name] eq $twin} {
        dict unset ::eco_swapped $name
      }
      incr count
    }
    puts "eco: hold swap pass $pass slowed $count cells"
    incr total $count
    if {$count == 0} break
  }
  return $total
}

proc eco_write_swaps {file_name} {
  set out [open $file_name w]
  dict for {name master} $::eco_swapped {
    puts $out "$name $master [[[eco_find_inst $name] getMaster] getName]"
  }
  close $out
  puts "eco: [dict size $::eco_swapped] threshold voltage swaps listed in [file tail $file_name]"
}

# Apply a list written by eco_write_swaps, checking each line against the
# database.
proc eco_apply_swaps {file_name} {
  set block [ord::get_db_block]
  set in [open $file_name]
  set count 0
  foreach line [split [read $in] "\n"] {
    if {$line eq ""} continue
    lassign $line name from to
    set inst [eco_find_inst $name]
    if {$inst eq "NULL"} { error "eco: $name in [file tail $file_name] is not in the database" }
    if {[[$inst getMaster] getName] ne $from} { error "eco: $name is [[$inst getMaster] getName], not $from" }
    set faster [eco_slvt_twin $from]
    set slower [eco_slower_twin $from]
    set slowest [eco_slower_twin $slower]
    if {$to ni [list $faster $slower $slowest] || ![eco_same_footprint $from $to]} { error "eco: $from to $to is not a swap of one layout" }
    replace_cell $name $to
    incr count
  }
  close $in
  puts "eco: applied $count threshold voltage swaps from [file tail $file_name]"
}

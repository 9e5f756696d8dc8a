# Shared procedures of the Phobos-DCC flow

# Return the one instance whose name matches pattern.
proc find_instance {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one instance matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Round a length in um down to a multiple of step.
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Convert between um and database units.
proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Return the core box in um as {x1 y1 x2 y2}.
proc core_box {} {
  set box [[ord::get_db_block] getCoreArea]
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

proc die_box {} {
  set box [[ord::get_db_block] getDieArea]
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

# Height of the band next to the port edge that the top routes over on M6.
proc port_band_top {} {
  lassign [die_box] x1 y1 x2 y2
  return [expr {$y1 + ($y2 - $y1) / 3.0}]
}

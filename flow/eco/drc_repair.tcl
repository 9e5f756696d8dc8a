# Routing repair on a routed database: the nets of the detailed router's
# last violations are routed again from their global route guides.

# Return the signal nets that a detailed route report names.
proc drc_report_nets {file_name} {
  set block [ord::get_db_block]
  set in [open $file_name]
  set nets {}
  set markers 0
  foreach line [split [read $in] "\n"] {
    if {[string match "violation type:*" $line]} { incr markers }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "drc: $name in [file tail $file_name] is not a net" }
      if {[$net getSigType] in {POWER GROUND}} continue
      if {$name ni $nets} { lappend nets $name }
    }
  }
  close $in
  puts "drc: [file tail $file_name] holds $markers violations on [llength $nets] signal nets"
  return $nets
}

# Remove the detailed wires of the named nets, keeping their guides.
proc drc_destroy_wires {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr count
  }
  puts "drc: removed the wires of $count nets"
  return $count
}

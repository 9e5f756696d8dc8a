# Constraints of one mode as plain SDC

proc setting {name} {
  if {![info exists ::env($name)]} { error "views: $name is not set" }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} { error "views: $path is missing" }
  return $path
}

set mode [setting SIGNOFF_MODE]
set odb [need_file [setting VIEW_ODB]]
set spef [need_file [setting VIEW_SPEF]]
set output [setting VIEW_SDC]
set platform [setting FLOW_HOME]/platforms/asap7
puts "views: $mode constraints of $odb"

# Read both sign-off corners
# The port budgets count from the register nearest the mean clock arrival at
# every loaded corner, so with both corners loaded the written reference pin
# holds at SS and at FF.
define_corners slow fast
foreach {corner kit_corner blocks} [list slow SS [setting VIEW_LIBS_SLOW] fast FF [setting VIEW_LIBS_FAST]] {
  set libraries {}
  foreach vt {L R SL} {
    foreach name [list AO_${vt}VT_${kit_corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${kit_corner}_nldm_220122.lib.gz \
        OA_${vt}VT_${kit_corner}_nldm_211120.lib.gz SEQ_${vt}VT_${kit_corner}_nldm_220123.lib \
        SIMPLE_${vt}VT_${kit_corner}_nldm_211120.lib.gz] {
      lappend libraries $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram7_256x32 fakeram7_64x28} {
    lappend libraries $platform/lib/NLDM/$macro.lib
  }
  foreach library [concat $libraries $blocks] {
    read_liberty -corner $corner [need_file $library]
  }
}

# Load the routed design
read_db $odb
read_spef $spef

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
foreach file [setting VIEW_CONSTRAINTS] {
  puts "views: read_sdc $file"
  read_sdc [need_file $file]
}
if {[llength [all_clocks]] == 0} { error "views: no clock defined in $mode" }

# Write the SDC under a header that names the mode
set body $output.body
write_sdc -no_timestamp $body
set channel [open $body]
set text [read $channel]
close $channel
file delete $body

set design [[ord::get_db_block] getName]
set time_unit [regsub {^1} [sta::unit_scale_suffix time] {}]
set load_unit [regsub {^1} [sta::unit_scale_suffix capacitance] {}]
set channel [open $output w]
puts $channel "# $design constraints, $mode mode"
puts $channel "# Written from the final database with SIGNOFF_MODE=$mode after reading:"
foreach file [setting VIEW_CONSTRAINTS] {
  puts $channel "#   [file tail [file dirname $file]]/[file tail $file]"
}
puts $channel "# Port delays refer to the register clock pin nearest the mean clock arrival."
puts $channel ""
puts $channel "set_units -time $time_unit -capacitance $load_unit"
puts -nonewline $channel $text
close $channel
puts "views: wrote $output"

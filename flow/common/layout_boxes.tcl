# Write the boxes of a placed block for its layout picture

source $::env(PROJECT_ROOT)/flow/common/util.tcl

# Write one line per box: kind and corners in um.
proc write_boxes {file_name} {
  set block [ord::get_db_block]
  set out [open $file_name w]
  puts $out "die [die_box]"
  lassign [die_box] x1 y1 x2 y2
  puts $out "band $x1 $y1 $x2 [port_band_top]"
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set kind cell
    if {[[$inst getMaster] isBlock]} { set kind sram }
    puts $out "$kind [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      puts $out "pin [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]"
    }
  }
  close $out
}

read_db $::env(LAYOUT_ODB)
write_boxes $::env(LAYOUT_BOXES)

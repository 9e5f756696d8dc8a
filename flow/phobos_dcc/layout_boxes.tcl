# Boxes of the placed top for its layout picture

source $::env(PROJECT_ROOT)/flow/common/util.tcl

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set out [open $::env(LAYOUT_BOXES) w]

# Draw the slices as outlines with their M6 bands, which the picture's die
# style and band style give. SRAMs, cells and pins keep their own kinds.
puts $out "die [die_box]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set corners "[to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]"
  set master [$inst getMaster]
  if {[$master getName] eq "dcc_slice"} {
    puts $out "die $corners"
    set band [expr {[$box getDY] / 3}]
    if {[$inst getOrient] eq "MX"} {
      puts $out "band [to_um [$box xMin]] [to_um [expr {[$box yMax] - $band}]] [to_um [$box xMax]] [to_um [$box yMax]]"
    } else {
      puts $out "band [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [expr {[$box yMin] + $band}]]"
    }
  } elseif {[$master isBlock]} {
    puts $out "sram $corners"
  } else {
    puts $out "cell $corners"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $out "pin [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]"
  }
}
close $out

# Top hook after global placement

source $::env(PROJECT_ROOT)/flow/common/util.tcl

# Move far input port buffers next to their pins
# A ring input's buffer follows its loads to the spine, and the port then
# drives the whole wire: a trial top read 412 ps of slew at SS at such a
# buffer's input, 138 um from its pin on the north edge. Beside its pin the
# buffer drives the wire, and the repair after placement buffers it. The 77
# buffers over 100 um from their pins are the ring, test and some L2 inputs,
# whose budgets leave room for the extra stage.
set block [ord::get_db_block]
lassign [core_box] core_x1 core_y1 core_x2 core_y2
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {![string match input* [$inst getName]]} continue
  set pin [$bterm getBBox]
  set pin_x [to_um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set pin_y [to_um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  set box [$inst getBBox]
  set inst_x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set inst_y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {abs($pin_x - $inst_x) + abs($pin_y - $inst_y) <= 100.0} continue
  set x [expr {min(max($pin_x, $core_x1 + 1.0), $core_x2 - 2.0)}]
  set y [expr {min(max($pin_y, $core_y1 + 1.0), $core_y2 - 2.0)}]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  incr moved
}
puts "ports: moved $moved input buffers next to their pins"

# connect the supplies of the port buffers
global_connect

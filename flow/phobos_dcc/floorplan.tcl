# Top floorplan: slices around the spine, spine SRAMs

source $::env(PROJECT_ROOT)/flow/common/util.tcl

lassign [core_box] core_x1 core_y1 core_x2 core_y2

# Place one macro inside the core. place_macro snaps the origin up so that
# the pins of a mirrored copy are on tracks as well, so a macro that the snap
# pushes past the core edge is placed again one snap step (the 0.144-um
# common pitch of M3 and M5) further in.
proc place_on_track {inst x y orientation} {
  set core [[ord::get_db_block] getCoreArea]
  for {set attempt 0} {$attempt < 2} {incr attempt} {
    $inst setPlacementStatus NONE
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    if {[$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} break
    set x [expr {$x - 0.144}]
  }
  $inst setPlacementStatus FIRM
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] lies outside the core after snapping"
  }
  puts [format "floorplan: %-40s %-3s at (%.3f, %.3f)" [$inst getName] $orientation \
    [to_um [$box xMin]] [to_um [$box yMin]]]
}

# find the slices
set slice_nw [find_instance u_slice_nw]
set slice_sw [find_instance u_slice_sw]
set slice_ne [find_instance u_slice_ne]
set slice_se [find_instance u_slice_se]
set slice_width [to_um [[$slice_nw getMaster] getWidth]]
set slice_height [to_um [[$slice_nw getMaster] getHeight]]

set spine_bottom [expr {$core_y1 + $slice_height}]
set spine_top [expr {$core_y2 - $slice_height}]
set east_x [expr {$core_x2 - $slice_width}]

# Place the slices

# The north pair stands R0 with its port edge down on the spine, the south
# pair MX with its port edge up. The west pair sits on the west edge and the
# east pair on the east edge, with the plain channel between them.
place_on_track $slice_nw $core_x1 $spine_top R0
place_on_track $slice_sw $core_x1 $core_y1 MX
place_on_track $slice_ne $east_x $spine_top R0
place_on_track $slice_se $east_x $core_y1 MX

set channel [to_um [expr {[[$slice_ne getBBox] xMin] - [[$slice_nw getBBox] xMax]}]]
puts [format "floorplan: channel %.3f um, spine %.3f um from y %.3f" $channel \
  [to_um [expr {[[$slice_ne getBBox] yMin] - [[$slice_se getBBox] yMax]}]] $spine_bottom]
if {$channel > 10.0} { error "floorplan: channel of $channel um is wider than 10 um" }

# Place the spine SRAMs

# They block M1 to M4, so they stand where the spine's east-west
# cross-section is smallest: east of the west slices' write-data pins, where
# only the east slices' RB wires pass. They are centred in the spine's height,
# which leaves a lane above and below them for the west slices' pins, and the
# buses pass over them on M5 to M7. Every macro faces its pins east to the
# metadata logic, with a channel behind each bank for the pins of the one west
# of it. That channel is wide enough for its rows to hold a VDD and a VSS
# strap of the 5.4-um M5 pitch wherever it falls.
set bank0 [find_instance *u_meta_bank0/u_ram]
set bank1 [find_instance *u_meta_bank1/u_ram]
set clear [find_instance *u_clear_values/u_ram]
set bank_width [to_um [[$bank0 getMaster] getWidth]]
set bank_height [to_um [[$bank0 getMaster] getHeight]]
set clear_height [to_um [[$clear getMaster] getHeight]]

set write_data_end 0.0
foreach mterm [[$slice_nw getMaster] getMTerms] {
  if {![string match rb_wdata_* [$mterm getName]]} continue
  set write_data_end [expr {max($write_data_end, [to_um [[$mterm getBBox] xMax]])}]
}
set pin_channel 8.0
set pin_gap 4.0
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set sram_x [expr {$core_x1 + $write_data_end + $pin_gap}]

place_on_track $bank0 $sram_x [expr {$spine_middle - $bank_height / 2}] MY
set sram_x [expr {$sram_x + $bank_width + $pin_channel}]
place_on_track $bank1 $sram_x [expr {$spine_middle - $bank_height / 2}] MY
set sram_x [expr {$sram_x + $bank_width + $pin_channel}]

# Lay the clear-value SRAM across one M8 strap of each supply. It is only
# 6 um high, so with one M8 strap over it the other rail's current ran along
# the 0.12-um M5 straps to the next M8 strap, which gave top run 5 its worst
# IR drop. The M8 straps of the top grid alternate VDD and VSS every 5.4 um
# from the die's bottom edge, and a macro from 0.3 um below one of them
# overlaps it and the next by 1.1 um each.
set m8_step 5.4
set clear_y [expr {$m8_step * round(($spine_middle - $clear_height / 2 + 0.3) / $m8_step) - 0.3}]
place_on_track $clear $sram_x $clear_y MY

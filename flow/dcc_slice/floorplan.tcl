# Slice floorplan: SRAMs, keep-outs and the M6 band

source $::env(PROJECT_ROOT)/flow/common/util.tcl

set block [ord::get_db_block]
lassign [core_box] core_x1 core_y1 core_x2 core_y2
set core_width [expr {$core_x2 - $core_x1}]

# find the SRAMs
set encode_a [find_instance *u_encode_staging_a/u_ram]
set encode_b [find_instance *u_encode_staging_b/u_ram]
set decode [find_instance *u_decode_staging/u_ram]
set palette [find_instance *u_palette/u_ram]

set staging_width [to_um [[$encode_a getMaster] getWidth]]
set staging_height [to_um [[$encode_a getMaster] getHeight]]
set palette_width [to_um [[$palette getMaster] getWidth]]
set palette_height [to_um [[$palette getMaster] getHeight]]

# The fakeram pins lie on the west edge in M4. A macro origin on a multiple of
# 2.16 um puts them on M4 tracks and the macro on a row boundary.
set grid_y 2.16
set site_x 0.054

# Size the channels by their SRAM pins. Each signal pin turns from M4 into a
# vertical track on M3 or M5 (48.6 tracks per um together), and at most 75%
# of the tracks are used, as for the top's buses. The free width is shared in
# proportion to the pins: the packer channel takes encode A and B, facing each
# other, and the decoder channel west of decode staging takes it and the
# palette.
proc signal_pins {inst} {
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} { incr count }
  }
  return $count
}
set wires_per_um [expr {0.75 * (1 / 0.036 + 1 / 0.048)}]
set packer_need [expr {([signal_pins $encode_a] + [signal_pins $encode_b]) / $wires_per_um}]
set decoder_need [expr {([signal_pins $decode] + [signal_pins $palette]) / $wires_per_um}]
set free_width [expr {$core_width - 3 * $staging_width}]
set packer_channel [snap_down [expr {$free_width * $packer_need / ($packer_need + $decoder_need)}] $site_x]
set top_y [snap_down [expr {$core_y2 - $staging_height}] $grid_y]

# place encode A in the north-west, pins facing east
set a_x [expr {ceil($core_x1 / $site_x) * $site_x}]
place_macro -macro_name [$encode_a getName] -location [list $a_x $top_y] -orientation MY

# place encode B across the packer channel, pins facing west
set b_x [snap_down [expr {$a_x + $staging_width + $packer_channel}] $site_x]
place_macro -macro_name [$encode_b getName] -location [list $b_x $top_y] -orientation R0

# place decode staging in the north-east, pins facing west to the decoder
set decode_x [snap_down [expr {$core_x2 - $staging_width}] $site_x]
place_macro -macro_name [$decode getName] -location [list $decode_x $top_y] -orientation R0

# place the palette below decode staging, pins facing west as well
set palette_x [snap_down [expr {$core_x2 - $palette_width}] $site_x]
set palette_y [snap_down [expr {$top_y - 4.0 - $palette_height}] $grid_y]
place_macro -macro_name [$palette getName] -location [list $palette_x $palette_y] -orientation R0

foreach inst [list $encode_a $encode_b $decode $palette] {
  $inst setPlacementStatus FIRM
}

# Keep the top's M6 tracks over the port band. The band is the third of the
# slice next to the south edge.
set m6 [[ord::get_db_tech] findLayer M6]
lassign [die_box] die_x1 die_y1 die_x2 die_y2
odb::dbObstruction_create $block $m6 [to_dbu $die_x1] [to_dbu $die_y1] [to_dbu $die_x2] [to_dbu [port_band_top]]

# report the channels against their pins
set decoder_channel [expr {$decode_x - $b_x - $staging_width}]
puts [format "floorplan: packer channel %.1f um for %.1f um of pins" $packer_channel $packer_need]
puts [format "floorplan: decoder channel %.1f um for %.1f um of pins" $decoder_channel $decoder_need]
if {$packer_channel < $packer_need || $decoder_channel < $decoder_need} {
  error "floorplan: an SRAM channel is too narrow for its pins"
}
puts "floorplan: M6 band up to [format %.2f [port_band_top]] um"

# Top taps and end caps

# Drop the rows on the die's south and north edges. Their outer rail lies on
# the die edge, where pdngen can put no via to the straps (PDN-0195).
set block [ord::get_db_block]
set die [$block getDieArea]
set dropped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= [$die yMin] || [$box yMax] >= [$die yMax]} {
    odb::dbRow_destroy $row
    incr dropped
  }
}
puts "tapcell: dropped $dropped rows on the die edge"

# Rows under the slices and SRAMs are cut with the macro halo, so that the
# spine and the channel keep only rows that get a tap.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Slice grid after pdngen

source $::env(PROJECT_ROOT)/flow/common/util.tcl

# Widen the band's M5 straps

# The band under the top's M6 buses is fed through M5 alone, so each of its
# M5 straps is widened to three times the stock 0.12 um, VDD to the west and
# VSS to the east, keeping the 0.072 um gap between them.
set band_top [to_dbu [port_band_top]]
set m5 [[ord::get_db_tech] findLayer M5]
set extra [to_dbu 0.24]
set widened 0
foreach net_name {VDD VSS} {
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5} continue
      if {[$box yMin] >= $band_top} continue
      if {[$box getDY] <= [$box getDX]} continue
      set y2 [expr {min([$box yMax], $band_top)}]
      if {$net_name eq "VDD"} {
        set x1 [expr {[$box xMin] - $extra}]
        set x2 [$box xMin]
      } else {
        set x1 [$box xMax]
        set x2 [expr {[$box xMax] + $extra}]
      }
      odb::dbSBox_create $swire $m5 $x1 [$box yMin] $x2 $y2 STRIPE
      incr widened
    }
  }
}
puts "pdn: widened $widened M5 straps in the port band"

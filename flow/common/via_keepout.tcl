# Keep routing on M3 clear of the supply grid's via pads by the gaps that
# the layout rules give their short edges.
#
# The stacked vias from the M2 rails up to the M5 straps leave M3 pads 34 nm
# high, whose ends are short edges in the rules' terms (36 nm or less). The
# rules ask 25 nm between such an edge and a long one (M3.S.2) and 27 nm
# between two edges of 24 to 36 nm (M3.S.3); the technology LEF gives the
# router 18 nm. An obstruction over each pad, wider by the difference, makes
# the router keep the rules' gaps. The obstructions are not drawn in the GDS.

source $::env(PROJECT_ROOT)/flow/common/util.tcl

# Cover each supply via pad on the layer with an obstruction that reaches
# margin_x beyond its ends and margin_y beyond its sides (um).
proc keep_out_via_pads {layer_name margin_x margin_y} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set mx [to_dbu $margin_x]
  set my [to_dbu $margin_y]
  set done [dict create]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        lassign [$box getViaXY] x y
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] ne $layer} continue
          set key [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
            [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
          if {[dict exists $done $key]} continue
          dict set done $key 1
          lassign $key x1 y1 x2 y2
          odb::dbObstruction_create $block $layer [expr {$x1 - $mx}] [expr {$y1 - $my}] \
            [expr {$x2 + $mx}] [expr {$y2 + $my}]
        }
      }
    }
  }
  set count [dict size $done]
  if {!$count} { error "keepout: no supply via pad on $layer_name" }
  puts [format "keepout: %d supply via pads on %s kept %.3f um (ends) and %.3f um (sides) clear" \
    $count $layer_name $margin_x $margin_y]
}

# M3 runs north-south, so a pad's ends are its west and east edges.
keep_out_via_pads M3 0.009 0.007

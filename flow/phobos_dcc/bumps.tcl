# Supply bumps on the M9 mesh

source $::env(PROJECT_ROOT)/flow/common/util.tcl

# Return the x centres in um of one net's M9 straps, in order.
proc mesh_columns {net_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M9]
  set columns {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      lappend columns [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  set columns [lsort -unique -real $columns]
  if {![llength $columns]} { error "bumps: $net_name has no M9 straps" }
  return $columns
}

# Return the bump centres {x y} of one rail. VDD bumps stand on a square
# array of SUPPLY_BUMP_PITCH, and VSS bumps at the centre of each square of
# it, so every bump of one rail has the other rail's bumps at half a pitch
# diagonally. The pitch is an odd number of M9 strap pitches, so both rails
# land on a strap of their own. The array is centred on the die, and a bump
# whose pad would cross the die edge is left out.
proc bump_centres {net_name} {
  set pitch $::env(SUPPLY_BUMP_PITCH)
  set pad $::env(SUPPLY_BUMP_PAD)
  lassign [die_box] die_x1 die_y1 die_x2 die_y2
  set columns [mesh_columns VDD]
  set centre_x [expr {($die_x1 + $die_x2) / 2}]
  set first_x [lindex $columns 0]
  foreach x $columns {
    if {abs($x - $centre_x) < abs($first_x - $centre_x)} { set first_x $x }
  }
  set first_y [expr {($die_y1 + $die_y2) / 2}]
  set shift [expr {$net_name eq "VDD" ? 0.0 : $pitch / 2.0}]
  set own_columns [mesh_columns $net_name]

  set centres {}
  for {set i -10} {$i <= 10} {incr i} {
    set x [expr {$first_x + $shift + $i * $pitch}]
    if {$x - $pad / 2 < $die_x1 || $x + $pad / 2 > $die_x2} continue
    set on_strap 0
    foreach column $own_columns {
      if {abs($column - $x) < 0.01} { set on_strap 1 }
    }
    if {!$on_strap} { error [format "bumps: %s bump at x %.3f misses its M9 straps" $net_name $x] }
    for {set j -10} {$j <= 10} {incr j} {
      set y [expr {$first_y + $shift + $j * $pitch}]
      if {$y - $pad / 2 < $die_y1 || $y + $pad / 2 > $die_y2} continue
      lappend centres [list $x $y]
    }
  }
  return $centres
}

# Write a voltage source file for the IR analysis, one pad a line.
proc write_bump_sources {net_name voltage file_name} {
  set channel [open $file_name w]
  foreach centre [bump_centres $net_name] {
    lassign $centre x y
    puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $y $::env(SUPPLY_BUMP_PAD) $voltage]
  }
  close $channel
}

# Return the feed points of one rail for sign-off, five along each strap of
# the rail under each pad. The pad's V9 array lands on every one of them, so
# feeding only the strap under the pad's centre would overstate the drop.
proc bump_feed_points {net_name} {
  set pad $::env(SUPPLY_BUMP_PAD)
  set step [expr {$pad / 5.0}]
  set columns [mesh_columns $net_name]
  set points {}
  foreach centre [bump_centres $net_name] {
    lassign $centre x y
    foreach column $columns {
      if {abs($column - $x) >= $pad / 2} continue
      foreach offset {-2 -1 0 1 2} {
        lappend points [format {["M9", %.3f, %.3f]} $column [expr {$y + $offset * $step}]]
      }
    }
  }
  return $points
}

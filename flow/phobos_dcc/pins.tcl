# Top pins: render backends west, L2 east, ring, clocks and test north

source $::env(PROJECT_ROOT)/flow/common/util.tcl

set block [ord::get_db_block]
lassign [die_box] die_x1 die_y1 die_x2 die_y2

# Return the names of the ports that match any of the patterns, in the
# order of the patterns.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# Split the ports of one backend into the write channel of lanes 0 to 5,
# the write-data bits 31:24 of each sample, which are never read and need a
# pin place only, and the rest (command and read channels, write lanes 6
# and 7).
proc rb_ports {index kind} {
  set groups [dict create write {} unread {} other {}]
  foreach name [port_names [list rb${index}_cmd_* rb${index}_wdata_* rb${index}_rdata_*]] {
    if {![string match *wdata* $name]} {
      dict lappend groups other $name
    } elseif {![regexp {_data\[([0-9]+)\]$} $name -> bit]} {
      dict lappend groups write $name
    } elseif {$bit % 32 >= 24} {
      dict lappend groups unread $name
    } elseif {$bit / 32 < 6} {
      dict lappend groups write $name
    } else {
      dict lappend groups other $name
    }
  }
  return [dict get $groups $kind]
}

# Return the supply shapes of a layer as boxes {x1 y1 x2 y2}: wires, and the
# pads of the vias on that layer.
proc supply_boxes {layer} {
  set block [ord::get_db_block]
  set boxes {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          if {[$box getTechLayer] eq $layer} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        lassign [$box getViaXY] x y
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] ne $layer} continue
          lappend boxes [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
            [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
        }
      }
    }
  }
  return $boxes
}

# Return the track coordinates of a layer between from and to along one
# edge, leaving out tracks under the supply shapes of that layer that come
# within the pin depth and 0.1 um of the edge, with two tracks of clearance
# to each side. The 0.1 um keeps a pin's inner end more than the 40-nm
# end-to-end gap of M4 to M7 from a strap that ends short of the edge, since
# pdngen ends a strap at its last via; both keep the 72 nm that the
# technology LEF asks between a wide shape and a wire.
proc free_tracks {layer_name edge from to} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set pitch [$layer getPitch]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set coordinates [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set die [$block getDieArea]
  set depth [to_dbu [expr {0.48 + 0.1}]]

  set straps {}
  foreach box [supply_boxes $layer] {
    lassign $box x1 y1 x2 y2
    switch -- $edge {
      west  { set reaches [expr {$x1 <= [$die xMin] + $depth}] }
      east  { set reaches [expr {$x2 >= [$die xMax] - $depth}] }
      north { set reaches [expr {$y2 >= [$die yMax] - $depth}] }
    }
    if {!$reaches} continue
    if {$horizontal} {
      lappend straps [list [expr {$y1 - 2 * $pitch}] [expr {$y2 + 2 * $pitch}]]
    } else {
      lappend straps [list [expr {$x1 - 2 * $pitch}] [expr {$x2 + 2 * $pitch}]]
    }
  }

  set tracks {}
  foreach coordinate $coordinates {
    if {$coordinate < [to_dbu $from] || $coordinate > [to_dbu $to]} continue
    set covered 0
    foreach strap $straps {
      if {$coordinate >= [lindex $strap 0] && $coordinate <= [lindex $strap 1]} { set covered 1; break }
    }
    if {!$covered} { lappend tracks [list $coordinate $layer_name] }
  }
  return $tracks
}

# Spread pins evenly over the free tracks of the given layers between from
# and to along one edge, in the order given.
proc place_pin_group {names edge layers from to} {
  set tracks {}
  foreach layer $layers {
    lappend tracks {*}[free_tracks $layer $edge $from $to]
  }
  set tracks [lsort -integer -index 0 $tracks]
  set count [llength $names]
  if {$count > [llength $tracks]} {
    error "pins: $count pins for [llength $tracks] tracks on $edge $from-$to"
  }
  lassign [die_box] x1 y1 x2 y2
  for {set index 0} {$index < $count} {incr index} {
    set slot [expr {int(($index + 0.5) * [llength $tracks] / $count)}]
    lassign [lindex $tracks $slot] coordinate layer
    set width [to_um [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set position [to_um $coordinate]
    switch -- $edge {
      west  { set location [list $x1 $position]; set size [list 0.48 $width] }
      east  { set location [list $x2 $position]; set size [list 0.48 $width] }
      north { set location [list $position $y2]; set size [list $width 0.48] }
    }
    place_pin -pin_name [lindex $names $index] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
  }
  puts [format "pins: %4d on %-5s %-8s %.2f-%.2f um, %.0f%% of %d tracks" $count $edge \
    [join $layers /] $from $to [expr {100.0 * $count / [llength $tracks]}] [llength $tracks]]
}

# find the spine and the slices' M6 bands
set slice_nw [find_instance u_slice_nw]
set slice_sw [find_instance u_slice_sw]
set slice_height [to_um [[$slice_nw getMaster] getHeight]]
set band [expr {$slice_height / 3.0}]
set spine_bottom [to_um [[$slice_sw getBBox] yMax]]
set spine_top [to_um [[$slice_nw getBBox] yMin]]
set margin 1.0

# Render backends

# Merge two lists of pin names so that the names of each are spread evenly
# over the result.
proc interleave {first second} {
  set merged {}
  set taken 0
  foreach name $first {
    incr taken
    lappend merged $name
    set due [expr {int(double($taken) * [llength $second] / [llength $first])}]
    while {[llength $merged] - $taken < $due} {
      lappend merged [lindex $second [expr {[llength $merged] - $taken}]]
    }
  }
  return [concat $merged [lrange $second [expr {[llength $merged] - $taken}] end]]
}

# The global router gives the M6 of a port band about half its tracks, so a
# band takes only six lanes of the write channel of its own slice's RB,
# spread over the band between the unread write-data pins. The rest of RB0
# and RB1 enters the spine's west end beside their slices, with RB2 and RB3
# between them.
place_pin_group [interleave [rb_ports 0 write] [concat [rb_ports 0 unread] [rb_ports 2 unread]]] west M6 \
  [expr {$spine_top + $margin}] [expr {$spine_top + $band - $margin}]
place_pin_group [interleave [rb_ports 1 write] [concat [rb_ports 1 unread] [rb_ports 3 unread]]] west M6 \
  [expr {$spine_bottom - $band + $margin}] [expr {$spine_bottom - $margin}]

set spine_pins [concat [rb_ports 1 other] [rb_ports 3 write] [rb_ports 3 other] \
  [rb_ports 2 other] [rb_ports 2 write] [rb_ports 0 other]]
place_pin_group $spine_pins west {M4 M6} [expr {$spine_bottom + $margin}] [expr {$spine_top - $margin}]

# L2 link

# The request port lies over the north half of the spine's east end, the
# response port below it.
set l2_pins [port_names {l2_rsp_credit l2_rsp_data* l2_rsp_valid l2_req_credit l2_req_link_up \
  l2_req_data* l2_req_beats* l2_req_addr* l2_req_write l2_req_valid}]
place_pin_group $l2_pins east {M4 M6} [expr {$spine_bottom + $margin}] [expr {$spine_top - $margin}]

# Ring, clocks, resets and test

# They enter down the centre channel, because the global router takes M7
# over a slice outside its port band as blocked. The core clock is in the
# middle. Ring and scan enter west of it and leave east of it, in the order
# in which they pass the slices.
set slice_ne [find_instance u_slice_ne]
set channel_x1 [to_um [[$slice_nw getBBox] xMax]]
set channel_x2 [to_um [[$slice_ne getBBox] xMin]]
set centre [expr {($channel_x1 + $channel_x2) / 2}]
set edge_gap 0.3
place_pin_group clk north M7 [expr {$centre - 0.2}] [expr {$centre + 0.2}]

set entry_pins [port_names {ring_in_data* ring_in_valid ring_clk ring_rst_n scan_in* scan_mode scan_en rst_n}]
set exit_pins [port_names {scan_out* ring_out_valid ring_out_data*}]
place_pin_group $entry_pins north {M3 M5 M7} [expr {$channel_x1 + $edge_gap}] [expr {$centre - 0.3}]
place_pin_group $exit_pins north {M3 M5 M7} [expr {$centre + 0.3}] [expr {$channel_x2 - $edge_gap}]

# check that every pin has a place
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "pins: [$bterm getName] has no place"
    incr unplaced
  }
}
if {$unplaced} { error "pins: $unplaced ports have no place" }

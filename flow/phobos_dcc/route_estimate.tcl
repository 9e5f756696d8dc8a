# Top global route on the placed design, for the spine's overflow

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
source $::env(PROJECT_ROOT)/flow/common/util.tcl

# Route with the flow's layers and adjustment. The overflow rounds are cut
# from 50 to ten, which still take about half an hour on the first
# placement, since the figure is an estimate.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
set congestion_file $::env(REPORTS_DIR)/3_route_estimate_congestion.rpt
global_route -allow_congestion -congestion_iterations 10 -verbose -congestion_report_file $congestion_file

# count overflowing global cells in the spine, in the channel and elsewhere
set slice_nw [find_instance u_slice_nw]
set slice_sw [find_instance u_slice_sw]
set slice_ne [find_instance u_slice_ne]
set spine_bottom [to_um [[$slice_sw getBBox] yMax]]
set spine_top [to_um [[$slice_nw getBBox] yMin]]
set channel_x1 [to_um [[$slice_nw getBBox] xMax]]
set channel_x2 [to_um [[$slice_ne getBBox] xMin]]

set counts [dict create spine 0 channel 0 slices 0]
set channel [open $congestion_file r]
foreach line [split [read $channel] "\n"] {
  if {![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x1 y1 x2 y2]} continue
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  if {$y >= $spine_bottom && $y <= $spine_top} {
    dict incr counts spine
  } elseif {$x >= $channel_x1 && $x <= $channel_x2} {
    dict incr counts channel
  } else {
    dict incr counts slices
  }
}
close $channel

set report [open $::env(REPORTS_DIR)/route_estimate.txt w]
foreach place {spine channel slices} {
  set text [format "congested gcells in the %-8s %d" $place [dict get $counts $place]]
  puts $text
  puts $report $text
}
close $report

# Slice synthesis figures and outline

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

# count cells, area and threshold voltages
set cells 0
set flops 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} { incr slvt }
  if {[regexp {^(DFF|SDF)} [$master getName]]} { incr flops }
}

# derive the outline at 54% with a height of 0.78 times the width
set utilization [expr {$::env(SLICE_START_UTILIZATION) / 100.0}]
set ratio $::env(SLICE_ASPECT_RATIO)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {sqrt($core_area / $ratio)}]
set height [expr {$width * $ratio}]

set report [open $::env(REPORTS_DIR)/synth_figures.txt w]
foreach channel [list stdout $report] {
  puts $channel [format "cells            %d" $cells]
  puts $channel [format "flops            %d" $flops]
  puts $channel [format "slvt_share_pct   %.1f" [expr {100.0 * $slvt / max(1, $cells)}]]
  puts $channel [format "cell_area_um2    %.0f" $cell_area]
  puts $channel [format "macro_area_um2   %.0f" $macro_area]
  puts $channel [format "core_area_um2    %.0f   (%.0f + %.0f) / %.2f" $core_area $cell_area $macro_area $utilization]
  puts $channel [format "core_outline_um  %.1f x %.1f   aspect %.2f" $width $height [expr {$width / $height}]]
}
close $report

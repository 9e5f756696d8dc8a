# Top synthesis figures

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

# count the top's own cells, leaving out SRAMs and slices
set cells 0
set flops 0
set slvt 0
set cell_area 0.0
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros "[$inst getName] ([$master getName])"
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / 1e6}]
  if {[string match *_SL [$master getName]]} { incr slvt }
  if {[regexp {^(DFF|SDF)} [$master getName]]} { incr flops }
}

set report [open $::env(REPORTS_DIR)/synth_figures.txt w]
foreach channel [list stdout $report] {
  puts $channel [format "cells            %d" $cells]
  puts $channel [format "flops            %d" $flops]
  puts $channel [format "slvt_share_pct   %.1f" [expr {100.0 * $slvt / max(1, $cells)}]]
  puts $channel [format "cell_area_um2    %.0f" $cell_area]
  foreach macro [lsort $macros] {
    puts $channel "macro            $macro"
  }
}
close $report

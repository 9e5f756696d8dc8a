# Cell count, SLVT share and utilization of one level

# Usage: openroad -exit -no_init scripts/level_figures.tcl
# with LEVEL_ODB (a database of either level) and LEVEL_REPORT (the text
# report to write).

set slvt_limit 32.0

foreach name {LEVEL_ODB LEVEL_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "figures: FAIL $name is not set"
    exit 1
  }
}
if {![file readable $::env(LEVEL_ODB)]} {
  puts "figures: FAIL $::env(LEVEL_ODB) is not readable"
  exit 1
}

puts "figures: read_db $::env(LEVEL_ODB)"
read_db $::env(LEVEL_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the instances by kind

set count [dict create cells 0 slvt 0 tap 0 fill 0 decap 0 macro 0]
set area [dict create cells 0.0 tap 0.0 fill 0.0 decap 0.0 macro 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set kind macro
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set kind tap
  } elseif {$type eq "CORE_SPACER" && [string match DECAP* $name]} {
    set kind decap
  } elseif {$type eq "CORE_SPACER"} {
    set kind fill
  } else {
    set kind cells
    if {[string match *_SL $name]} { dict incr count slvt }
  }
  dict incr count $kind
  dict set area $kind [expr {[dict get $area $kind] + $size}]
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set free_area [expr {$core_area - [dict get $area macro]}]
set cells [dict get $count cells]
if {$cells == 0 || $free_area <= 0} {
  puts "figures: FAIL [$block getName] has $cells standard cells and [format %.1f $free_area] um2 of core outside macros"
  exit 1
}

# Utilization counts taps with the logic, and fill and decap only in the
# second figure.
set placed [expr {[dict get $area cells] + [dict get $area tap]}]
set filled [expr {$placed + [dict get $area fill] + [dict get $area decap]}]
set slvt_share [expr {100.0 * [dict get $count slvt] / $cells}]


# Count hold buffers by the paths they serve

# Repair names each hold buffer hold<N>. A buffer serves a scan shift path
# when a scan input (SI) lies among the endpoints behind it through buffers,
# a port path when buffers lead back to an input port or on to an output
# port, and a functional path inside the level otherwise.
proc output_net {inst} {
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getNet] } }
  return NULL
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} { return [$iterm getNet] }
  }
  return NULL
}
proc is_buffer {inst} { return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] }

set hold [dict create scan 0 port 0 inside 0]
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  set ends {}
  set nets [list [output_net $inst]]
  for {set step 0} {[llength $nets] && $step < 500} {incr step} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { lappend ends port }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_buffer [$iterm getInst]]} {
        lappend nets [output_net [$iterm getInst]]
      } else {
        lappend ends [[$iterm getMTerm] getName]
      }
    }
  }
  set net [input_net $inst]
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    if {[llength [$net getBTerms]]} { lappend ends port; break }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
    set net [input_net [$driver getInst]]
  }
  if {"SI" in $ends} {
    dict incr hold scan
  } elseif {"port" in $ends} {
    dict incr hold port
  } else {
    dict incr hold inside
  }
}

set report [open $::env(LEVEL_REPORT) w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}

say "Level figures of [$block getName] from [file normalize $::env(LEVEL_ODB)]"
say ""
say [format "%-34s %12s %14s" item count "area (um2)"]
say [format "%-34s %12d %14.1f" "standard cells" $cells [dict get $area cells]]
say [format "%-34s %12d %14s" "  of which SLVT (_SL)" [dict get $count slvt] ""]
say [format "%-34s %12d %14.1f" "tap cells" [dict get $count tap] [dict get $area tap]]
say [format "%-34s %12d %14.1f" "fill cells" [dict get $count fill] [dict get $area fill]]
say [format "%-34s %12d %14.1f" "decap cells" [dict get $count decap] [dict get $area decap]]
say [format "%-34s %12d %14.1f" "macros" [dict get $count macro] [dict get $area macro]]
say [format "%-34s %12s %14.1f" "core" "" $core_area]
say [format "%-34s %12s %14.1f" "core outside macros" "" $free_area]
say ""
say [format "%-34s %8.2f %%" "utilization without fill" [expr {100.0 * $placed / $free_area}]]
say [format "%-34s %8.2f %%" "utilization with fill and decap" [expr {100.0 * $filled / $free_area}]]
say [format "%-34s %8.2f %%  (limit %.0f %%)" "SLVT share of standard cells" $slvt_share $slvt_limit]
say ""
say [format "%-34s %12d" "hold buffers" [tcl::mathop::+ {*}[dict values $hold]]]
say [format "%-34s %12d" "  on scan shift paths" [dict get $hold scan]]
say [format "%-34s %12d" "  on port paths" [dict get $hold port]]
say [format "%-34s %12d" "  on functional paths inside" [dict get $hold inside]]

set failed [expr {$slvt_share > $slvt_limit}]
if {$failed} {
  say "figures: FAIL SLVT share [format %.2f $slvt_share] % exceeds $slvt_limit %"
} else {
  say "figures: PASS SLVT share within $slvt_limit %"
}
close $report
exit $failed

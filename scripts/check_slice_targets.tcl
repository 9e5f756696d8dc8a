# Slice floorplan and scan targets

# Usage: openroad -exit -no_init scripts/check_slice_targets.tcl
# with TARGET_ODB (a placed database with stitched chains), TARGET_CONFIG
# (the slice's flow config.mk), TARGET_SYNTH (its synthesis figures) and
# TARGET_PENDING (the pending list, signoff/pending unless set).

set failures 0
set pending_misses {}

proc fail {message} {
  global failures
  puts "targets: FAIL $message"
  incr failures
}

# Report a missed target, as pending when the pending list holds its key.
proc miss {key message} {
  global pending_keys pending_misses
  if {$key in $pending_keys} {
    puts "targets: pending $key: $message"
    lappend pending_misses $key
  } else {
    fail $message
  }
}

proc pass {message} {
  puts "targets: ok   $message"
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Return the value of a make variable set in the flow configuration.
proc config_value {name} {
  set file [open $::env(TARGET_CONFIG)]
  set value ""
  foreach line [split [read $file] "\n"] {
    if {[regexp "^\\s*export\\s+$name\\s*\\??=\\s*(.*)\$" $line -> found]} {
      set value [string trim $found]
    }
  }
  close $file
  return $value
}

if {![info exists ::env(TARGET_PENDING)]} {
  set ::env(TARGET_PENDING) [file normalize [file dirname [info script]]/../signoff/pending]
}
foreach name {TARGET_ODB TARGET_CONFIG TARGET_SYNTH TARGET_PENDING} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "targets: FAIL $name is not set or not readable"
    exit 1
  }
}

# Read the keys of the pending list
set pending_keys {}
set file [open $::env(TARGET_PENDING)]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] eq "" || [string match #* $line]} continue
  lappend pending_keys [lindex [regexp -inline {^\S+} $line] 0]
}
close $file

read_db $::env(TARGET_ODB)
set block [ord::get_db_block]
puts "targets: reading [file tail $::env(TARGET_ODB)] of [$block getName]"

set die [$block getDieArea]
set core [$block getCoreArea]
set die_x1 [um [$die xMin]]
set die_y1 [um [$die yMin]]
set die_x2 [um [$die xMax]]
set die_y2 [um [$die yMax]]
set die_width [expr {$die_x2 - $die_x1}]
set die_height [expr {$die_y2 - $die_y1}]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Check the outline's aspect

set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
if {$aspect <= 1.3} {
  pass [format "aspect %.3f (limit 1.3), die %.2f x %.2f um" $aspect $die_width $die_height]
} else {
  fail [format "aspect %.3f exceeds 1.3" $aspect]
}

# Check the outline fixed at RTL freeze and its starting utilization

# The outline was derived at 54% from the trial synthesis of slice run 05
# and is fixed since, so an RTL change moves the utilization. The present
# synthesis is judged on the fixed core.
set fixed_width 169.711
set fixed_height 132.85
if {abs($die_width - $fixed_width) <= 0.01 && abs($die_height - $fixed_height) <= 0.01} {
  pass [format "outline %.3f x %.3f um, as fixed at RTL freeze" $die_width $die_height]
} else {
  fail [format "outline %.3f x %.3f um, not the fixed %.3f x %.3f um" $die_width $die_height $fixed_width $fixed_height]
}

set synth [open $::env(TARGET_SYNTH)]
set synth_text [read $synth]
close $synth
if {![regexp {cell_area_um2\s+([0-9.]+)} $synth_text -> cell_area] ||
    ![regexp {macro_area_um2\s+([0-9.]+)} $synth_text -> macro_area]} {
  puts "targets: FAIL no cell_area_um2 or macro_area_um2 in $::env(TARGET_SYNTH)"
  exit 1
}
set start_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set utilization_text [format "starting utilization %.1f%% (%.0f um2 of cells and %.0f um2 of SRAM on %.0f um2 of core)" \
  $start_utilization $cell_area $macro_area $core_area]
if {abs($start_utilization - 54.0) > 1.0} {
  miss start_utilization "$utilization_text, target 54% within 1 point"
} elseif {"start_utilization" in $pending_keys} {
  fail "$utilization_text meets 54% within 1 point, but the pending list still holds start_utilization"
} else {
  pass "$utilization_text, target 54% within 1 point"
}

# Check the routing layers

set max_layer [config_value MAX_ROUTING_LAYER]
if {$max_layer eq "M6"} {
  pass "signal routing ends at M6"
} else {
  fail "MAX_ROUTING_LAYER is '$max_layer', not M6"
}

# Check the M6 keep-out over the port band

set band_found 0
set m6 [[ord::get_db_tech] findLayer M6]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m6} { continue }
  set covers_width [expr {[um [$box xMin]] <= $die_x1 + 0.01 && [um [$box xMax]] >= $die_x2 - 0.01}]
  set from_edge [expr {[um [$box yMin]] <= $die_y1 + 0.01}]
  set share [expr {([um [$box yMax]] - $die_y1) / $die_height}]
  if {$covers_width && $from_edge && abs($share - 1.0 / 3.0) <= 0.02} {
    set band_found 1
    pass [format "M6 keep-out over the port band, %.1f%% of the height" [expr {100.0 * $share}]]
  }
}
if {!$band_found} {
  fail "no M6 obstruction covers the full width and a third of the height from the south edge"
}

# Check the pin sides

set middle [expr {$die_x1 + $die_width / 2.0}]
set pin_faults 0
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr pin_count
      set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
      set y [um [$box yMin]]
      set layer [[$box getTechLayer] getName]
      if {$y > $die_y1 + 0.01} {
        fail "pin $name is not on the south edge (y $y)"
        incr pin_faults
      }
      if {[string match rb_* $name] && $x >= $middle} {
        fail "RB pin $name lies in the east half"
        incr pin_faults
      }
      if {([string match req_* $name] || [string match rsp_* $name]) && $x <= $middle} {
        fail "spine pin $name lies in the west half"
        incr pin_faults
      }
      if {$name eq "clk" && abs($x - $middle) > 2.0} {
        fail [format "clk pin is %.2f um from the middle of the port edge" [expr {$x - $middle}]]
        incr pin_faults
      }
      if {[scan $layer M%d level] != 1 || $level > 6} {
        fail "pin $name is on $layer, above M6"
        incr pin_faults
      }
    }
  }
}
if {$pin_count == 0} {
  fail "the database has no placed pins"
} elseif {$pin_faults == 0} {
  pass "$pin_count pins on the south edge, RB west, req_ and rsp_ east, clk in the middle"
}

# Check the supply pins

set supply_layers {}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    fail "no supply pin $net"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_layers [[$box getTechLayer] getName]
    }
  }
}
if {[llength $supply_layers] > 0 && [lsort -unique $supply_layers] eq "M6"} {
  pass "supply pins on M6"
} else {
  fail "supply pins on [lsort -unique $supply_layers], expected M6 only"
}

# Check the SRAMs: north edge, pins facing the logic

set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { continue }
  incr macro_count
  set name [$inst getName]
  set box [$inst getBBox]
  if {[um [$box yMax]] < $die_y1 + 0.6 * $die_height} {
    fail "SRAM $name is not in the north part of the slice"
    continue
  }
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
    if {[$iterm getNet] eq "NULL"} { continue }
    lappend pin_x [expr {([um [[$iterm getBBox] xMin]] + [um [[$iterm getBBox] xMax]]) / 2.0}]
  }
  set pin_x [lsort -real $pin_x]
  set west [lindex $pin_x 0]
  set east [lindex $pin_x end]
  if {$west < [um [$core xMin]] + 1.0 || $east > [um [$core xMax]] - 1.0} {
    fail "SRAM $name has its pins on the core boundary ([$inst getOrient])"
  } else {
    pass "SRAM $name at the north edge, [$inst getOrient], pins facing the logic"
  }
}
if {$macro_count != 4} {
  fail "expected 4 SRAMs, found $macro_count"
}

# Check the scan chains

# Follow a clock pin back through gates and buffers to a port.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} { set next [$inst findITerm A] }
    if {$next eq "NULL"} { return "" }
    set iterm $next
  }
  return ""
}

# Return the scan flop whose SI a net reaches, through buffers and inverters
# that repair may have added.
proc next_scan_flop {net {depth 0}} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { lappend buffers $inst }
  }
  if {$depth >= 6} { return "" }
  foreach inst $buffers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set found [next_scan_flop [$iterm getNet] [expr {$depth + 1}]]
        if {$found ne ""} { return $found }
      }
    }
  }
  return ""
}

# Tell whether a net reaches a port, through buffers and inverters.
proc reaches_port {net port {depth 0}} {
  foreach bterm [$net getBTerms] {
    if {$bterm eq $port} { return 1 }
  }
  if {$depth >= 6} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { continue }
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [reaches_port [$other getNet] $port [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
set chained 0
for {set chain 0} {$chain < 4} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "chain $chain has no scan_in net"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set sources {}
  set last ""
  while {1} {
    set flop [next_scan_flop $net]
    if {$flop eq ""} { break }
    incr length
    set last $flop
    lappend sources [clock_source [$flop findITerm CLK]]
    set q [$flop findITerm QN]
    if {$q eq "NULL"} { set q [$flop findITerm Q] }
    set net [$q getNet]
    if {$net eq "NULL" || $length > 100000} { break }
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  set reaches_port [expr {$net ne "NULL" && $out ne "NULL" && [reaches_port $net $out]}]
  set domains [lsort -unique $sources]
  set expected [expr {$chain == 3 ? "ring_clk" : "clk"}]
  incr chained $length
  if {$length == 0} {
    fail "chain $chain holds no scan flop"
  } elseif {!$reaches_port} {
    fail "chain $chain ($length flops) does not reach scan_out\[$chain\]"
  } elseif {$domains ne $expected} {
    fail "chain $chain mixes or misses its domain: $domains, expected $expected"
  } elseif {[string match *sync_first* [$last getName]]} {
    fail "chain $chain ends on a synchronizer's first stage [$last getName]"
  } else {
    pass "chain $chain: $length flops on $expected, ends on [$last getName]"
  }
}
if {$scan_flops == 0 || $chained != $scan_flops} {
  fail "$chained flops chained of $scan_flops scan flops"
} else {
  pass "every one of $scan_flops scan flops is on a chain"
}

if {$failures > 0} {
  puts "targets: $failures target(s) missed"
  exit 1
}
if {[llength $pending_misses]} {
  puts "targets: every other target met, [llength $pending_misses] pending ([join $pending_misses {, }])"
  exit 0
}
puts "targets: all targets met"

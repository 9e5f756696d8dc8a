# Stage checks of the Phobos-DCC flow

# Read a stage's database with both corners and the committed constraints.
# Every message while the constraints are read counts as a failure, so that
# a name that matches nothing stops the flow.
proc load_stage {odb sdc} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $odb
  puts "check: reading $sdc"
  sta::redirect_string_begin
  read_sdc $sdc
  set messages [sta::redirect_string_end]
  source $::env(LAYER_PARASITICS_FILE)
  puts $messages
  set count 0
  foreach line [split $messages "\n"] {
    if {[regexp {WARNING|ERROR|Warning|Error} $line]} { incr count }
  }
  record_check "constraint messages" $count
}

set ::check_failures 0

# Print a check's count and remember a failure.
proc record_check {name count} {
  if {$count == 0} {
    puts "check: $name: none"
  } else {
    puts "check: $name: $count FAIL"
    incr ::check_failures
  }
}

# Count timing endpoints and inputs that no constraint reaches.
proc check_constrained {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks
  set text [sta::redirect_string_end]
  puts $text
  set count 0
  foreach line [split $text "\n"] {
    if {[string trim $line] ne ""} { incr count }
  }
  record_check "check_setup findings" $count
}

# Every macro is placed inside the core, on the manufacturing grid, fixed,
# and overlaps no other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set bad 0
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "check: $name is [$inst getPlacementStatus]"
      incr bad
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "check: $name lies outside the core"
      incr bad
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      puts "check: $name is off the manufacturing grid"
      incr bad
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        puts "check: $name overlaps [$other getName]"
        incr bad
      }
    }
  }
  puts "check: [llength $macros] macros"
  record_check "illegal macros" $bad
}

# Count supply pins of placed instances that are on no net.
proc check_supplies {} {
  set bad 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        if {$bad < 10} { puts "check: [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
        incr bad
      }
    }
  }
  record_check "unconnected supply pins" $bad
}

# Run the power grid checker on each supply net.
proc check_grid {{options {}}} {
  set bad 0
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      puts "check: $net: $message"
      incr bad
    }
  }
  record_check "power grid faults" $bad
}

# End with an error when any check failed.
proc finish_checks {} {
  if {$::check_failures} {
    puts "check: $::check_failures checks failed"
    exit 1
  }
  puts "check: all passed"
}

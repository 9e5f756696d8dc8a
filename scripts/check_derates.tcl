# Timing derates of written constraints

# Usage: tclsh scripts/check_derates.tcl CONSTRAINTS WRITTEN
# Every set_timing_derate of CONSTRAINTS must hold in WRITTEN, a file of
# write_sdc, with the same factor on the same objects.

proc stop {message} {
  puts "derates: FAIL $message"
  exit 1
}

# Return the derates that a file sets, as a dict from
# {object type path transition side} to the factor. A later setting of the
# same key replaces an earlier one, as in the timer.
proc read_derates {path} {
  if {![file readable $path]} { stop "$path is missing" }
  set file [open $path]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file

  # Evaluate each derate command in an interpreter of its own, whose
  # commands record the settings instead of applying them.
  set reader [interp create -safe]
  $reader eval {
    set derates {}
    proc get_lib_cells {patterns} { return [list lib_cells $patterns] }
    proc set_timing_derate {args} {
      set types {}
      set paths {}
      set transitions {}
      set sides {}
      set values {}
      foreach word $args {
        switch -- $word {
          -cell_delay { lappend types cell_delay }
          -net_delay { lappend types net_delay }
          -cell_check { lappend types cell_check }
          -clock { lappend paths clock }
          -data { lappend paths data }
          -rise { lappend transitions rise }
          -fall { lappend transitions fall }
          -early { lappend sides early }
          -late { lappend sides late }
          default {
            if {[string match -* $word]} { error "option $word is not read" }
            lappend values $word
          }
        }
      }
      if {[llength $values] < 1 || [llength $values] > 2 || ![string is double -strict [lindex $values 0]]} {
        error "no factor or more than one object list"
      }
      lassign $values factor objects
      if {[llength $objects]} {
        if {[lindex $objects 0] ne "lib_cells"} { error "objects other than lib cells are not read" }
        set objects [lindex $objects 1]
        if {![llength $types]} { set types cell_delay }
      } else {
        set objects design
        if {![llength $types]} { set types {cell_delay net_delay} }
      }
      if {![llength $paths]} { set paths {clock data} }
      if {![llength $transitions]} { set transitions {rise fall} }
      if {![llength $sides]} { set sides {early late} }
      foreach object $objects {
        foreach type $types {
          foreach path $paths {
            foreach transition $transitions {
              foreach side $sides {
                dict set ::derates [list $object $type $path $transition $side] $factor
              }
            }
          }
        }
      }
    }
  }
  set count 0
  foreach line [split $text "\n"] {
    if {![regexp {^\s*set_timing_derate\s} $line]} continue
    if {[catch {$reader eval $line} message]} {
      interp delete $reader
      stop "unparsed line in $path: $line ($message)"
    }
    incr count
  }
  set derates [$reader eval {set derates}]
  interp delete $reader
  puts "derates: $count set_timing_derate lines in $path"
  return $derates
}

if {[llength $argv] != 2} { stop "usage: tclsh check_derates.tcl CONSTRAINTS WRITTEN" }
lassign $argv constraints written
set wanted [read_derates $constraints]
set found [read_derates $written]
if {![dict size $wanted]} { stop "$constraints sets no derate" }

# Compare each setting of the constraints

# A lib cell pattern of the constraints (*/fakeram7_64x256) must match at
# least one lib cell that write_sdc named (fakeram7_64x256/fakeram7_64x256),
# and every one that it matches must carry the factor.
set faults {}
dict for {key factor} $wanted {
  lassign $key object type path transition side
  set matched 0
  dict for {other written_factor} $found {
    lassign $other written_object written_type written_path written_transition written_side
    if {[list $written_type $written_path $written_transition $written_side] ne [list $type $path $transition $side]} continue
    if {$object eq "design" ? $written_object ne "design" : ![string match $object $written_object]} continue
    incr matched
    if {abs($written_factor - $factor) > 1e-6} {
      dict set faults "$written_object $type $side is $written_factor, not $factor" 1
    }
  }
  if {$matched == 0} { dict set faults "$object $type $side $factor is not set" 1 }
}
foreach fault [dict keys $faults] { puts "derates: FAIL $fault" }
if {[dict size $faults]} { stop "[dict size $faults] derates of [file tail $constraints] missing or changed in $written" }
puts "derates: every derate of [file tail $constraints] holds in [file tail $written]"

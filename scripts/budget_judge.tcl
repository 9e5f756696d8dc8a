# Slice port budget table against its budgets

# Sourced by scripts/budget_table.tcl once it has written the table, or run
# alone on a written table: tclsh scripts/budget_judge.tcl budget_table.csv

set budget_columns {group instance pins timed_setup timed_hold setup_slack_ps outside_max_ps budget_max_ps
  hold_slack_ps outside_min_ps budget_min_ps}

# Return a message for each group and instance whose slack is negative or
# whose delay outside the slice leaves its budget.
proc budget_judge {path} {
  global budget_columns
  if {![file readable $path]} { return [list "$path is missing"] }
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  if {[lindex $lines 0] ne [join $budget_columns ,]} { return [list "$path does not begin with the table's columns"] }
  if {[llength $lines] < 2} { return [list "$path has no rows"] }
  set messages {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    if {[llength $fields] != [llength $budget_columns]} { return [list "unparsed line in $path: $line"] }
    lassign $fields group instance - - - setup_slack outside_max budget_max hold_slack outside_min budget_min
    foreach value [lrange $fields 5 end] {
      if {![string is double -strict $value]} { return [list "unparsed line in $path: $line"] }
    }
    if {$setup_slack < 0} {
      lappend messages "$group of $instance has $setup_slack ps of setup slack at SS"
    }
    if {$outside_max > $budget_max} {
      lappend messages "$group of $instance uses $outside_max ps outside the slice, over its $budget_max-ps budget"
    }
    if {$hold_slack < 0} {
      lappend messages "$group of $instance has $hold_slack ps of hold slack at FF"
    }
    if {$outside_min < $budget_min} {
      lappend messages "$group of $instance uses $outside_min ps outside the slice, under its $budget_min-ps minimum"
    }
  }
  return $messages
}

# Judge a table given on the command line
if {[info exists argv0] && [file normalize $argv0] eq [file normalize [info script]]} {
  if {[llength $argv] != 1} {
    puts "budget: FAIL usage: tclsh budget_judge.tcl budget_table.csv"
    exit 1
  }
  puts "budget: judging [lindex $argv 0]"
  set messages [budget_judge [lindex $argv 0]]
  foreach message $messages { puts "budget: FAIL $message" }
  if {[llength $messages]} { exit 1 }
  puts "budget: every group within its budget, no negative slack"
}

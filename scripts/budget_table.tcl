# Slice port budgets in the four places

# Sourced by scripts/flat_timing.tcl in a func session. The SS session writes
# the setup half, and the FF session the hold half, the table and its verdict.

set budget_groups {
  rb_inputs      {rb_cmd_valid rb_cmd_data[*] rb_wdata_valid rb_wdata_data[*]}
  rb_rdata_ready {rb_rdata_ready}
  rb_outputs     {rb_cmd_ready rb_wdata_ready rb_rdata_valid rb_rdata_data[*]}
  req_outputs    {req_valid req_op[*] req_tile[*] req_tag[*] req_beat[*] req_last req_meta[*] req_data[*] req_credit[*]}
  req_ready      {req_ready}
  rsp_inputs     {rsp_valid rsp_slot[*] rsp_kind[*] rsp_beat[*] rsp_last rsp_data[*]}
  rsp_ready      {rsp_ready}
  ring_inputs    {ring_in_valid ring_in_data[*] ring_rst_n}
  ring_outputs   {ring_out_valid ring_out_data[*]}
  rst_n          {rst_n}
}
set budget_unbudgeted {clk ring_clk scan_en scan_mode scan_in[*] scan_out[*]}

proc budget_error {message} {
  fail "budget: $message"
  return -code return
}

# Match a port name against an SDC pattern, with its brackets taken literally.
proc budget_match {pattern name} {
  return [string match [string map {[ \\[ ] \\]} $pattern] $name]
}

if {$mode ne "func"} { budget_error "the table is measured in func, not $mode" }
set budget_side [expr {$corner eq "SS" ? "max" : "min"}]
puts "budget: $budget_side delays of the slice ports at $corner"

# Read the slice's budgets

# The slice's constraints are evaluated in an interpreter of their own, whose
# commands record the port delays and the clocks instead of applying them.
set reader [interp create]
$reader eval {
  set delays {}
  set periods {}
  set uncertainty {}
  rename source tcl_source
  proc source {file} {
    if {[file tail $file] ne "sdc.tcl"} { error "the slice constraints source $file" }
  }
  proc get_ports {patterns} { return $patterns }
  proc get_clocks {names} { return $names }
  proc get_lib_cells {names} { return $names }
  proc all_clocks {} { return * }
  proc all_inputs {} { return * }
  proc all_outputs {} { return * }
  proc at_mean_arrival {clock} { return [list -clock $clock] }
  foreach command {set_driving_cell set_load set_max_delay set_false_path set_timing_derate} {
    proc $command {args} {}
  }
  proc create_clock {args} {
    dict set ::periods [dict get [lrange $args 0 end-1] -name] [dict get [lrange $args 0 end-1] -period]
  }
  proc set_clock_uncertainty {args} {
    foreach {side value} [lrange $args 0 1] { dict set ::uncertainty [string trimleft $side -] $value }
  }
  proc record {direction arguments} {
    set clock ""
    set sides {max min}
    set add 0
    set values {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      switch -- $word {
        -clock { set clock [lindex $arguments [incr index]] }
        -max { set sides max }
        -min { set sides min }
        -add_delay { set add 1 }
        default {
          if {[string match -* $word]} { error "set_${direction}_delay option $word is not read" }
          lappend values $word
        }
      }
    }
    lassign $values delay patterns
    foreach side $sides { lappend ::delays [list $direction $side $clock $delay $patterns $add] }
  }
  proc set_input_delay {args} { record input $args }
  proc set_output_delay {args} { record output $args }
}
puts "budget: reading constraints/dcc_slice.sdc"
if {[catch {$reader eval [list tcl_source $root/constraints/dcc_slice.sdc]} message]} {
  interp delete $reader
  budget_error "constraints/dcc_slice.sdc could not be read: $message"
}
set slice_delays [$reader eval {set delays}]
set slice_periods [$reader eval {set periods}]
set slice_uncertainty [$reader eval {set uncertainty}]
interp delete $reader
foreach side {setup hold} {
  if {![dict exists $slice_uncertainty $side]} { budget_error "the slice constraints set no $side uncertainty" }
}

# Return {clock delay} of a port's budget on one side
proc budget_of {direction side name} {
  global slice_delays
  set found {}
  foreach record $slice_delays {
    lassign $record record_direction record_side clock delay patterns add
    if {$record_direction ne $direction || $record_side ne $side} continue
    foreach pattern $patterns {
      if {[budget_match $pattern $name]} {
        if {$add} { lappend found [list $clock $delay] } else { set found [list [list $clock $delay]] }
      }
    }
  }
  if {[llength $found] != 1} { error "$direction $name has [llength $found] $side budgets in the slice constraints" }
  return [lindex $found 0]
}

# Sort the slice ports into groups

set group_ports [dict create]
set group_budget [dict create]
set template [lindex $slices 0]
foreach pin [get_pins $template/*] {
  set name [string range [get_full_name $pin] [string length $template/] end]
  set direction [get_property $pin direction]
  set group ""
  foreach {label patterns} $budget_groups {
    foreach pattern $patterns {
      if {[budget_match $pattern $name]} { set group $label; break }
    }
    if {$group ne ""} break
  }
  if {$group eq ""} {
    set skipped 0
    foreach pattern $budget_unbudgeted { if {[budget_match $pattern $name]} { set skipped 1 } }
    if {!$skipped} { budget_error "slice port $name is in no port group" }
    continue
  }
  if {[catch {list [budget_of $direction max $name] [budget_of $direction min $name]} budget]} {
    budget_error $budget
  }
  set budget [list $direction {*}[lindex $budget 0] [lindex $budget 1 1]]
  if {[dict exists $group_budget $group] && [dict get $group_budget $group] ne $budget} {
    budget_error "port $name has the budget {$budget}, not {[dict get $group_budget $group]} as the rest of $group"
  }
  dict set group_budget $group $budget
  dict lappend group_ports $group $name
}
foreach {group patterns} $budget_groups {
  if {![dict exists $group_ports $group]} { budget_error "no slice port belongs to $group" }
}

# Measure each place

# Return the leaf pins inside a slice instance that an input port drives or
# that drive an output port.
proc inner_pins {instance name direction} {
  set found {}
  set connected [[sta::get_port_pin_error pin $instance/$name] connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {![$other is_leaf] || ![string match $instance/* [get_full_name $other]]} continue
    if {($direction eq "input" && [$other is_load]) || ($direction eq "output" && [$other is_driver])} {
      lappend found $other
    }
  }
  $connected finish
  return $found
}

# Return the mean latency of a clock at an instance's registers, midway
# between early and late, or 0 for an ideal clock. SRAMs and clock gates are
# left out, as in the port budgets of the constraints.
proc mean_latency {instance clock} {
  if {![get_property [get_clocks $clock] is_propagated]} { return 0.0 }
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    set name [get_full_name $pin]
    if {![string match $instance/* $name] || [string match fakeram* [get_property [$pin instance] ref_name]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {abs($early) > 1e29 || abs($late) > 1e29} continue
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
  if {$count == 0} { error "no register of $instance is clocked by $clock" }
  return [expr {$sum / $count}]
}

set rows {}
foreach instance $slices {
  set means [dict create]
  foreach clock [dict keys $slice_periods] {
    if {[catch {mean_latency $instance $clock} mean]} { budget_error $mean }
    dict set means $clock $mean
  }
  puts [format "budget: %s mean clock arrival %s" $instance \
    [join [lmap {clock mean} $means {format "%s %.1f ps" $clock $mean}] ", "]]
  foreach {group patterns} $budget_groups {
    lassign [dict get $group_budget $group] direction clock max_budget min_budget
    set mean [dict get $means $clock]
    set period [dict get $slice_periods $clock]
    set worst_outside [expr {$budget_side eq "max" ? -Inf : Inf}]
    set timed 0
    set group_leaves {}
    set names [dict get $group_ports $group]
    foreach name $names {
      set leaves [inner_pins $instance $name $direction]
      lappend group_leaves {*}$leaves
      set pin_timed 0
      foreach leaf $leaves {
        if {abs([get_property $leaf slack_$budget_side]) > 1e29} continue
        if {$direction eq "input"} {
          set rise [get_property $leaf arrival_${budget_side}_rise]
          set fall [get_property $leaf arrival_${budget_side}_fall]
          set arrival [expr {$budget_side eq "max" ? max($rise, $fall) : min($rise, $fall)}]
          set outside [expr {$arrival - $mean}]
        } else {
          set path [sta::vertex_worst_slack_path [lindex [$leaf vertices] 0] $budget_side]
          if {$path eq "NULL"} continue
          set required [sta::time_sta_ui [$path required]]
          if {$budget_side eq "max"} {
            set outside [expr {$period + $mean - [dict get $slice_uncertainty setup] - $required}]
          } else {
            set outside [expr {$mean + [dict get $slice_uncertainty hold] - $required}]
          }
        }
        if {abs($outside) > 1e29} continue
        set worst_outside [expr {$budget_side eq "max" ? max($worst_outside, $outside) : min($worst_outside, $outside)}]
        set pin_timed 1
      }
      incr timed $pin_timed
    }

    # Take the slack from whole paths, because a pin's own slack also counts
    # paths that an exception has made false.
    set worst_slack Inf
    if {[llength $group_leaves]} {
      foreach path [find_timing_paths -through $group_leaves -path_delay $budget_side -group_path_count 1 -endpoint_path_count 1] {
        set worst_slack [expr {min($worst_slack, [sta::time_sta_ui [$path slack]])}]
      }
    }
    if {$timed == 0 || $worst_slack == Inf} { budget_error "no path through $group of $instance is timed at $corner" }
    lappend rows [list $instance $group [llength $names] $timed $worst_slack $worst_outside \
      [expr {$budget_side eq "max" ? $max_budget : $min_budget}] $mean]
  }
}

set inputs [list [file normalize $top_netlist] [file normalize $slice_netlist] $clocks]
if {$with_spef} { lappend inputs [file normalize $top_spef] [file normalize $slice_spef] }
set measured $out/budget_$corner.tsv
set file [open $measured w]
puts $file "# $inputs"
foreach row $rows { puts $file [join $row \t] }
close $file
puts "budget: $budget_side measurements in $measured"
if {$corner ne "FF"} return

# Join the setup and hold halves

set setup_file $out/budget_SS.tsv
if {![file readable $setup_file]} { budget_error "$setup_file is missing; run the SS session first" }
set setup_rows [dict create]
set file [open $setup_file]
set lines [split [string trim [read $file]] "\n"]
if {[lindex $lines 0] ne "# $inputs"} { close $file; budget_error "$setup_file was measured on other inputs: [lindex $lines 0]" }
foreach line [lrange $lines 1 end] {
  set fields [split $line \t]
  if {[llength $fields] != 8} { close $file; budget_error "unparsed line in $setup_file: $line" }
  dict set setup_rows [lindex $fields 0],[lindex $fields 1] $fields
}
close $file

set table [open $out/budget_table.txt w]
set csv [open $out/budget_table.csv w]
set header [format "%-15s %-11s %9s %11s %11s %9s %11s %11s %9s" group instance "timed" \
  "setup (ps)" "out max" "budget" "hold (ps)" "out min" "budget"]
puts $table "Slice port groups in flat timing: worst setup slack at SS and hold slack at FF of the paths"
puts $table "through each group, and the delay used outside the slice from the mean clock arrival at"
puts $table "the instance's registers, against the budget of the slice's constraints (func mode)."
puts $table ""
puts $table "top netlist   [lindex $inputs 0]"
puts $table "slice netlist [lindex $inputs 1]"
puts $table "parasitics    [expr {$with_spef ? [lrange $inputs 3 4] : "none"}]"
puts $table "clocks        $clocks"
puts $table ""
puts $table $header
puts $header
puts $csv "group,instance,pins,timed_setup,timed_hold,setup_slack_ps,outside_max_ps,budget_max_ps,hold_slack_ps,outside_min_ps,budget_min_ps"
foreach {group patterns} $budget_groups {
  foreach instance $slices {
    if {![dict exists $setup_rows $instance,$group]} { budget_error "$setup_file has no row for $group of $instance" }
    lassign [dict get $setup_rows $instance,$group] - - pins setup_timed setup_slack outside_max budget_max
    set hold_row [lsearch -inline -exact -index 0 [lsearch -all -inline -exact -index 1 $rows $group] $instance]
    lassign $hold_row - - - hold_timed hold_slack outside_min budget_min
    set line [format "%-15s %-11s %4d/%-4d %11.1f %11.1f %9.0f %11.1f %11.1f %9.0f" $group $instance \
      [expr {min($setup_timed, $hold_timed)}] $pins $setup_slack $outside_max $budget_max $hold_slack $outside_min $budget_min]
    puts $table $line
    puts $line
    puts $csv [join [list $group $instance $pins $setup_timed $hold_timed [format %.1f $setup_slack] [format %.1f $outside_max] \
      $budget_max [format %.1f $hold_slack] [format %.1f $outside_min] $budget_min] ,]
  }
}
close $table
close $csv
puts "budget: table in $out/budget_table.txt and $out/budget_table.csv"

# Judge the written table
source $root/scripts/budget_judge.tcl
set misses [budget_judge $out/budget_table.csv]
foreach message $misses { fail "budget: $message" }
if {![llength $misses]} { puts "budget: every group within its budget, no negative slack" }

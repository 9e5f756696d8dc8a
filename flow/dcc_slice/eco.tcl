# Slice ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set eco_results $::env(ECO_RESULTS)
file mkdir $eco_results

# Report setup, hold and slew
proc eco_report {label} {
  puts [format "eco: %s, setup %.1f ps (TNS %.1f ps), hold %.1f ps, %d slew violations" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
    [sta::max_slew_violation_count]]
}

# Rename nets that share an instance's name
# The clock trim's insert_buffer gave each delay cell and its output net one
# name, which Verilog readers refuse, and which lost those nets' parasitics.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new_name "${name}_net"
  if {[$block findNet $new_name] ne "NULL"} { error "eco: net $new_name exists already" }
  $net rename $new_name
  incr renamed
}
puts "eco: renamed $renamed nets that shared an instance's name"

# Read the parasitics of the routed wires
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_results/5_4_eco_routed.spef
read_spef $eco_results/5_4_eco_routed.spef
eco_report "routed"

# Keep each instance's place and each net's pins
set instances_before [dict create]
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [$iterm getName] }
  dict set pins_before [$net getName] [lsort $pins]
}

# Take the filler cells out for the repair
remove_fillers

# Route globally, for the guides of the nets that the repair changes
source $::env(PROJECT_ROOT)/flow/dcc_slice/pre_grt.tcl
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set_dont_use $::env(DONT_USE_CELLS)

# Repair slew, then setup, then hold, with the flow's margins
# Unchanged nets keep their extracted parasitics, changed ones get global
# route estimates.
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
eco_report "after slew repair"
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
eco_report "after setup repair"
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
eco_report "after hold repair"
detailed_placement
check_placement -verbose
global_route -end_incremental

# Find the nets the repair touched
# These are new nets, nets whose pins changed, and every net of an
# instance that is new, moved, flipped or resized.
set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [$iterm getName] }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $pins]} {
    dict set touched $name $net
  }
}
set changed_instances 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  if {[dict exists $instances_before $name] && [dict get $instances_before $name] eq $now} continue
  incr changed_instances
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
puts "eco: $changed_instances instances new, moved or resized, [dict size $touched] nets to route again"

# Route the touched nets again in detail
# Their old wires are destroyed, so that the router treats them as new.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
if {![design_is_routed]} { error "eco: the design has unrouted nets" }

# Fill the rows again
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# Write the database and report the timing on the new wires
orfs_write_db $eco_results/5_route.odb
orfs_write_sdc $eco_results/5_route.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_results/5_4_eco_final.spef
read_spef $eco_results/5_4_eco_final.spef
eco_report "rerouted"

# Top timing of one stage in a sign-off mode

source $::env(PROJECT_ROOT)/flow/common/checks.tcl
source $::env(PROJECT_ROOT)/flow/common/util.tcl

# Read the stage with the committed constraints in the mode that
# SIGNOFF_MODE names, with the tree's clock arrivals from the clock tree on.
set stage $::env(STAGE_ODB)
set mode $::env(SIGNOFF_MODE)
if {[string index $stage 0] >= 4} { set ::clock_tree_built 1 }
load_stage $::env(RESULTS_DIR)/$stage.odb $::env(PROJECT_ROOT)/flow/phobos_dcc/flow.sdc
if {[string index $stage 0] >= 6} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
} elseif {[string index $stage 0] == 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Report slack at both corners and the worst paths
set report [open $::env(REPORTS_DIR)/${stage}_${mode}_timing.txt w]
foreach corner $::env(CORNERS) {
  set line [format "%-5s %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $mode $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  puts $line
  puts $report $line
}
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} >> $::env(REPORTS_DIR)/${stage}_${mode}_timing.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} >> $::env(REPORTS_DIR)/${stage}_${mode}_timing.txt

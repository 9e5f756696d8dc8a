# Routing repair trial on a copy of the slice's ECO database (slice run 22)
#
# Run through the ORFS 'run' target with the slice's back-end settings and
# RESULTS_DIR set to a folder that holds copies of 5_route.odb and
# 5_route.sdc; DRC_REPORT names the detailed route report and DRC_OUT the
# folder for its output. No flow stage calls it. The two scan-enable pins
# are those that lost their access points in the first try (DRT-1231).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/eco/drc_repair.tcl
load_design 5_route.odb 5_route.sdc
set nets [drc_report_nets $::env(DRC_REPORT)]
foreach pin_name [list {u_ingest/g_data\[7\].stored\[146\]$_DFF_P_/SE} {u_packer/assembly\[107\]$_DFF_P_/SE}] {
  set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
  if {$inst eq "NULL"} { error "drc: no instance for $pin_name" }
  set net [[$inst findITerm SE] getNet]
  puts "drc: also [$net getName] of $pin_name"
  lappend nets [$net getName]
}
drc_destroy_wires $nets
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(DRC_OUT)/drc_try.rpt -droute_end_iter 10 -verbose 1
write_db $::env(DRC_OUT)/drc_try.odb

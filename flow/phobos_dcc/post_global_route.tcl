# Top clock balance and slew repair after global route

source $::env(PROJECT_ROOT)/flow/common/util.tcl
source $::env(PROJECT_ROOT)/flow/phobos_dcc/clock_balance.tcl
source /opt/signoff/sdc.tcl

# Balance the slices against the registers on routed wires

# The tree stage balances on estimated wires. In top run 7 it left the two
# 6.6 ps apart, and the top's registers came out of extraction about 57 ps
# after the slices' registers. Any buffer added here is followed by another
# round of timing repair. The port budgets count from a register's own
# arrival (-reference_pin), so they move with the registers without the
# constraints being read again.
set block [ord::get_db_block]
set slice_entry [$block findInst slice_clock_entry]
if {$slice_entry eq "NULL"} { error "clock: no slice_clock_entry buffer" }
set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dcc_slice"} { lappend slice_pins [$inst getName]/clk }
}
if {[llength $slice_pins] != 4} { error "clock: [llength $slice_pins] slice clk pins, not 4" }
lassign [$slice_entry getLocation] entry_x entry_y
set ::clock_tree_built 1
estimate_parasitics -global_routing
set added [balance_slice_clocks $slice_pins $slice_entry [list [to_um $entry_x] [to_um $entry_y]] -global_routing]
report_slice_pin_arrivals $slice_pins slow
report_slice_pin_arrivals $slice_pins fast
report_clock_skew
if {$added} {
  estimate_parasitics -global_routing
  repair_timing_helper -max_buffer_percent 40
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}

# Repair slews after the timing repair
source $::env(PROJECT_ROOT)/flow/common/repair_slews.tcl

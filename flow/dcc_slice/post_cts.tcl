# Slice timing repair after the clock tree

source $::env(PROJECT_ROOT)/flow/common/util.tcl
source $::env(PROJECT_ROOT)/flow/dcc_slice/trim_clock_gates.tcl
source $::env(PROJECT_ROOT)/flow/common/wide_legalise.tcl

# Reread the constraints with the tree built, so that port budgets count from
# the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/dcc_slice/flow.sdc
estimate_parasitics -placement

# Trim the early gated branches and leaves toward the free registers, for
# the slice's share of the skew budget, then read the constraints again,
# since the registers' mean arrival has moved.
report_clock_skew
trim_clock_gates clk $::env(CLOCK_TRIM_TOLERANCE_PS) $::env(CLOCK_DELAY_BUFFER)
source $::env(PROJECT_ROOT)/flow/dcc_slice/flow.sdc
estimate_parasitics -placement
report_clock_skew

# Repair setup and hold, and legalize with a site free on either side of
# each clock tree cell and clock gate. Their wide pins stood abutted in the
# decoder's clock hub in slice run 14, where detailed routing did not finish.
repair_timing_helper
set_placement_padding -masters {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
  CKINVDCx20_ASAP7_75t_SL ICGx1_ASAP7_75t_R} -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

# Slice hook after the global placement

# Remove the partial blockage over the decoder's clock hub
# (pre_global_place.tcl), which only the global placement is meant to read.
set block [ord::get_db_block]
set count 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 70} {
    odb::dbBlockage_destroy $blockage
    incr count
  }
}
if {$count != 1} {
  error "hub: expected one partial blockage to remove, found $count"
}
puts "hub: partial blockage removed"

source $::env(PROJECT_ROOT)/flow/common/connect_supplies.tcl

# Slice ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set eco_results $::env(ECO_RESULTS)
file mkdir $eco_results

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

# Check that no name is shared any more
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { error "eco: net [$net getName] still shares an instance's name" }
}

orfs_write_db $eco_results/5_route.odb
orfs_write_sdc $eco_results/5_route.sdc

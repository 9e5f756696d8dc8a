# Nets that share an instance's name

# Rename each net that shares an instance's name to NAME_net, and stop if
# any shared name is left. insert_buffer with equal -buffer_name and
# -net_name, and the clock scripts' own cells, give a cell and its output
# net one name, which Verilog readers refuse and which SPEF readers
# resolve to the cell.
proc rename_shared_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new_name "${name}_net"
    if {[$block findNet $new_name] ne "NULL"} { error "names: net $new_name exists already" }
    $net rename $new_name
    incr renamed
  }
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} { error "names: net [$net getName] still shares an instance's name" }
  }
  puts "names: renamed $renamed nets that shared an instance's name"
  return $renamed
}

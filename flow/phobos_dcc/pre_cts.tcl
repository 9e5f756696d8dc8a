# Top clock tree preparation

source $::env(PROJECT_ROOT)/flow/common/macro_clocks.tcl

# Take the SRAMs and the slices' core clock pins off the core clock. The
# tree builder would put them on a macro tree of their own. The SRAMs go
# onto the register tree afterwards, and the slices onto a branch that is
# balanced to their own insertion delay.
set ::detached_macro_clocks [detach_macro_clocks {fakeram7_256x32 fakeram7_64x28}]

# Put a slice's ring clock pin straight back, since its Liberty view makes
# it a clock pin too. The tree builder balances it with the ring registers.
set ::detached_slice_clocks {}
set block [ord::get_db_block]
foreach entry [detach_macro_clocks dcc_slice] {
  lassign $entry inst_name pin_name net_name
  if {$pin_name eq "clk"} {
    lappend ::detached_slice_clocks $entry
    continue
  }
  [[$block findInst $inst_name] findITerm $pin_name] connect [$block findNet $net_name]
  puts "clock: attached $inst_name/$pin_name to $net_name again"
}
if {[llength $::detached_slice_clocks] != 4} {
  error "clock: [llength $::detached_slice_clocks] slice clk pins detached, not 4"
}

# Slice global route settings

source $::env(PROJECT_ROOT)/flow/common/wide_legalise.tcl

# Vertical tracks are the scarce ones: the wide M5 supply straps take 31% of
# M5, and the decode staging SRAM's 530 pins face the 26-um channel between
# it and encode staging B, whose mouth the decoder's logic fills. With the
# platform's 25% on every layer, M3 and M5 overflowed there, and with 15% and
# 10% the route after hold repair still did. M3 and M5 are therefore held
# back only a little, and M2 more, to keep room for pin access.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.08
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.15

# Size up the gates that drive constants
# Eight NOR2x1 in the packer take both inputs from tie cells in the merge
# unit, across a module boundary that synthesis keeps, and drive 24 to 36
# loads. No timing path passes a constant, so the repair skips their nets,
# while the slew limit still applies: slice run 13 missed it on two of them
# after extraction, and run 14 read 342 and 328 ps there at global route.
# The larger cells are legalized with the repair's buffers after the first
# route. Legalizing them here moved a few cells by 0.3 um, and the first
# route then overflowed at a clock net of the decoder.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set inputs 0
  set tied 0
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      incr inputs
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} { incr tied }
    } elseif {[$iterm isOutputSignal]} {
      set loads [expr {[llength [$net getITerms]] - 1}]
    }
  }
  if {!$inputs || $tied != $inputs || $loads <= 16} continue
  set old_master [[$inst getMaster] getName]
  if {![string match *x1_ASAP7* $old_master]} {
    puts "slew: [$inst getName] drives a constant to $loads loads, already $old_master"
    continue
  }
  set new_master [regsub {x1_ASAP7} $old_master {x2_ASAP7}]
  set master [[ord::get_db] findMaster $new_master]
  if {$new_master eq $old_master || $master eq "NULL"} {
    error "slew: no larger size of $old_master for [$inst getName] ($loads loads)"
  }
  $inst swapMaster $master
  puts "slew: [$inst getName] drives a constant to $loads loads, $old_master to $new_master"
}

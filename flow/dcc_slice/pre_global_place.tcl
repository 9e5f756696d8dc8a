# Slice hook before the global placement

# Thin out the decoder's clock hub
# West and south of the palette SRAM, the clock gates of the decoder's eight
# palette entries and its plane gates sit together with their root buffers
# and the tree's delay cells and dummy loads, where the crossbar from the
# entries' value registers to the eight lanes also runs. In slice run 14 the
# cells there reached 85% of the area after hold repair, against 60% for the
# slice, and detailed routing held at 11 shorts and spacing violations on M3
# beside the supply via stacks in that box from its 22nd iteration on.
# A partial blockage keeps the global placement there to 70% of the area, so
# that the tree and the hold repair find room nearby. It lasts only for this
# placement: the legalizers after it don't read it.
source $::env(PROJECT_ROOT)/flow/common/util.tcl

set palette [find_instance *u_palette/u_ram]
set box [$palette getBBox]
set hub_x1 [expr {[to_um [$box xMin]] - 26.0}]
set hub_x2 [expr {[to_um [$box xMin]] - 2.0}]
set hub_y1 [expr {[to_um [$box yMin]] - 18.0}]
set hub_y2 [expr {[to_um [$box yMin]] - 2.0}]
set hub [odb::dbBlockage_create [ord::get_db_block] [to_dbu $hub_x1] [to_dbu $hub_y1] [to_dbu $hub_x2] [to_dbu $hub_y2]]
$hub setMaxDensity 70
puts [format "hub: partial blockage at 70%% over x %.1f to %.1f, y %.1f to %.1f um" $hub_x1 $hub_x2 $hub_y1 $hub_y2]

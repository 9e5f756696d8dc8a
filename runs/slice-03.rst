Slice run 03: SRAM channels sized by their pins
===============================================

The RTL shrank between runs, from 67,550 to 52,063 cells (6,823 um2 of
cells, 7,933 flops), so the outline came out at 167.8 x 130.8 um::

   core_area_um2    21950   (6823 + 5029) / 0.54
   core_outline_um  167.8 x 130.8   aspect 1.28

The floorplan gave the packer channel a fixed 55% of the width left between
the three staging SRAMs, and its pin check stopped the run::

   floorplan: packer channel 37.2 um for 42.8 um of pins
   floorplan: decoder channel 30.5 um for 27.0 um of pins
   Error: macro_place.tcl, 6 floorplan: an SRAM channel is too narrow for its pins

Two things were wrong. The check took only half of the vertical tracks as free
for the SRAM wires, while the top's buses are planned at 75% track use. And
the split of the free width did not follow the pins: the packer channel serves
1,042 pins of encode A and B, the decoder channel 659 of decode staging and
the palette.

The floorplan now shares the free width between the two channels in
proportion to their pins, at 75% use of the M3 and M5 tracks, and still stops
when a channel is narrower than its pins need::

   floorplan: packer channel 41.5 um for 28.5 um of pins
   floorplan: decoder channel 26.3 um for 18.0 um of pins

======================= ================ ================
figure                   before           after
======================= ================ ================
packer channel           37.2 um          41.5 um
decoder channel          30.5 um          26.3 um
pins per um of channel   28.0 / 21.6      25.1 / 25.1
======================= ================ ================

Whether 75% is enough is shown only by global and detailed routing, which
this flow does not reach.

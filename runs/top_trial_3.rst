Top trial 3: matched slice clock tree and scan after the slices
===============================================================

This trial took the top from synthesis to global route on six threads, on
the views of slice run 15, to judge two changes before the next top run:
the H-tree from the spine's centre to the four slice ``clk`` pins, and the
top's scan segment moved behind the last slice of each chain. It ran on
commit 750d737 with the two changes in the working tree (landed in
aeb804e). It used top run 8's grid, so it says nothing about the new M9
straps, and it was not routed in detail.

Slice clock branches
--------------------

In top run 8 one buffer at the spine's centre drove each slice's whole
124-um arm. The arms were equally long, but global route treated each arm
as a leaf net, since it ends on a clock pin, and gave it the signal layers.
The guides put the north-west arm on M2 and M3 and the east arms on M6::

   u_slice_nw_clock_net CLOCK guides M5 29 M4 10 M3 29 M2 79
   u_slice_ne_clock_net CLOCK guides M4 19 M5 35 M6 69
   u_slice_sw_clock_net CLOCK guides M5 27 M4 90 M3 7
   u_slice_se_clock_net CLOCK guides M5 36 M6 88

and the flat skew run read u_slice_nw's registers 49 ps after u_slice_ne's
(516.7 against 467.3 ps mean at SS). The new tree has a repeater halfway
along each horizontal arm, a node buffer 10.8 um in from each side's pin
column, and an end buffer two rows from each pin, so every long net drives
buffers only. Global route then keeps them on the clock layers, mirrored::

   slice_clock_west_middle_net  M4 40 M5 2
   slice_clock_east_middle_net  M4 38 M5 2
   slice_clock_west_net         M5 66 M4 4 M6 8
   slice_clock_east_net         M5 66 M4 10

The tree's cells and nets are kept from repair (set_dont_touch), except
the entry buffer, ahead of which the balance inserts its delay cells. The
first attempt also kept the entry buffer, and the balance after global
route stopped on it (RSZ-3017).

=============================== ============ ==============
slice clk pin arrival at SS     top run 8    trial 3, GRT
=============================== ============ ==============
spread of the four pins         about 49 ps  1.9 ps
=============================== ============ ==============

The top run 8 figure is the spread of the slices' register means in the
flat skew run, which is where the mismatch was seen. The trial's figure is
the four pin arrivals after the balance at global route::

   clock: u_slice_ne/clk arrives at 235.7 ps
   clock: u_slice_nw/clk arrives at 237.3 ps
   clock: u_slice_se/clk arrives at 235.9 ps
   clock: u_slice_sw/clk arrives at 237.6 ps
   clock: slice pins spread 1.9 ps

Scan
----

The stitching now starts each chain's top segment at u_slice_ne's
``scan_out`` and moves only the ``scan_out`` ports::

   scan: chain 0 runs through the slices, then 1847 top flops, ...
   scan: chain 3 runs through the slices, then 183 top flops, ...

Every slice input keeps the net that the RTL gives it. A sign-off run of
the rtl check on a copy of top run 8's database, with the four
``u_slice_nw/scan_in`` pins put back on their ports, passed macros (3,375 of
3,375) and registers (5,740 of 5,744 proved, the other four over 64 random
runs of 20,000 cycles), which the differing pins had prevented.

Timing at global route
----------------------

=========================== ============ ============
figure at global route      top run 8    trial 3
=========================== ============ ============
setup, SS                   -35.3 ps     -4.3 ps
hold, FF                    -7.2 ps      +9.9 ps
=========================== ============ ============

The setup miss is ``rb3_rdata_ready`` into u_slice_se on run 15's views.
Top run 8's hold miss at FF at the L2 response inputs was already there at
global route and reached sign-off unchanged (-7.1 ps), so the final run
has to meet it at global route.

Not checked
-----------

Detailed route, extraction and sign-off of this placement, the new grid,
and the flat skew across both levels.

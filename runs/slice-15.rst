Slice run 15: the decoder's clock hub
======================================

Slice run 14's detailed route held at 11 violations from its 22nd
iteration, all of them shorts and spacing on M2 to M4 in one box of the
decoder, and its global route read one RB input 8.6 ps short of hold at FF.
This run rebuilds the slice from synthesis with three changes and runs 11
threads, so that a trial top can route beside it on four.

The hub
-------

The box lies west and south of the palette SRAM. The clock gates of the
decoder's eight palette entries and its plane gates stand there with their
root buffers (BUFx12f), the tree's delay buffers and three dummy loads
(CKINVDCx20), where the crossbar from the entries' value registers to the
eight lanes also runs. In run 14 the cells in the densest 4-um bin took 85%
of its area after hold repair, against 60% for the slice::

   violation type: Short
     srcs: net:VDD net:clknet_0_u_decoder\/g_entry\[2\].value_clk
     bbox = (137.1600, 49.9330) - (137.1780, 49.9670) on Layer M3

The violations stood on M3 beside the via stacks from the M2 rails to the
M5 straps. Global placement now sees a partial blockage of 70% over that
area (24 by 16 um next to the palette SRAM), which it fills with dummy
cells, and the blockage is removed before legalization. The legalization
after the tree keeps one site free on either side of each clock tree cell
and clock gate.

::

   hub: partial blockage at 70% over x 125.8 to 149.8, y 40.3 to 56.3 um
   [INFO GPL-0009] Dummy instances:                  8812

====================== ============ ============
densest 4-um bin       run 14       run 15
====================== ============ ============
cell area              85%          66%
pins                   306          283
====================== ============ ============

RB input hold
-------------

The RB inputs have a minimum input delay of 10 ps, the top's input buffer
at FF, since an RB port reaches the slice pins through that buffer alone.
Global route still reads five RB inputs short of hold at FF::

   fast  hold  WNS    -14.4 ps  TNS      -23.5 ps
   u_ingest/data_pin_valid$_DFF_P_/D   271.93  257.50  -14.43 (VIOLATED)

The capture register's clock arrives 68 ps after the registers' mean at FF,
59 ps of it on the wire from a level-3 buffer (BUFx8, 16 leaf buffers over
26 by 31 um) to its leaf buffer, whose input slew is 178 ps. The global
route put that net's vertical wires on M3, although the platform names M4
as the lowest clock layer. Setting the clock layers again in the global
route hook (``set_routing_layers -clock M4-M6``) left the guides unchanged,
so the cause in the router is not found.

Global route
------------

========================= =========== =========== ============
figure                    run 14      run 15      note
========================= =========== =========== ============
hold buffers, clock tree  5,275       6,330
hold buffers, global route 582        927
setup at SS               +10.4 ps    +10.1 ps    global route parasitics
hold at FF                -8.6 ps     -14.4 ps    RB inputs, 5 endpoints
overflow                  0           0
wire length (global)      589,197 um  591,322 um
cell area                 13,218 um2  13,322 um2  60.9%
========================= =========== =========== ============

Detailed routing
----------------

Detailed routing on 11 threads reached no violation after 19 iterations
and 1 h 18 min, against 26 iterations without an end in run 14:

========= ========= ========= =========
iteration run 11    run 14    run 15
========= ========= ========= =========
0         28,038    28,429    28,763
3         948       1,291     842
5         161       493       62
8         68        454       18
11        19        264       1
14        0         63        1
18        \-        \-        0
========= ========= ========= =========

::

   Total wire length = 491309 um.
   Total number of vias = 726690.

ECO and sign-off
----------------

On the extracted routed database, with the functional mode's constraints,
setup read -8.8 ps and hold -4.0 ps, with no slew violator: the larger
constant drivers of the packer cleared the three slew nets of run 13. The
ECO swapped 281 cells to SLVT, took 111 of them back where they pushed hold
under the 10-ps margin, and slowed one port buffer (LVT to RVT) for the RB
input hold miss, 171 swaps in all::

   eco: after 281 setup swaps, setup 10.1 ps (TNS 0.0 ps), hold -4.0 ps, 0 slew violations
   eco: after 111 swaps taken back for hold, setup -9.0 ps (TNS -28.1 ps), hold -4.0 ps, 0 slew violations
   eco: after 1 hold swaps, setup -9.0 ps (TNS -28.1 ps), hold -1.5 ps, 0 slew violations

A first version of the hold swaps walked the paths of one timing search
while running others, which frees them; a scratch run of the corrected
procedure (commit after aba61b6) gave the same list of 171 swaps, so the
build was not run again for it.

The full sign-off of this database (`signoff run signoff/dcc_slice.toml`,
6 cores, 18 minutes) passes 25 groups, among them DRC, LVS, routing, IR
(6.7 mV, 0.96%), clocks, equivalence, gate simulation, coverage and
mutants. Electrical passes; it failed only because the pending row for the
slew nets of run 13 had nothing left to cover. Slack fails on one endpoint:

   fail hold/func/FF: -0.008045 ns (at least 0), rb_wdata_valid to u_ingest/data_pin_valid$_DFF_P_/D; 1 of 16560 endpoints miss

That register's clock leaf buffer stands 80 ps behind its BUFx8 driver, on
the net whose vertical wires global route put on M3, so the register is
clocked about 64 ps after the registers' mean at FF. The path has 15 ps of
setup at SS in the ECO's timing, less than the 27 ps that one RVT buffer
takes there, so neither a swap nor a delay cell closes it. The fix belongs
in the clock net: a leaf buffer near its registers, or the tree on M4 and
above.

=================== ============== ==============
sign-off            run 13         run 15
=================== ============== ==============
setup, SS, func     +10.4 ps       +3.0 ps
hold, FF            +5.0 ps        -8.0 ps (1 endpoint)
slew violators      111 pins       0
DRC                 0              0
IR drop             6.7 mV         6.7 mV (0.96%)
power               35.3 mW        35.5 mW
wire length         481,212 um     491,309 um
placed cells        57,684         61,210
utilization         \-             60.9%
=================== ============== ==============

With the pending row of run 13's slew nets removed and the hold miss
listed, a second full run of the same database ended::

   SIGNOFF OPEN dcc_slice (not signed off): 26 passed; open: slack

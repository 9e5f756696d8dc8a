Top run 8: the top on slice run 15
==================================

This run builds the top from synthesis on the views and GDS of slice run 15,
on 8 threads, with the changes judged in the two trial tops: the registers
balanced again to the slices' mean insertion after global route, a clock
buffer for each SRAM, the stronger grid over the slices, and the input port
buffers that stand over 100 um from their pins moved next to them (78 in
this run).

Clock balance
-------------

The slice views give a mean register insertion of 282.2 ps at SS. On global
route parasitics the slices came 30.1 ps ahead of the top's registers, and
one delay step took the gap to 4.3 ps::

   clock: registers 515.7 ps, slice registers 485.6 ps, gap -30.1 ps
   clock: registers 507.5 ps, slice registers 503.2 ps, gap -4.3 ps

Global and detailed route
-------------------------

The clock tree stage added 7,893 hold buffers and global route another
1,362. Global route had no overflow (M4 55.6%, M2 53.7%, M7 3.6%), and
ended with setup at SS -35.3 ps at one RB input (``rb3_rdata_ready`` into
``u_slice_se``, 126 ps of wire on the last repeater) and hold at FF -7.2 ps
into ``u_slice_nw``. Detailed routing took 50 minutes and 14 iterations to
no violation:

========= ==========
iteration violations
========= ==========
0         12,201
1         1,964
3         62
7         3
13        0
========= ==========

Final report
------------

The flow's own report on its extracted parasitics:

=============================== ============== ==============
figure                          top trial 2    run 8
=============================== ============== ==============
setup, SS                       +14.7 ps       -1.4 ps (1 endpoint)
hold, FF                        +0.7 ps        +1.6 ps
IR drop VDD (flow's analysis)   1.24%          1.24%
IR drop VSS (flow's analysis)   1.31%          1.31%
slew violators                  8              6
=============================== ============== ==============

The port buffer inputs are no longer among the slew violators. Six data
pins behind moved buffers are (``u_ring_node/in_data[20]`` 355 ps and four
``u_response`` entries' ``stored[0]`` at 338 ps, against 320 ps), so the
repair after placement did not buffer every wire that a moved buffer now
drives.

Sign-off
--------

`signoff run signoff/phobos_dcc.toml` (10 cores, about 29 minutes) ended::

   SIGNOFF FAIL phobos_dcc (not signed off): 21 passed; failed: drc, clocks;
   open: equiv, rtl, ir, slack, electrical, levels

========================= ========================= =========================
group                     top run 7                 run 8
========================= ========================= =========================
setup, SS, func           -61.3 ps (RB inputs)      -6.0 ps (one L2 output)
hold, FF                  +1.0 ps                   -7.1 ps (27 L2 inputs)
slew violators, SS        17 (port buffer inputs)   6 (pins behind them)
clock slew                125.3 ps at TT, 11 pins   passes
IR drop, VDD              4.08% (28.5 mV)           1.507% (10.6 mV)
IR drop, VSS              2.97%                     within 1.5%
DRC                       0                         63 (M9.W.5)
routing, LVS              pass                      pass
power                     \-                        164.3 mW
========================= ========================= =========================

Clocks passes now that each SRAM has its own leaf buffer; the group failed
only because its pending row had nothing left to cover, and the row is
removed. DRC fails on the new grid: the deck allows M9 at most 2.0 um wide,
and the M9 straps of commit 6cfcde8 are 4.4 um::

   fail rule/M9.W.5: 63 of 'Max. width of M9 : 2000nm' at (340.20, 167.94) in phobos_dcc ...

The straps must be split, which moves the IR figure. The hold misses at FF
are L2 response inputs into ``u_response``, where the moved port buffers
now stand at the pins.

Flat timing and the budget table
--------------------------------

Flat timing of both final netlists, with the slice SPEF read for each
instance, meets setup at SS in both modes for the first time (+0.5 ps at
``rb3_rdata_ready`` into ``u_slice_se``; top run 7: -45.1 ps). Hold at FF
misses by 1.8 ps on 7 scan paths inside ``u_slice_nw`` (TNS -6.7 ps). The
slice's own hold miss at ``u_ingest/data_pin_valid`` does not appear in any
of the four placements, since the top's port buffer and wire give more than
the 10-ps minimum.

The budget table's after column, on the rebudgeted constraints, has
positive setup and hold slack for every port group in all four instances.
The least is ``rb_rdata_ready``:

=============== =========== ========== ========== ==========
group           instance    setup (ps) used (ps)  budget
=============== =========== ========== ========== ==========
rb_inputs       u_slice_ne  56.5       770.9      740
rb_rdata_ready  u_slice_se  0.5        627.1      550
rb_rdata_ready  u_slice_ne  1.2        611.8      550
rb_outputs      u_slice_se  99.5       649.3      780
rsp_inputs      u_slice_nw  275.8      596.6      620
=============== =========== ========== ========== ==========

Clock skew across both levels is 117.6 ps at SS and 136.0 ps at FF, against
100 ps. The slices' registers arrive at 467 to 517 ps at SS, so the four
slice branches at the top differ by 49 ps, and each slice spreads 50.2 ps
inside.

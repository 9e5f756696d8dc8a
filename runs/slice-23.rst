Slice run 23: the ingest that starts tiles early
===============================================

Slice run 23 builds the slice from synthesis on commit 6fd51a4, whose ingest
takes a tile's first data beat while the earlier tile's last two beats still
drain, on fourteen threads (``SLICE_CORES=14``) in a build folder of its own.
Constraints and flow are those of slice run 22. It ran from synthesis to the
views in 1 h 36 min, 52 min of it in detailed route.

========================================= ============ ============
figure                                    run 22       run 23
========================================= ============ ============
cells after synthesis                     59,649       59,060
flip-flops after synthesis                9,850        9,850
cell area after synthesis                 7,896 um2    7,856 um2
hold buffers after the tree               2,248        2,019
global route overflow                     0            0
hold buffers from global-route repair     266          322
hold after global route (own reading)     +5.0 ps      -4.6 ps
detailed route iterations                 40           10
violations after detailed route           7            0
standard cells after routing              64,505       63,544
SLVT share after routing                  16.9%        16.7%
hold buffers after routing                2,145        1,727
========================================= ============ ============

Global route and detailed route
-------------------------------

Global route had no overflow (36.7% of resources, 610,371 um of wire). Its
repair added 322 hold buffers, and the project's hook added 3 more. It left
the RB command pin registers short of hold by up to 4.6 ps
(``u_ingest/cmd_pin_data[22]``), because their setup slack of 33 to 36 ps
is under the 40 ps that a buffer needs. Detailed route reached 786
violations in its fourth iteration, 24 in its eighth and none in its tenth.
After its fifth iteration most of the violations lay in one spot of the
decoder (x = 131 um, y = 63 um on M2 to M4). The hold buffers by the
response-data pins, where run 22 ended with seven violations, routed clean.

ECO
---

The ECO stage read setup -13.0 ps and hold +0.1 ps on the extracted routed
database. It swapped 763 cells to SLVT for setup (+10.0 ps) and took 250
back for hold, which left setup -1.7 ps and hold +0.1 ps in its own reading.
513 swaps were applied. No net is over the slew limit.

``make level-figures`` on the final database: 63,544 standard cells
(9,028 um2, 16.7% SLVT) with 2,299 taps, 5,029 um2 of SRAM, 54.0% of the
core outside the SRAMs with taps and without fill. Of its 1,727 hold
buffers, 1,190 are on port paths, 527 on scan shift paths and 10 on
functional paths inside. ``make check-targets`` meets every target but the
starting utilization (58.9% against 54%, pending).

Sign-off
--------

A first sign-off of the groups slack, clocks, electrical, structure, grid,
routing, placement and macros on commit 5c1f579 (three jobs), and of LVS and
DRC after it, passed every check but the pending rows of electrical, routing
and LVS, which no longer held a failure. Commit dd8f2d9 removes them. The
full sign-off on commit dd8f2d9 with ``--record`` (three jobs, 35 min) gave
SIGNOFF OPEN with 27 groups passed. Only rtl is open, under its row: 2
outputs, 17 macro inputs and 5,023 of 9,877 registers' next states differ
from the RTL as the check reads it, as in run 22.

======================= ============ ============ ============
slack, func mode        SS           TT           FF
======================= ============ ============ ============
setup                   +8.5 ps      +71.4 ps     +99.0 ps
hold                    +4.7 ps      +7.6 ps      +2.3 ps
======================= ============ ============ ============

The worst setup path at SS is ``rb_wdata_data[180]`` into its pin register,
and the worst hold at FF is inside the slice (``u_packer/beat_stored[270]``
to ``u_request/skid_data[270]``). Shift mode meets setup by 804.7 ps at SS.
IR drop reads 0.82% (5.73 mV) on VDD and 0.81% (5.69 mV) on VSS at
34.8 mW of the workload at TT. Clock slew is at most 41.1 ps at TT, and the
port registers spread at most 15.9 ps from their mean.

Scan shift
----------

``make scan-shift-slice`` on the final netlist shifted chains 0 to 2 on clk
(3,211, 3,211 and 3,214 flip-flops) and chain 3 on ring_clk (152) in 158 s.
None failed.

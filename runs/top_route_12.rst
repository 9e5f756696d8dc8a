Top run 12: the top on slice run 23
===================================

Top run 12 takes the top from synthesis to GDS on twelve threads
(``TOP_CORES=12``), on slice run 23's views and GDS, in slice run 23's build
folder. Top RTL, constraints and flow are those of top run 11 (commit
124b885). A top ECO on top run 11's routed database was not possible,
because each slice run places the slice pins again: slice run 23's abstract
differs from slice run 22's in 7,402 lines, most of them pin positions. The
run took 1 h 28 min from synthesis to GDS.

Figures by stage
----------------

=================== ============ ============ ============ ============
stage               setup SS     hold FF      cells        SLVT
=================== ============ ============ ============ ============
synthesis                                     19,182       26.5%
placement           +11.6 ps     -22.3 ps     30,483       16.0%
clock tree          -22.8 ps     +9.8 ps      34,577       13.9%
global route        -70.7 ps     +9.1 ps      36,006       13.3%
=================== ============ ============ ============ ============

Cells count taps, fill and port buffers; the SLVT share is of the logic
cells. Slack is the flow's own reading. The tree stage added 3,677 hold
buffers (top run 11: 2,996), and the repair after global route 815 more
(695). The slice registers' mean clock arrival was 324.0 ps at FF, and the
slices' clock pins spread 1.1 ps.

The worst setup path after the tree and after global route is
``rb2_rdata_ready`` into the north-east slice. Slice run 23's timing view
asks 79.4 ps of setup at ``rb_rdata_ready`` at SS, where slice run 22's
asked 55.6 ps, and the wire from the port to that slice takes four buffers.
Global route's repair did not recover it.

Global route had no overflow (33.9% of resources). Detailed route reached 0
violations in its seventh iteration (12,883, 2,088, 1,309, 65, 9, 9, 0) in
34 min.

ECO
---

The ECO stage read setup -29.0 ps and hold -12.9 ps on the extracted routed
database in the functional mode. It swapped 11 cells to SLVT for setup
(-23.3 ps) and slowed 219 for hold, which left hold at -9.9 ps in its own
reading; 215 swaps were applied. The hold search again named response data
registers that it could not find by those names, which keep their variant
in any case.

``make level-figures`` on the final database: 31,229 logic cells
(4,608.6 um2, 13.2% SLVT) with 4,777 taps; of its 4,006 hold buffers,
3,006 are on port paths, 906 on scan shift paths and 94 on functional paths
inside.

Sign-off
--------

A sign-off of the groups slack, clocks, electrical, levels, structure,
grid, LVS and routing on commit dd8f2d9 passed LVS (its pending row, from
top run 11's supply shorts, no longer held a failure), routing, clocks,
electrical, structure and grid. Hold is met at every corner. Setup at SS
misses at 3 of 14,854 endpoints, 45.2 ps in all:

=========================================== ============
path                                        setup at SS
=========================================== ============
``rb2_rdata_ready`` to ``u_slice_ne``       -41.0 ps
``l2_rsp_data[57]`` to ``u_response``       -2.3 ps
``l2_rsp_data[77]`` to ``u_response``       -1.9 ps
=========================================== ============

Commit 45034a3 removes the LVS row and gives the slack row these paths.

Flat timing
-----------

``make flat-timing`` on both final netlists with slice run 23's SPEF in every
slice::

   func   SS      setup         -62.4         -278.7           24
   func   SS      hold           12.8            0.0            0
   func   FF      setup         163.8            0.0            0
   func   FF      hold            0.0            0.0            0
   shift  SS      setup         151.7            0.0            0
   shift  SS      hold           12.8            0.0            0
   shift  FF      setup         463.7            0.0            0
   shift  FF      hold            0.0            0.0            0

The worst setup path is ``rb2_rdata_ready`` into the enable of the north-east
slice's output clock gate (``u_slice_ne/u_decoder/u_output_gate``, -62.4 ps),
which the slice's view folds into the 79.4 ps of setup at its pin; the
others are L2 response data inputs into ``u_response`` (-18.7 ps and less).
Flat hold is met: the response data paths into the slices' decoder inputs
that missed by 12.1 ps in top run 11 now pass.

The full sign-off on commit 45034a3 with ``--record`` (ten jobs, 35 min)
gave SIGNOFF OPEN with 27 groups passed; slack and levels are open under
their rows. Levels stays open while the slice's own sign-off is open (slice
run 23: rtl).

======================= ============ ============ ============
slack, func mode        SS           TT           FF
======================= ============ ============ ============
setup                   -41.0 ps     +103.3 ps    +185.1 ps
hold                    +12.9 ps     +7.6 ps      +0.04 ps
======================= ============ ============ ============

The worst hold path at FF is inside the response buffer
(``u_response/g_entry[3].stored[357]`` to ``u_response/rsp_data[357]``).
Shift mode meets setup by 261.8 ps at SS. IR drop reads 1.28% (8.94 mV) on
VDD and 1.24% (8.64 mV) on VSS at 161.8 mW. Clock slew is at most 50.1 ps,
and the top's port registers spread at most 31.2 ps from their mean.

Budget table
------------

``make budget-table`` on the same netlists fails 13 items in its FF session
and none at SS: setup slack -62.4 and -6.8 ps for ``rb_rdata_ready`` of
``u_slice_ne`` and ``u_slice_se``, which uses 668.3, 612.8 and 551.3 ps
outside ``u_slice_ne``, ``u_slice_se`` and ``u_slice_sw`` against 550 ps;
the RB inputs of ``u_slice_ne`` at 771.2 ps against 740 ps, and of
``u_slice_nw`` and ``u_slice_sw`` at -9.5 and -6.9 ps against the 10-ps
minimum; the request outputs of ``u_slice_ne`` and ``u_slice_se`` at -9.5
and -22.8 ps against 0 ps; the response inputs of ``u_slice_ne`` and
``u_slice_se`` at 9.2 and 8.7 ps against 40 ps; and the ring outputs of
``u_slice_ne`` at 2,200.1 ps against 2,000 ps. The hold misses of top run
11 at the response inputs (-7.6 and -12.1 ps) are gone.

Skew across the hierarchy
-------------------------

``make clock-skew`` on both final netlists with slice run 23's SPEF::

   clk       all levels  all         44130      473.7      546.6      508.8       72.9
   skew: PASS within 100.0 ps at SS
   clk       all levels  all         44130      271.1      348.4      312.8       77.3
   skew: PASS within 100.0 ps at FF

Each slice's registers spread 57.6 ps at SS and 52.3 ps at FF against the
40 ps that the slice keeps (top run 11: 51.1 and 41.8 ps).

Scan shift
----------

``make scan-shift-top`` on both final netlists shifted chains 0 to 2 on clk
(14,701, 14,699 and 14,711 flip-flops through all four slices) and chain 3
on ring_clk (791) in 4,492 s. None failed.

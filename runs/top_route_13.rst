Top run 13: the top on slice run 24
===================================

Top run 13 takes the top from synthesis to GDS on twelve threads
(``TOP_CORES=12``), on slice run 24's views and GDS, in slice run 24's build
folder. Top RTL and constraints are those of top run 12. Slice run 24 places
the slice pins again, so no ECO on top run 12 was possible.

The first start stopped in global route, whose first pass kept 77
overflows after its 30 congestion iterations (42 on M6, 19 on M7, 7 each on
M4 and M5, one each on M2 and M3). Most lay where the RB0 and RB1 write lanes
enter the west slices' port bands from the west edge (gcells of 3 tracks
that 4 wires asked for), and some over the spine's SRAMs. Commit 4bfdc1b
holds M6 and M7 back by 10% and M5 by 20% before global route, where the
platform holds back 25% of every layer; a trial route of the same tree
database gave no overflow. The run went on from the tree stage, 1 h 15 min
from there to GDS (tree 6 min, global route 17 min, detailed route 45 min).

A trial before the run, not kept: the slice's clock-gate trim
(``trim_clock_gates``) was added to the top's tree stage and run once on top
run 12's placement, outside the make stages, on four threads. It found no
gate branch early at the tree stage (the response buffer's entry gates
were 73 ps early at SS only in top run 12's routed sign-off) and put 48
delay cells ahead of early leaves; the tree stage read setup
-26.2 ps and hold +9.4 ps, against -22.8 and +9.8 ps without it. The change
was taken back, and top run 13's tree stage is top run 12's.

Figures by stage
----------------

=================== ============ ============ ============ ============
stage               setup SS     hold FF      cells        SLVT
=================== ============ ============ ============ ============
synthesis                                     19,182
placement           +32.4 ps     -22.5 ps     30,569       15.9%
clock tree          +13.9 ps     +9.8 ps      34,546       13.9%
global route        +13.2 ps     +9.9 ps      35,880       13.3%
final (flow)        +38.4 ps     +0.2 ps
=================== ============ ============ ============ ============

Cells count taps, fill and port buffers; the SLVT share is of the logic
cells. Slack is the flow's own reading (top run 12 at global route: setup
-70.7 ps). The tree stage added 3,558 hold buffers and the repair after
global route 799 more. The slices' clock pins spread 1.8 ps at SS and 1.5 ps
at FF after global route.

Global route had no overflow (30.9% of resources). Detailed route reached 0
violations in its eleventh iteration (12,187, 1,789, 1,226, 52, 7, 7, 3, 3,
3, 3, 0).

ECO
---

The ECO stage read setup +41.1 ps and hold -1.0 ps on the extracted routed
database. It made no setup swap and slowed 10 cells for hold, which left
hold at +0.1 ps in its own reading; the 10 swaps were applied.

``make level-figures`` on the final database: 31,171 logic cells
(4,579.4 um2, 13.3% SLVT); of its 3,611 hold buffers, 2,688 are on port
paths, 679 on scan shift paths and 244 on functional paths inside.

Sign-off
--------

A full sign-off on commit 16c3d91 found nothing failing under the pending
row ``phobos_dcc:slack`` and failed on that row alone; commit d64f341
removes it. The full sign-off on d64f341 with ``--record`` (ten jobs,
37 min) gave SIGNOFF OPEN with 28 groups passed. Only levels is open, under
its row, because the slice's own sign-off (slice run 24) is open on rtl.

======================= ============ ============ ============
slack, func mode        SS           TT           FF
======================= ============ ============ ============
setup                   +37.0 ps     +151.9 ps    +212.0 ps
hold                    +13.2 ps     +9.7 ps      +0.17 ps
======================= ============ ============ ============

Top run 12 missed setup at SS by 41.0 ps from ``rb2_rdata_ready`` into the
north-east slice and by 2.3 ps at two L2 response data inputs. In top run 13
the worst setup path at SS is inside the register ring node
(``u_ring_node/request_addr[8]`` to ``reg_addr[8]``), and the worst hold at
FF is inside the response buffer (``u_response/g_entry[2].stored[37]`` to
``u_response/rsp_data[37]``). Shift mode meets setup by 311.9 ps at SS. IR
drop reads 1.28% (8.92 mV) on VDD and 1.26% (8.84 mV) on VSS at 161.4 mW.
Clock slew is at most 35.0 ps, and the top's port registers spread at most
21.6 ps from their mean.

Flat timing
-----------

``make flat-timing`` on both final netlists with slice run 24's SPEF in every
slice::

   func   SS      setup           8.3            0.0            0
   func   SS      hold           17.3            0.0            0
   func   FF      setup         181.2            0.0            0
   func   FF      hold           -9.5         -112.4           37
   shift  SS      setup         204.5            0.0            0
   shift  SS      hold           17.3            0.0            0
   shift  FF      setup         486.8            0.0            0
   shift  FF      hold           -9.5         -112.4           37

Setup is met in both modes (top run 12: -62.4 ps at SS). Hold at FF misses
by up to 9.5 ps at 37 endpoints, all from the top's response data registers
(``u_response/rsp_data``) into the decoder inputs of the two east slices
(``u_slice_ne/u_decoder/in_data[85]`` -9.5 ps, ``u_slice_se`` -9.4 ps). The
top's own sign-off, which times the slices by their views, meets hold there.

Budget table
------------

``make budget-table`` on the same netlists fails 11 items: ``rb_rdata_ready``
of ``u_slice_ne`` and ``u_slice_se`` uses 695.5 and 693.1 ps outside against
680 ps (setup slack +29.6 and +25.7 ps); the RB inputs of ``u_slice_ne`` use
761.8 ps against 740 ps, and those of ``u_slice_nw`` and ``u_slice_sw`` -6.8
and -4.7 ps against the 10-ps minimum; the request outputs of ``u_slice_nw``
-10.3 ps against 0 ps; the response inputs of ``u_slice_ne`` and
``u_slice_se`` -0.6 and -1.7 ps against 40 ps, with hold slack -9.5 and
-9.4 ps at FF; and the ring outputs of ``u_slice_ne`` 2,225.9 ps against
2,000 ps.

Skew across the hierarchy
-------------------------

``make clock-skew`` on both final netlists with slice run 24's SPEF::

   clk       all levels  all         44130      454.9      527.0      500.9       72.1
   skew: PASS within 100.0 ps at SS
   clk       all levels  all         44130      260.4      331.0      306.3       70.6
   skew: PASS within 100.0 ps at FF

Each slice's registers spread 44.5 ps at SS and 34.9 ps at FF against the
40 ps that the slice keeps (top run 12: 57.6 and 52.3 ps).

Scan shift
----------

``make scan-shift-top`` on the final netlists, with slice run 24's netlist in
all four places, shifted chains 0 to 2 on clk (14,700, 14,704 and 14,707
flip-flops) and chain 3 on ring_clk (791) in 5,184 s. None failed.

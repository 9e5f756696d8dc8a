Slice run 25: routed clear of the grid's M3 via pads
=====================================================

Slice run 25 builds the slice from synthesis on commit 426669d: the RTL,
constraints and flow of slice run 24, with a keep-out of the supply grid's
M3 via pads before detailed route (``flow/common/via_keepout.tcl``). It ran
on fourteen threads (``SLICE_CORES=14``) in a build folder of its own, from
synthesis to the views in 1 h 52 min.

The stacked vias from the M2 rails to the M5 straps leave M3 pads whose
ends are 34 nm long, short edges in the layout rules' terms. The rules ask
25 nm between such an edge and a long one (M3.S.2) and 27 nm between two
edges of 24 to 36 nm (M3.S.3), where the technology LEF lets the router
come within 18 nm. The hook covers each of the 22,348 pads with an
obstruction 9 nm wider at its ends and 7 nm at its sides.

========================================= ============ ============
figure                                    run 24       run 25
========================================= ============ ============
cells after synthesis                     58,948       58,948
hold buffers after the tree               466          466
global route overflow                     0            0
hold buffers from global-route repair     341          341
detailed route iterations                 31           8
violations after detailed route           0            0
standard cells after routing              63,886       63,886
setup swaps to SLVT in the ECO stage      476          497
gaps under the rules' minimum at short    not measured 0
edges, M2 and M3 (``make short-edges``)
========================================= ============ ============

The stages up to global route give the same figures as run 24. Detailed
route fell from 31,254 violations to 355 in its fourth iteration and 32 in
its fifth, and cleared in its eighth (run 24: 31 iterations).

ECO
---

The ECO stage read setup -6.5 ps and hold +2.5 ps on the extracted routed
database. It swapped 514 cells to SLVT for setup and took 17 back for hold,
which left setup +3.0 ps and hold +2.5 ps in its own reading; 497 swaps were
applied. No net is over the slew limit.

Short edges
-----------

``scripts/check_short_edges.py`` on the slice GDS of the views (41 s) finds
no gap under its minimum on M2 and M3 (M2.S.1 to M2.S.5, M3.S.1 to
M3.S.5). Run 24's GDS was not measured with it.

Sign-off
--------

The full sign-off on commit 6f04149 with ``--record`` (three jobs, 50 min)
gave SIGNOFF OPEN with 27 groups passed. Only rtl is open, under its row,
with the figures of run 24: 2 outputs, 17 macro inputs and 4,956 of 9,879
registers' next states differ from the RTL as the check reads it. drc found
no violation in its windows (36,063 markers in the rules that stock blocks
break too), and routing found no violation.

======================= ============ ============ ============
slack, func mode        SS           TT           FF
======================= ============ ============ ============
setup                   +15.4 ps     +80.6 ps     +105.0 ps
hold                    +2.6 ps      +3.4 ps      +1.7 ps
======================= ============ ============ ============

Shift mode meets setup by 809.2 ps at SS. IR drop reads 0.76% (5.30 mV) on
the worse rail at 34.8 mW of the workload at TT. Wire length is 515,045 um.

Scan shift
----------

``make scan-shift-slice`` on the final netlist shifted chains 0 to 2 on clk
(3,211, 3,212 and 3,213 flip-flops) and chain 3 on ring_clk (152) in 245 s.
None failed.

Not run on this slice: ``make check-targets``; its figures in the README are
those of the synthesis of commit 6a132f0, which this run repeats.

Slice run 24: the tile gate that decides once per tile
=======================================================

Slice run 24 builds the slice from synthesis on commit 6a132f0: the ingest of
commit ee67ed6, whose tile gate decides once per tile, and the read-data
ready's budget of 680 ps outside the slice (was 550 ps). It ran on fourteen
threads (``SLICE_CORES=14``) in a build folder of its own, with the flow of
slice run 23, from synthesis to the views in 1 h 41 min, 54 min of it in
detailed route.

========================================= ============ ============
figure                                    run 23       run 24
========================================= ============ ============
cells after synthesis                     59,060       58,948
flip-flops after synthesis                9,850        9,850
cell area after synthesis                 7,856 um2    7,844 um2
hold buffers after the tree               2,019        466
global route overflow                     0            0
hold buffers from global-route repair     322          341
detailed route iterations                 10           31
violations after detailed route           0            0
standard cells after routing              63,544       63,886
SLVT share after routing                  16.7%        17.2%
hold buffers after routing                1,727        1,801
setup at ``rb_rdata_ready``, SS view      79.4 ps      -37.3 ps
========================================= ============ ============

The read-data ready
-------------------

With the budget of 550 ps the flow left the pin-to-enable path of
``rb_rdata_ready`` as it fell: a hold buffer on the pin's stem and a slow
enable slope into the output clock gate gave a setup time of 79.4 ps at the
pin in run 23's SS view, and top run 12 missed setup there by 41.0 ps. At
680 ps the flow shortened the path, and run 24's SS view asks -37.3 ps. Its
hold time at the pin is 171.8 ps at SS (run 23: 167.2 ps).

Placement, tree and route
-------------------------

After placement setup at SS was +0.4 ps (the RB command ready's output
path) and hold at FF -2.0 ps before the tree's repair; after the tree setup
was +7.4 ps and hold +6.5 ps. Global route had no overflow (37.8% of
resources, 625,456 um of wire) and its repair added 341 hold buffers, the
project's hook 2 more, leaving hold at +4.0 ps with the constraints'
derates. Detailed route fell from 31,181 violations to 514 in its fourth
iteration and 13 in its seventh, then took until its 31st to clear the last
one to three.

ECO
---

The ECO stage read setup -9.1 ps and hold +2.5 ps on the extracted routed
database. It swapped 493 cells to SLVT for setup and took 17 back for hold,
which left setup +1.6 ps and hold +2.5 ps in its own reading; 476 swaps were
applied. No net is over the slew limit.

``make level-figures`` on the final database: 63,886 standard cells
(9,048 um2, 17.2% SLVT) with 2,299 taps, 5,029 um2 of SRAM, 54.1% of the
core outside the SRAMs with taps and without fill. Of its 1,801 hold
buffers, 1,229 are on port paths, 568 on scan shift paths and 4 on
functional paths inside. ``make check-targets`` meets every target but the
starting utilization (58.8% against 54%, pending).

Sign-off
--------

The full sign-off on commit 8b3f357 with ``--record`` (three jobs, 39 min)
gave SIGNOFF OPEN with 27 groups passed. Only rtl is open, under its row: 2
outputs, 17 macro inputs and 4,956 of 9,879 registers' next states differ
from the RTL as the check reads it, as in runs 22 and 23.

======================= ============ ============ ============
slack, func mode        SS           TT           FF
======================= ============ ============ ============
setup                   +10.9 ps     +83.1 ps     +107.8 ps
hold                    +0.75 ps     +3.6 ps      +1.6 ps
======================= ============ ============ ============

The worst setup path at SS is inside the register ring node
(``u_ring_node/request_addr[8]`` to ``reg_addr[8]``); the worst hold is
``rsp_data[237]`` into its pin register at SS and ``rb_cmd_data[13]`` into
its pin register at FF. Shift mode meets setup by 811.8 ps at SS. IR drop
reads 0.76% (5.30 mV) on VDD and 0.73% (5.07 mV) on VSS at 34.8 mW of the
workload at TT. Clock slew is at most 44.4 ps at TT, and the port registers
spread at most 22.1 ps from their mean.

Scan shift
----------

``make scan-shift-slice`` on the final netlist shifted chains 0 to 2 on clk
(3,211, 3,212 and 3,213 flip-flops) and chain 3 on ring_clk (152) in 163 s.
None failed.

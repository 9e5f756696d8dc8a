Slice run 01: first synthesis and global placement
===================================================

This was the first run of the slice flow on the full RTL (``NUM_PLANES`` = 2),
from synthesis through timing-driven global placement, with scan flops swapped
in and the four chains stitched. Figures are at the slow corner with ideal
clocks and placement parasitics, 5% derates and 30 ps of setup uncertainty.
The SRAMs have only a typical Liberty view, so their figures are estimates.

Outline
-------

Synthesis gave 67,752 cells in 8,780 um2 and 9,329 flops, against the plan's
27,000 cells in about 4,240 um2. The cells are smaller than planned (0.13 um2
each), but there are 2.5 times as many. At 54% utilization and a height of
0.78 times the width, the outline is derived as follows::

   core_area_um2    25573   (8780 + 5029) / 0.54
   core_outline_um  181.1 x 141.2   aspect 1.28

The slice is therefore about 181 x 141 um, not 148 x 116 um, and the top's die
of about 304 x 302 um must grow to about 370 x 350 um.

Scan stitching
--------------

The first stitching stopped in the first global placement::

   Error: global_place_skip_io.tcl, 17 scan: no second stage for u_ring_node/u_ring_view_sync/sync_first$_SDFF_PN0_

Synthesis names a register after the wire that it drives, so the second stage
of ``dcc_sync`` is called ``q`` and not ``sync_second``. The stitcher now
finds the second stage as the other flop of the same wrapper instance and
bit, and keeps it right after the first stage in the chain.

Timing
------

============================ =========== ==========
figure                        synthesis   global placement
============================ =========== ==========
cells                         67,752      67,452
SLVT share                    28.3%       21.0%
setup WNS, slow               n/a         +37.3 ps
setup TNS, slow               n/a         0
hold WNS, fast (ideal clock)  n/a         -0.2 ps
design area                   8,780 um2   14,526 um2 with SRAMs
utilization                   n/a         57.0%
============================ =========== ==========

The ten worst setup paths all lie in the decoder::

   37.3 ps  u_decoder -> u_decoder  u_decoder/stage0_select[22]$_DFF_P_/QN -> u_decoder/g_lane[2].u_lane/product_y_q[20]$_DFF_P_/D
   42.5 ps  u_decoder -> port       u_decoder/rb_rdata_data[50]$_DFF_P_/QN -> rb_rdata_data[50]
   44.9 ps  u_decoder -> u_decoder  u_decoder/g_lane[7].u_lane/base_q[14]$_DFF_P_/QN -> u_decoder/rb_rdata_data[188]$_DFF_P_/D

The early sign-off run on this database passed lock, placement (taps),
constrained, exceptions and sdc, once every port had a ``[[timing.port]]``
entry in both modes (the first attempt failed sdc on the scan, reset and clock
ports and on every port in shift mode).

Not checked
-----------

The RTL changed while this run placed, so its detailed placement was not
reached on the same netlist. Hold is shown with ideal clocks only.

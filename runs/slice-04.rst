Slice run 04: detailed placement on the smaller RTL
===================================================

This run took the 52,063-cell RTL through the full slice flow to detailed
placement, with the SRAM channels sized by their pins (run 03). Figures are
at the slow and fast corners with ideal clocks, placement parasitics, 5%
derates and 30 ps of setup uncertainty, with scan flops and clock gates in
place. The SRAMs have only a typical Liberty view, so their figures are
estimates.

Outline and floorplan
---------------------

::

   cells            52063
   flops            7933
   core_area_um2    21950   (6823 + 5029) / 0.54
   core_outline_um  167.8 x 130.8   aspect 1.28
   floorplan: packer channel 41.5 um for 28.5 um of pins
   floorplan: decoder channel 26.3 um for 18.0 um of pins
   floorplan: M6 band up to 44.27 um

The 7,871 flops were swapped for scan flops. The chains hold 2,572 to 2,574
flops each on ``clk`` (chains 0 to 2) and 152 on
``ring_clk`` (chain 3), each synchronizer second stage right after its first.

Timing
------

The flow's figures and the functional mode's are the same in this run: the
reset path through the ``scan_mode`` bypass, which failed by 2.6 ps in run 02,
now has 73 ps to spare::

   slow  setup WNS     68.1 ps  TNS        0.0 ps
   slow  hold  WNS     11.5 ps  TNS        0.0 ps
   fast  setup WNS    209.4 ps  TNS        0.0 ps
   fast  hold  WNS     -0.1 ps  TNS       -0.1 ps

The ten worst setup paths in functional mode, at the slow corner:

======== ======================================================== ==========================================
slack    start                                                    end
======== ======================================================== ==========================================
68.1 ps  u_decoder/g_plane[0].plane_low[20]                       u_decoder/beat_bases[31]
68.3 ps  u_decoder/g_plane[0].plane_low[20]                       u_decoder/beat_bases[29]
69.3 ps  u_decoder/g_plane[0].plane_low[20]                       u_decoder/beat_bases[33]
77.5 ps  u_decoder/g_plane[0].plane_low[0]                        u_decoder/beat_bases[28]
83.3 ps  u_decoder/g_plane[0].plane_low[0]                        u_decoder/beat_bases[32]
84.3 ps  u_decoder/g_plane[0].plane_low[0]                        u_decoder/beat_bases[30]
91.3 ps  u_decoder/rb_rdata_data[55]                              rb_rdata_data[55] (port)
97.7 ps  u_decoder/g_plane[0].plane_low[0]                        u_decoder/beat_bases[34]
99.2 ps  u_decoder/in_beat[2]                                     u_decoder/window_low[63]
99.4 ps  u_decoder/in_beat[2]                                     u_decoder/window_low[253]
======== ======================================================== ==========================================

================= =========== ============= ===================
figure             synthesis   global pl.    detailed placement
================= =========== ============= ===================
cells              52,063      52,185        52,185
SLVT share         26.4%       n/a           19.3%
setup WNS, slow    n/a         n/a           +68.1 ps
utilization        n/a         n/a           57.2%
design area        6,823 um2   n/a           12,482 um2 with SRAMs
================= =========== ============= ===================

Port groups
-----------

Worst setup slack of each port group in functional mode at the slow corner,
against the slice budgets, with ideal clocks:

================== ========== ============
group               budget     slack
================== ========== ============
RB inputs           650 ps     202.3 ps
``rb_rdata_ready``  550 ps     226.8 ps
``req_ready``       450 ps     229.5 ps
``rsp_`` inputs     350 ps     476.4 ps
``rst_n``           500 ps     410.7 ps
ring inputs         2000 ps    1889.2 ps
RB outputs          650 ps     91.3 ps
``req_`` outputs    550 ps     129.7 ps
``rsp_ready``       550 ps     232.5 ps
ring outputs        2000 ps    1815.6 ps
================== ========== ============

The RB outputs are the tightest group, because the read data runs from the
decoder beside decode staging in the north-east to the RB pins in the west.

All checks after global and detailed placement passed (constraint messages,
``check_setup``, macros, supply pins, power grid, legality), and so did the
early sign-off run on the globally placed database (lock, taps, exceptions,
constrained, sdc).

Not checked
-----------

Hold is shown with ideal clocks, and the clock tree, routing and extracted
parasitics come later. Global placement still reports 2.2% of its tiles over
the routing estimate, which only global routing can confirm or clear.

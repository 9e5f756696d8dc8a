Slice run 02: detailed placement
================================

This run took the slice from synthesis through repair and detailed placement.
Figures are at the slow and fast corners with ideal clocks, placement
parasitics, 5% derates and 30 ps of setup uncertainty. The SRAMs have only a
typical Liberty view, so their figures are estimates.

Timing
------

The flow times ``scan_en`` and ``scan_mode`` as free inputs. Its one failing
endpoint is a reset path through the ``scan_mode`` bypass of the slice's reset
register, which only shift mode (10 ns) uses::

   slow  setup WNS     -2.6 ps  TNS       -2.6 ps
   slow  hold  WNS     11.7 ps  TNS        0.0 ps
   fast  setup WNS    179.2 ps  TNS        0.0 ps
   fast  hold  WNS     -1.8 ps  TNS       -1.9 ps
       -2.6 ps  port -> u_ring_node   rst_n -> u_ring_node/ready_shown$_SDFF_PN0_/D
        6.8 ps  port -> u_packer      rst_n -> u_packer/read_word[2]$_SDFFE_PN0P_/D

The same database read with the sign-off constraints in functional mode
(``scan_en`` and ``scan_mode`` held low) meets setup at both corners. Its worst
paths are the read-data outputs, which run from the decoder in the north-east
to the RB pins in the west, and the decoder's plane products::

   FUNC slow setup WNS 41.6 ps, TNS 0
   41.6 ps  u_decoder/rb_rdata_data[146]$_DFF_P_/QN -> rb_rdata_data[146]
   64.5 ps  u_decoder/g_entry[6].entry_low[17]$_DFF_P_/QN -> u_decoder/g_lane[7].u_lane/product_x_q[18]$_DFF_P_/D
   72.0 ps  u_decoder/stage0_beat[1]$_DFF_P_/QN -> u_decoder/g_lane[0].u_lane/product_x_q[17]$_DFF_P_/D

=================== ============ ===================
figure               global pl.   detailed placement
=================== ============ ===================
cells                67,452       67,172
SLVT share           21.0%        21.0%
setup WNS, flow      +37.3 ps     -2.6 ps
setup WNS, func      n/a          +41.6 ps
hold WNS, fast       -0.2 ps      -1.8 ps (ideal clock)
utilization          57.0%        56.9%
=================== ============ ===================

The early sign-off run on this database passed lock, placement (taps),
exceptions, constrained and sdc.

Supply check
------------

The check after detailed placement failed on a repair buffer that the resizer
had added without supply connections::

   check: u_decoder/g_lane\[5\].u_lane/wire11579/VDD is unconnected
   check: unconnected supply pins: 2 FAIL

The flow now runs ``global_connect`` after the resize step as well as after
global placement.

Not checked
-----------

Hold is shown with ideal clocks; the clock tree and its repair come later.
The reset path through the ``scan_mode`` bypass is left to the repair after the
clock tree, since shift mode times it at 10 ns.

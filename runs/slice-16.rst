Slice run 16: the clock tree's leaves and layers
================================================

Slice run 15 missed hold at FF at one RB input register, whose clock leaf
buffer stood 80 ps behind its BUFx8 driver, and the flat skew run read its
registers 50.2 ps apart at SS against the 40 ps that the specification leaves
the slice. This run rebuilt the slice from synthesis on commit 750d737 (the
RTL of run 15) with a bounded clock tree and the outline set directly. It was
stopped in its third detailed-route iteration, because slice run 17 carries
the same flow on the new encode RTL and needed the cores. Its figures come from
global route.

Clock routing layers
--------------------

OpenROAD's global router gives a net the clock layers only when it is a clock
net that drives no register clock pin (``GlobalRouter::isNonLeafClock`` with
``getNetLayerRange``). Leaf nets take the signal layers by design. The
platform already sets the clock layers to M4 to M6 at the floorplan
(``fastroute.tcl``), and run 15's block reported them without the hook's
``set_routing_layers -clock M4-M6``, so that line changed nothing and is
removed. The guides of run 15 bear this out for most of the tree::

   trunk nets 248   guides M4 3,922 um  M5 2,588 um  M3 1,459 um  M1/M2 1,197 um
   leaf nets  572   guides M2 13,849 um M3 9,283 um  M4 1,203 um

One trunk net does not follow it. ``clknet_3_0_0_clk_regs`` drives 16 leaf
buffers and no register, yet its guides hold 82 um of M3 and 57 um of M4 and
no M5, in run 15 and again in a global route of this run's tree. The cause
was not found. Its leaves are the late ones::

   tree: wire into clkbuf_leaf_6_clk_regs 52.9 ps at fast (net clknet_3_0_0_clk_regs)

Clock tree settings
-------------------

Three settings were tried on run 15's placed database, each judged at global
route by the registers' clock arrivals with the global-route parasitics, as
the sign-off mean counts them (all 7,720 registers, gated ones included):

================================================ ======= ======= ===========
clock tree                                       SS      FF      worst wire
                                                 spread  spread  into a leaf
================================================ ======= ======= ===========
run 15: automatic clusters (20 within 50 um)     57.3    50.7    53.0 ps
A: clusters of 16 within 20 um, balanced levels  67.1    45.3    37.5 ps
B: A with two levels of sink clustering          67.8    41.7    41.1 ps
C: A with buffers every 20 um (chosen)           49.1    49.8    54.5 ps
================================================ ======= ======= ===========

Spreads are in ps. C has the smallest spread at the worse of the two corners
and was taken into this run, where global route after repair read 50.3 ps at
SS and 50.4 ps at FF. None reaches 40 ps. In C the 150 latest registers at
SS are 127 in ``u_plane_eval`` and 19 in ``u_ingest``, under the branch of
``clknet_3_0_0``, and the 150 earliest are 130 in ``u_decoder``. The trim
after the tree only delays early gated branches, so it cannot pull that
late group in. The miss stays listed (``slice_skew``).

Global route
------------

Global route had no overflow (M2 52.6%, M3 47.5%, M4 33.3%). Its repair
left hold at FF 15.5 ps short of its 10-ps margin at
``u_ingest/cmd_pin_data[4]``, an RB input, after 935 hold buffers, with
setup met by 10.1 ps at SS.

Not checked
-----------

Detailed route, the ECO stage, extraction and sign-off of this run.

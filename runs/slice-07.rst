Slice run 07: wide M5 straps and global route overflow
======================================================

This run rebuilt the slice from its floorplan with the grid that run 06 called
for: every M5 strap 0.792 um wide over its whole height, drawn by pdngen, in
place of the stock 0.12-um straps and the band's hand-widened 0.36-um ones.
Placement and the clock tree went through. Global routing never finished: it
was still in its third pass of extra rounds after two and a half hours, each
pass ending by taking the non-default rule off a few clock nets::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 29/30
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk
   [INFO GRT-0102] Start extra iteration 11/30

The run was stopped.

Cause
-----

pdngen joins the M2 rails to the M5 straps with a via stack as wide as the
strap, at every rail crossing. With 0.792-um straps each stack carried 22 V2
cuts and an M3 pad 0.784 um wide, every 0.54 um along the strap::

   VIA23_1_22_36_36 0.784 x 0.028
   VIA34_1_15_58_52 0.768 x 0.034
   VIA45_1_13_58_58 0.792 x 0.046

An M3 wire can't pass between pads that close, so the M3 tracks under every
strap were lost as well, 31% of M3 on top of 31% of M5. The router's own
resource table showed it: M3 had 606,871 track segments against 617,390 on
M4, although M3's pitch is 0.036 um and M4's 0.048.

Fix
---

The stacks from M2 to M5 are held to four cuts (``add_pdn_connect
-max_columns 4``). The V2 and V3 arrays are then 0.136 and 0.196 um wide, and
M3 has 781,790 segments (+29%). Four cuts are more than the stock 0.12-um
straps get, so the drop through the stacks is no larger than it was.

=============================== ================ ================
figure                          run 07           run 08 grid
=============================== ================ ================
V2 array under an M5 strap      0.784 um         0.136 um
M3 track segments (router)      606,871          781,790
M5 track segments (router)      502,905          502,905
=============================== ================ ================

Not checked
-----------

The run's placement and tree were not examined further, since run 08 starts
again from the floorplan.

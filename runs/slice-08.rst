Slice run 08: narrow via stacks, clock trim and global route settings
=====================================================================

This run rebuilt the slice from its floorplan with the via stacks of run 07
held to four cuts, through placement and a clock tree with a new trim step,
and then needed three attempts at global routing.

Clock trim
----------

The tree builder leaves gated branches apart from the free tree. On run 07's
tree, with placement parasitics at SS, the 35 gates' branches had means
between 324 and 378 ps, and the 1,262 free registers 378 ps. The spread over
all registers was 79 ps, against the 40 ps that the specification leaves the
slice. The clock tree stage now puts BUFx2 cells ahead of each gate, and then
each leaf buffer, whose registers arrive more than 10 ps before the free
registers' mean. A trial on run 07's tree brought the spread to 38 ps with 34
cells at gates and 123 at leaves. In run 08 the step added 21 and 64::

   clock: free registers of clk at 353.3 ps, tolerance 10.0 ps
   clock: gate trim round 2, 0 early
   clock: leaf trim round 3, 0 early
   clock: trim added 21 delay cells ahead of gates and 64 ahead of leaves

Repair after the tree then found setup met (+10.4 ps at SS) and needed 1,666
hold buffers at FF, against 2,096 in run 06.

Global route
------------

With the platform's 25% adjustment on every layer, a probe on the run's tree
overflowed in 61 gcells after three rounds, all on M3 and M5 and all between
x = 100 and 150 um and y = 80 and 100 um. That is the mouth of the 26-um
channel between encode staging B and decode staging, whose 530 pins face it::

   M3              578257        341376           59.04%             0 /  2 / 19
   M5              368446        131542           35.70%             0 /  2 / 42

The first attempt held back M2 by 45% and M3 by 35%, to move wiring off the
crowded lower layers as in run 06. Vertical wiring then had nowhere to go,
and it ended with 166 overflowing gcells (160 on M5). The second held back M2
by 35%, M3 by 15% and M5 by 10%. It routed with no overflow (M2 63%, M3 58%,
M4 41%, M5 29%, M6 14%), but the route of the nets changed by hold repair
failed::

   [WARNING GRT-0704] Try reduce the layer adjustment from 10% to 6%
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The third attempt holds back M3 by 8% and M5 by 5%.

A soft placement blockage over both SRAM channels, which keeps logic out of
them as the placer otherwise fills them, is the lasting fix. It needs a new
placement and is tried separately from this run.

Outcome
-------

Detailed routing started after the third attempt and was stopped with the
machine in its third iteration (23,711 violations after iteration 0, 8,787
after iteration 1). No final database, GDS or sign-off exists for this run.

Top run 5: the first top on the routed slice's views
=====================================================

This run built the top from synthesis to detailed routing on the hand-off
views of slice run 11 (abstract, SS and FF Liberty, GDS), at 8 threads
(commits 9a69781 and 0ef404b, which change no top input against 252e3d8
but the thread count and the slice GDS path). It is the first top whose
slice ports are timed.

Clock tree
----------

The top balanced its registers to the slice's insertion delay, 324.4 ps
from the SS view, and placed its registers' mean 7 ps behind the slices'::

   clock: slice insertion delay 324.4 ps from .../dcc_slice_ss.lib
   clock: registers 546.3 ps, slice registers 539.1 ps, gap -7.2 ps

Hold repair at the clock tree stage inserted 3,620 buffers (top run 4,
with the slice ports untimed: 2,582), and global route 414 more.

Global route
------------

Global routing had no overflow, which covers the pin placement and bus
part of review finding R8::

   M2              676030        342951           50.73%             0 /  0 /  0
   M3              890910        299000           33.56%             0 /  0 /  0
   M4              680947        373194           54.81%             0 /  0 /  0
   M5              666524        175738           26.37%             0 /  0 /  0
   M6              760215        286498           37.69%             0 /  0 /  0
   M7              926863         29944            3.23%             0 /  0 /  0
   Total          4601489       1507325           32.76%             0 /  0 /  0

Timing after the repair at global route, in the flow's own constraints
(both modes in one, scan enables free)::

   slow  setup WNS   -242.7 ps  TNS  -102592.7 ps
   slow  hold  WNS     10.2 ps  TNS        0.0 ps
   fast  setup WNS     65.4 ps  TNS        0.0 ps
   fast  hold  WNS     10.0 ps  TNS        0.0 ps

Of the 2,269 failing endpoints at SS, 2,187 are scan-enable pins of the
top's flops and 11 the slices' ``scan_en``, ``scan_mode`` and ``rst_n``
pins. The flow leaves ``scan_en`` and ``scan_mode`` free, so that shift
paths get hold repair, and so it times their setup at 1 GHz from the
input delay into every flop's SE pin, and the reset bypass of the
synchronizers in test mode. Both are constant in each sign-off mode, so
these paths exist in neither. They cost repair time and some buffers on
the scan-enable tree, and they hide the real misses in the totals. The
flow constraints should cut their setup in the next top run.

The misses that sign-off will see are the render-backend inputs of the
east slices, as the plan's budget notes expect:

========================== ========= =========
endpoint                   slice NE  slice SE
========================== ========= =========
``rb_rdata_ready``         -58.2 ps  -30.6 ps
``rb_cmd_data``, worst     -36.3 ps  -18.0 ps
``rb_wdata_data``, worst   -5.9 ps   -8.7 ps
========================== ========= =========

They wait for the rebudget after the first flat run.

Detailed routing
----------------

Detailed routing at 8 threads (peak 14.6 GB) took 1 h 51 min and ended
clean after iteration 28, with 863,880 um of wire and 360,579 vias. The
first iteration took 32 minutes; from iteration 10 on, each took one to
two minutes:

========= ==========
iteration violations
========= ==========
0         12,319
1         1,728
2         1,271
3         219
4         188
5 to 9    186
10 to 19  178 to 172
20        16
21 to 27  9 to 4
28        0
========= ==========

From iteration 4 to 19 every violation lay at the west edge of the die, at
x 0.44 to 0.54 um and y 130 to 205 um, where the RB pins of the spine's
west end enter on M4. Each was a short (90) or a spacing violation (84)
between a pin's wire and VDD on M4::

   violation type: Short
           srcs: net:rb1_cmd_data[11] net:VDD
           bbox = (0.4400, 134.7360) - (0.5440, 134.7420) on Layer M4

The west pins are 0.48 um deep. The grid's first M5 strap pair starts at
x 0.300 um, and the M2-to-M5 via stacks on every row put M4 pads under it,
inside the pins' reach. The router found other ways out of those pins only
from iteration 20, and they cost 16 iterations. Starting the M5 straps
clear of the pin depth on the west edge (an offset of 2.7 um, as for M7,
leaves 2.2 um) would remove the conflict; it needs the top to be rebuilt
from its floorplan, and is left for the next top run.

Top run 1: first floorplan and global placement
===============================================

This was the first run of the top flow (``make flow-top-place``), from
synthesis through global placement. The slice is a black box in synthesis and
is placed four times from an early abstract. The abstract has no Liberty view,
so no path into, out of or through a slice is timed. Figures are at global
placement with ideal clocks and placement parasitics, 5% derates and 30 ps of
setup uncertainty. The top's SRAMs have only a typical Liberty view, so paths
through them are estimates.

The run was made twice, because the slice was synthesized again in between.
Run 1a used the abstract of the first slice (182.870 x 143.114 um, from the
slice flow's ``3_2_place_iop.odb``), run 1b that of the second (169.649 x
132.801 um, from the same stage). The die follows the abstract, so nothing in
the scripts changed between them.

Floorplan
---------

The die is two slice widths and the channel across and two slice heights and
the spine up, rounded up to whole sites and rows. The spine keeps the
specification's stated height of 70 um, not the 59 um that its track count
asks for, until a global route without overflow allows it to be narrowed.

=========================== =============================================
item (run 1b)               value
=========================== =============================================
die                         347.328 x 335.610 um
slices                      NW, NE R0 at y 202.809, SW, SE MX at y 0
channel between the pairs   7.903 um
spine                       70.008 um, y 132.801 to 202.809
spine SRAMs                 x 272.7 to 320.0 um, 4.3 um above the spine's
                            south edge, all MY (pins east)
RB0, RB1 pins               422 each in their slices' M6 bands, 64% of
                            the free tracks
RB2, RB3 and unrouted pins  1,356 at the spine's west end on M4/M6, 59%
L2 pins                     1,074 at the spine's east end on M4/M6, 43%
ring, clocks, test          112 on M7 over the north slices
=========================== =============================================

Power grid
----------

The first grid stopped in pdngen::

   [WARNING PDN-0178] Remaining channel (0.0000, -0.0090) - (374.0040, 356.6790) on M5 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

The grid connected the spine's M5 straps to M7 straps. Both layers run north
to south, so they never cross and no via could be made. The M5 straps now
reach the M8 mesh through stacked vias, which also keeps M6 in the spine free
for the buses. The M7 straps join the slices' M6 straps to M8.

The floorplan check then found unconnected M1 rails in two places. The row on
the die's south edge in the channel lost its rail vias at the die edge
(PDN-0195), and the 4-um rows between the two metadata banks held a VDD strap
but no VSS strap. The rows on the die edges are now removed before the taps,
and the pin channel behind each bank is 8 um wide, so that its rows always
hold both straps of the 5.4-um M5 pitch. The floorplan check then passed::

   check: illegal macros: none
   check: unconnected supply pins: none
   check: power grid faults: none

Placement
---------

The first global placement ran routability-driven and had not finished its
inflation loop after 17 rounds, with 22% of the placer's tiles overflowed. The
long nets to the east slices span the west slices, where the placer counts
demand but can move no cell. Routability mode is now off, and congestion is
judged by the global route.

================================ ============ ============ ============
figure                           synthesis    run 1a       run 1b
================================ ============ ============ ============
slice abstract (um)              n/a          182.9x143.1  169.6x132.8
top cells, taps and port buffers 19,035       27,696       27,554
flops (all scan)                 5,733        5,733        5,733
cell area (um2)                  2,877        3,459        3,456
spine utilization, cells + SRAMs n/a          18.2%        19.7%
setup WNS, slow (ps)             n/a          -35.6        +9.6
setup TNS, slow (ps)             n/a          -842.6       0
hold WNS, fast, ideal (ps)       n/a          +3.1         +3.1
================================ ============ ============ ============

The top's own cells exceed the specification's estimate of 14,000 by 36%,
inside the limit of 28,000. The response buffer (6,404 cells), the link
(5,300) and the two request combiners (1,649 each) hold most of them. Taps
and end caps add 3,975 cells and port buffers 1,958.

The worst setup paths start at ``l2_rsp_valid``, which passes seven gates
before the response buffer's registers, behind its 550-ps input budget. In
run 1a they missed by 35.6 ps, and in the smaller die of run 1b they meet
with 9.6 ps. Registering the input at the port would take the path off the
budget::

   550.00  550.00 ^ input external delay
    50.20  699.05 ^ input786/Y (BUFx2_ASAP7_75t_L)
    21.69  720.74 v u_link/_4635_/Y (NAND2x1_ASAP7_75t_R)
    50.12  798.91 ^ u_response/_5364_/Y (AND3x1_ASAP7_75t_R)
    41.59  943.90 v u_response/_8893_/Y (OA21x2_ASAP7_75t_R)

The placed-design check failed with 943 findings in both runs::

   Warning: There are 2 input ports missing set_input_delay.
   Warning: There are 939 unconstrained endpoints.

Every finding follows from the black box or from the reset constraints. 780
are RB outputs and 53 the ring and scan outputs, all driven straight from a
slice pin. 104 are the arbiter's registered request fields, whose only fan-in
is a slice pin. The last two are the reset synchronizers' first stages, since
``rst_n`` and ``ring_rst_n`` have a ``set_max_delay`` but no input delay. The
macro and supply checks passed.

A timing view of the slice was also tried, written by ``write_timing_model``
from the slice's ``3_place.odb``. It left two unconstrained endpoints, but it
put 1.86 ns of clock tree delay on the slice's clock pin, from the clock gates
that drive their registers unbuffered before the tree is built::

   -1863.24 -893.24   macro clock tree delay
            -2008.38   slack (VIOLATED)

Such a view is of no use before the slice has a clock tree, so the top stays
without one for now.

Pins and global route
---------------------

The first pin placement of run 1b put the RB pins in the bands on 76% of the
free M6 tracks. The count of free tracks left out every track under any
supply shape at the pins' height, including the via landings of the grid in
the channel far from the edge. Only shapes that reach the edge are now left
out, which gives 660 free tracks in each band and 64% use.

The global route (``make flow-top-groute``, ten overflow rounds, the flow's
layer adjustment of 0.5) ran on run 1b's placement before that pin fix. It
took 27 minutes and ended with overflow on every layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              450573        354468           78.67%             6 /  1 / 8528
   M4              449010        352768           78.57%             7 /  1 / 11459
   M6              502646        303273           60.34%             7 /  1 / 12639
   Total          3053570       1684332           55.16%            23 / 24 / 41658

   congested gcells in the spine    6332
   congested gcells in the channel  0
   congested gcells in the slices   7904

The specification derives the spine's height at 75% use of M2, M4 and M6,
while the adjustment of 0.5 leaves only half of each layer to the global
router, so the router sees about two thirds of the capacity that the
derivation counts. Half of the congested cells lie over the slices, where
the bands and M7 carry the RB wires and the ring. The spine therefore stays
at 70 um, and the next run routes with an adjustment of 0.25 on M2 to M7
before the height is revised.

Not done
--------

* The slice has no Liberty view at the top, so slice ports are untimed and
  the check's unconstrained endpoints stay until a view from the slice's
  clock tree stage or later is read.
* The global route has not been repeated on the final pin placement, and no
  overflow-free route exists yet (review finding R8 stays open).
* Timing repair, clock tree, pin access and routing of the top were not run.

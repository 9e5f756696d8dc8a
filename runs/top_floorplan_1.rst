Top run 1: first floorplan and global placement
===============================================

This was the first run of the top flow (``make flow-top-place``). The slice
is a black box in synthesis and is placed four times from an early abstract,
written from the slice flow's ``3_2_place_iop.odb`` (182.870 x 143.114 um,
pins placed by the slice flow). The abstract has no Liberty view yet, so no
path into, out of or through a slice is timed. Figures are at global
placement with ideal clocks and placement parasitics, 5% derates and 30 ps of
setup uncertainty. The top's SRAMs have only a typical Liberty view, so
paths through them are estimates.

Floorplan
---------

The die is two slice widths and the channel across and two slice heights and
the spine up, rounded up to whole sites and rows. The spine keeps the
specification's stated height of 70 um, not the 59 um that its track count
asks for, until a global route without overflow allows it to be narrowed.

=========================== ==========================================
item                        value
=========================== ==========================================
die                         373.788 x 356.400 um
slices                      NW, NE R0 at y 213.286; SW, SE MX at y 0
channel between the pairs   7.930 um
spine                       70.172 um, y 143.114 to 213.286
spine SRAMs                 x 293.3 to 340.7 um, 4.32 um above the
                            spine's south edge, all MY (pins east)
top pins                    RB0/RB1 in their slices' M6 bands (69% of
                            the tracks), RB2/RB3 and the 512 unrouted
                            RB pins at the spine's west end (65%),
                            L2 at the east end (51%), ring, clocks and
                            test on M7 over the north slices
=========================== ==========================================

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

================================ ================ =======================
figure                           synthesis        global placement
================================ ================ =======================
top cells                        19,050           27,696 with 4,332 taps
                                                  and 1,958 port buffers
flops                            5,733 (all scan) 5,733
SLVT share                       24.5%            n/a
cell area                        2,880 um2        3,459 um2
spine utilization (cells, SRAMs) n/a              18.2%
setup WNS / TNS, slow            n/a              -35.6 / -842.6 ps
hold WNS, fast (ideal clocks)    n/a              +3.1 ps
================================ ================ =======================

The top's own cells exceed the specification's estimate of 14,000 by 36%,
inside the limit of 28,000. The response buffer (6,404 cells), the link
(5,300) and the two request combiners (1,649 each) hold most of them.

The worst setup paths start at ``l2_rsp_valid``, which passes seven gates
before the response buffer's entry registers, behind its 550-ps input
budget::

   550.00  550.00 ^ input external delay
    66.66  672.52 ^ input786/Y (BUFx2_ASAP7_75t_L)
    57.71  824.19 ^ u_response/_5364_/Y (AND3x1_ASAP7_75t_R)
    30.24  976.57 ^ u_response/_8962_/Y (AO21x1_ASAP7_75t_R)
           -35.63   slack (VIOLATED)

The placed-design check failed with 943 findings::

   Warning: There are 2 input ports missing set_input_delay.
   Warning: There are 939 unconstrained endpoints.

Every finding follows from the black box or from the reset constraints. 780
are RB outputs and 53 the ring and scan outputs, all driven straight from a
slice pin. 104 are the arbiter's registered request fields, whose only fan-in
is a slice pin. The last two are the reset synchronizers' first stages, since
``rst_n`` and ``ring_rst_n`` have a ``set_max_delay`` but no input delay. The
macro and supply checks passed.

Not done
--------

* The slice has no Liberty view at the top, so slice ports are untimed and
  the check's unconstrained endpoints stay until an early view is written.
* The spine's global route result is in the table of runs. Pin access and
  detailed routing were not tried.
* Timing repair, clock tree and routing of the top were not run.

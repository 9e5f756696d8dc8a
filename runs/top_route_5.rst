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

Finish and names
----------------

The first final netlist could not be read by Icarus (``'slice_clock' has
already been declared``), and its final report lost the parasitics of the
slices' clock branch (``pin u_slice_se_clock:8 not found``) and read hold
at -45.2 ps at FF. The clock branch and the trunk's delay chains give 15
cells and their output nets one name, as the slice's clock trim does. The
top's pre-final hook now renames those nets with the slice ECO's procedure
(commit 31ae4f0), and the final report then reads::

   slow  setup WNS   -196.7 ps  TNS  -149426.5 ps
   slow  hold  WNS     12.9 ps  TNS        0.0 ps
   fast  setup WNS     -0.0 ps  TNS       -0.0 ps
   fast  hold  WNS     -0.3 ps  TNS       -0.3 ps

The setup figures again hold the scan-enable paths that no mode has.

Sign-off
--------

``signoff run signoff/phobos_dcc.toml -j 8 --record`` on the final
database of commit 31ae4f0. The groups that failed, with what they found:

=========== ===================================================================
group       finding
=========== ===================================================================
structure   262 constant outputs and 256 unread inputs: bits 31:24 of every RB
            sample and the byte offset of ``l2_req_addr``; listed in cf2e6be
            and passing in ``--only structure,crossings``
crossings   the ring node's core-ready level and its returned view unlisted;
            listed in cf2e6be and passing in the same run
slack       setup -32.0 ps at SS from ``l2_rsp_data[389]`` into the response
            buffer (19 endpoints, TNS -226 ps), output -1.2 ps at
            ``rb2_rdata_data[83]``, hold -0.3 ps at FF at one response register
electrical  76 pins over the 0.32-ns slew limit at SS (worst 0.450 ns)
clocks      clock slew 81.3 ps at TT against 60 ps at 7 metadata registers
equiv       ``u_slice_nw/scan_in[3:0]`` changed since synthesis by the scan
            stitching, which ``[[inserted]]`` cannot list
rtl         652 of 5,715 registers' next states differ from the RTL's
            (``u_link.free_words`` and on), 16 RTL registers without partner
routing     201 shorts of west RB pins to the grid's via-stack pads on M4
lvs         the same overlap, seen as two shorted groups of rb0 pins
ir          3.05% on VDD and 2.24% on VSS at the clear-value SRAM, against 1.5%
drc         M4.AUX.3 and M4.S.1 at the west pins (440), V6.S.1-2-3 in the
            grid's stacked vias from M5 to M8 (5,013)
levels      the slice's own sign-off has not passed
=========== ===================================================================

lock, placement, size, grid, design, parasitics, corners, bench, macros,
gatesim, power (22.5 mW for the top's own logic and SRAMs), coverage,
mutants, exceptions, constrained, sdc and goals passed.

Clock skew
----------

``make clock-skew`` reads the clock arrival at every register and SRAM of
both levels in the flat run. ``clk`` spreads 99.8 ps at SS (473.5 to
573.3 ps) and 87.6 ps at FF, within the 100 ps, and ``ring_clk`` 41.6 ps
and 45.2 ps. The top's own SRAMs are the latest (up to 573.3 ps at SS), and
each slice's registers spread 55.7 ps at SS, above the 40 ps that the
specification leaves the slice.

Flat timing
-----------

``make flat-timing`` read both final netlists, the top's SPEF and the
slice's SPEF for each of the four instances:

====== ====== ========== ========= ==========
mode   corner setup (ps) hold (ps) violating
====== ====== ========== ========= ==========
func   SS     -199.7     +12.9     237
func   FF     +43.6      -1.2      9
shift  SS     +146.8     +12.9     0
shift  FF     +439.7     -1.2      9
====== ====== ========== ========= ==========

Every setup miss at SS is an RB input of an east slice into its ingest pin
registers (``rb2_cmd_data[15]`` into ``u_slice_ne`` at -199.7 ps,
``rb3_cmd_valid`` into ``u_slice_se`` at -195.3 ps). This is the risk that
the plan's budget notes name, and the rebudget's first input. The top's
sign-off, which times the slices through their Liberty views, reads its
worst setup elsewhere (-32.0 ps), so at these pins the views and the flat
run differ by up to about 170 ps. The cause of that difference is not yet
found, and until it is, the flat figures are the ones to close against. The hold
misses are scan inputs inside each slice's request unit, 6 ps worse than
in the slice's own sign-off (+5.0 ps), as the flat reading of a block is
expected to be.

Budget table
------------

``make budget-table`` gives the worst setup slack at SS of each port group
of the four instances in the flat run, against the slice's current budget
(the before column of the rebudget):

=============== ========= ======= ======= ======= =======
group           budget    NW      NE      SW      SE
=============== ========= ======= ======= ======= =======
rb_inputs       650 ps    +137.9  -199.7  +155.4  -195.3
rb_rdata_ready  550 ps    +96.2   +7.3    +109.4  +54.9
rb_outputs      650 ps    +180.1  -22.7   +158.4  -6.4
req_outputs     550 ps    +413.8  +435.4  +377.3  +454.9
req_ready       450 ps    +185.9  +125.9  +183.9  +175.6
rsp_inputs      350 ps    -32.0   +253.2  -42.2   +252.6
rsp_ready       550 ps    +467.4  +470.8  +472.1  +478.7
rst_n           500 ps    +453.8  +421.8  +440.2  +409.3
=============== ========= ======= ======= ======= =======

The east slices' RB inputs reach their pins up to 729 ps after launch,
against the 650-ps budget, and miss by up to 199.7 ps in all. The west
slices' response inputs reach theirs up to 553 ps after launch, against
350 ps, and miss by up to 42.2 ps. The two groups miss in opposite pairs
of instances, so the rebudget has to take time from groups with room
(req_outputs and rsp_ready have over 370 ps in every instance) or the top
has to drive the long wires harder.

Scan shift
----------

``make scan-shift-top`` shifts through every chain of the final top
netlist with the slice's final netlist in all four places (4,705 s in
Icarus). All four chains pass: 12,138, 12,148 and 12,140 flops on ``clk``
and 791 on ``ring_clk``, each through its part of the four slices.

Top run 6: register arrays, grid clear of the edge pins, SRAM feed
=================================================================

This run rebuilt the top from synthesis to GDS on the views and GDS of
slice run 12, at 8 threads (commit f3ba2f1). It carries the fixes for the
sign-off failures of top run 5 that need a new synthesis or floorplan.

Changes
-------

Register arrays. The front end reads each unpacked array of the top (the
response buffer's entries, the link's queue and decode credits, the
arbiter's read state) as a memory, and the memory passes of synthesis then
merged words and folded registers into read ports. The netlist named the
response buffer's age matrix ``entry_older[0][1]`` to ``entry_older[0][14]``
and held six anonymous flip-flops in the link, so the register comparison
with the RTL could not pair them::

   fail registers: 652 of 5715 registers' next states differ from the RTL
   note: 16 registers of the RTL have no partner: u_response.entry_older[3][2], ...
   note: 6 registers of the final netlist have no partner: u_link._8694_, ...

``synth_canonicalize.tcl`` now maps every memory to flip-flops, one per
element, before synthesis. A trial synthesis of the top with the change,
compared by ``signoff --only rtl`` on a database made from its netlist,
proved 5,740 of 5,744 registers and passed (the other four rest on the
random runs). A SAT comparison of the link alone, RTL against the run 5
netlist over 8 cycles from reset, found no difference, so the run 5
failure was one of matching, not of function.

Grid. The first M5 strap pair now starts at 2.0 um instead of 0.3 um, so
the M4 pads of the M2-to-M5 stacks under it stay clear of the 0.48-um west
and east edge pins (run 5: 201 shorts, two LVS short groups, 440 M4
markers). The stacks from M5 to M8 take a cut pitch of 80 nm, which gives
their V6 cuts 48 nm of spacing against the 45 nm of the rules (run 5:
5,013 V6.S.1-2-3 markers at 34 nm).

SRAM feed. The SRAMs' supply pins are 0.096-um M4 stripes. Each SRAM now
has M5 straps of its own at 1.08 um over it, connected to M4 and to the
M8 mesh, and the 6-um clear-value SRAM is placed across one M8 strap of
each rail (floorplan: y 167.136 um instead of 164.976 um). A static
analysis of the floorplan's grid with only the three SRAMs drawing current
showed the effect before the run:

================================== ============= =============
SRAM power per instance            run 5 grid    run 6 grid
================================== ============= =============
0.5 and 1.5 mW (specification)     4.2 mV        1.9 mV VDD, 2.4 mV VSS
3.3 and 4.3 mW (sign-off's figure) 21.1 mV VDD   11.6 mV VDD, 12.0 mV VSS
================================== ============= =============

Sign-off's IR check adds the specification's SRAM power to the power that
the kit's SRAM Liberty gives (2.8 mW for each of these instances), so it
draws 3.3 mW at the clear-value SRAM and 4.3 mW at each metadata bank,
not the 0.5 and 1.5 mW of the specification. Run 5's 21.4 mV at the
clear-value SRAM came from that figure.

Flow constraints. ``scan_en`` and ``scan_mode`` take ten core cycles of
setup inside ``clk`` in the flow only. In run 5 the flow timed them at
1 GHz into 2,187 scan-enable pins, which put its setup totals near
-100 ns at global route and took repair away from the real paths. The
placed design now reads -0.9 ps of setup at SS in the flow's constraints,
against -242.7 ps before.

Names. The clock tree's own buffers and delay chains give their nets
names of their own, and the rename before the final report found
nothing::

   names: renamed 0 nets that shared an instance's name

Slew. A repair of slews after the timing repair at global route found 32
nets over the slew target and buffered them with four buffers.

Flow results
------------

Timing in the flow's constraints (both modes in one, slices by their
views):

=========================== =========== =========== ========== ==========
stage                       SS setup    SS hold     FF setup   FF hold
=========================== =========== =========== ========== ==========
placement                   -0.9 ps     +17.1 ps    +174.9 ps  -20.9 ps
clock tree and repair       -3.1 ps     +18.0 ps    +178.8 ps  +9.6 ps
global route and repair     -133.9 ps   +10.8 ps    +121.8 ps  +9.9 ps
final, extracted            -31.1 ps    +11.0 ps    +171.9 ps  +5.9 ps
=========================== =========== =========== ========== ==========

Hold repair inserted 3,523 buffers at the clock tree and 304 at global
route. The setup misses at global route are the east slices' RB inputs
(``rb2_cmd_data[8]`` into ``u_slice_ne`` -133.9 ps), which the global
route parasitics show and the placement estimate did not.

Global route had no overflow (M2 52.1%, M4 54.8%, M6 36.6%). Detailed
routing ended clean after its sixth iteration in 1 h 22 min (violations
11,858, 1,021, 7, 3, 3, 3, 0), with 855,954 um of wire and 348,245 vias.

Slew at the slice pins
----------------------

The flat timing of run 5 missed setup at SS by up to 199.7 ps at the east
slices' RB inputs, where the top's sign-off through the slice's views saw
none. One path, ``rb2_cmd_data[15]`` into ``u_slice_ne``, timed stage by
stage in both ways, gives the reason. The top's wire to the east slice
(55 fF, 9.1 kOhm) reaches the slice pin with a slew of 703 ps. The slice's
first cell there is a hold buffer (HB4xp67) whose delay rises from 151 ps
at the 36-ps slew of the view's characterization to 370 ps at 709 ps. The
view's setup arcs are single values with no slew index, and its pins carry
no slew limit, so neither the top's repair nor its sign-off sees the slew.
Of the 227 RB input pins of each slice, 87 at ``u_slice_ne`` and 93 at
``u_slice_se`` see more than 320 ps, and none at the west slices.

The fix needs a slew limit on the slice view's input pins (so that the
top's repair buffers those wires) and the slice's RB inputs timed at that
slew. Both change the slice's views, so they wait for the next slice run.

Sign-off
--------

The full sign-off run (``signoff run signoff/phobos_dcc.toml -j 8``) ended::

   SIGNOFF FAIL phobos_dcc (not signed off): 19 passed; failed: routing, drc, lvs;
   open: equiv, rtl, ir, slack, clocks, electrical, levels

Routing, DRC and LVS fail only because their pending rows from run 5 found
nothing left to fail (``nothing fails under the pending row ...: remove the
row``), so the rows are removed: the grid change cleared the shorts, the
M4 markers and the V6 spacing markers.

================ ======================================== ===================================
item             top run 5                                top run 6
================ ======================================== ===================================
setup, SS func   -32.0 ps, 19 endpoints (l2_rsp_data)     -30.0 ps, 52 endpoints (east RB inputs)
hold, FF         -0.3 ps                                  met
slew, SS         76 pins (worst 0.450 ns)                 9 pins (worst 0.363 ns)
clock slew, TT   81.3 ps, 7 pins                          89.8 ps, 7 pins
routing shorts   201                                      0
LVS              2 shorted groups                         clean
DRC beyond stock 5,453 markers                            0
IR drop          3.05% VDD at the clear-value SRAM        4.08% VDD at u_slice_se
rtl              652 registers unproved                   registers pass; 4 scan pins of u_slice_nw
================ ======================================== ===================================

The IR figure now includes the slices' own power at the top, and its worst
point is inside a slice's footprint, no longer at the SRAMs.

Flat timing (``make flat-timing`` on this run's netlist and slice run 12):
func SS setup -206.1 ps over 219 endpoints and hold -2.0 ps over 4,
func FF hold -1.6 ps over 7, shift SS hold -2.0 ps, shift FF hold -1.6 ps,
setup met elsewhere; the RB slew above is
the cause of the setup figure. The top's scan shift simulation passed on
all four chains through this run's netlist.

Not run on this database: budget table, skew across the hierarchy and the
level figures.

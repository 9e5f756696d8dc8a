Top run 11: the repaired top on slice run 22
============================================

Top run 11 takes the top from synthesis to GDS on twelve threads, on slice
run 22's views and GDS, in slice run 22's build folder. It carries the
repaired top RTL (7b7f9aa: clear answers wait behind the slice's older L2
beats), a new ECO stage on the routed database (80e0278, corrected in
124b885), and a fix in the slices' clock branch
(a7d9ba2).

Start and restart
-----------------

The first start, on commit 9f54a82, stopped in the tree stage: the slices'
clock branch puts each side's node 10.8 um in from the slice clock pins'
column, and the west node, at x = 95.7 um, fell on the clear-value SRAM
(83.0 to 97.6 um), whose place follows the slice's write-data pins. Commit
a7d9ba2 steps both nodes in by whole sites until neither node nor middle
repeater is within 1 um of a macro; they now stand 14.04 um in. The run went
on from the tree stage, since synthesis, floorplan and placement were
unchanged.

Figures by stage
----------------

=================== ============ ============ ============ ============
stage               setup SS     hold FF      cells        SLVT
=================== ============ ============ ============ ============
synthesis                                     19,182       26.5%
placement           +14.0 ps     -19.9 ps     30,482       15.9%
clock tree          -7.5 ps      +9.7 ps      33,888       14.1%
global route        +0.6 ps      +10.0 ps     35,164       13.6%
=================== ============ ============ ============ ============

Cells count taps, fill and port buffers; the SLVT share is of the logic
cells. The tree stage added 2,996 hold buffers, and the repair after global
route 695 more. The slices' clock branch took 8 delay cells at the tree
stage; after global route the slice registers' mean was 4.2 ps early at SS
and 13.8 ps late at FF, with the four slice pins within 1.7 ps of each other
at SS.

Global route needed 17 of its 30 extra iterations to remove overflow on the
RB 1 write-data wires that cross the south-west slice near the die's west
edge, and ended with none (34.0% of resources, 937,416 um). Detailed route
reached 0 violations in its 13th iteration after 48 min, with 866,443 um of
wire and 395,562 vias.

ECO
---

The first ECO read the constraints without marking the tree as built, so
the port budgets counted from the ideal clock: it read setup -461.2 ps and
hold -416.0 ps and listed 2,563 swaps. The final stage that followed was
stopped, and the ECO was run again from the kept routed database with the
constraints read as sign-off reads them; it now stops when the routed
timing is that far from global route's. The second ECO read setup +25.0 ps
at SS and hold -3.9 ps at FF in the functional mode, swapped no cell for
setup, and slowed 3 cells for hold, which left hold at -1.9 ps. The hold
search named 7 cells that it could not find in the database by those
names, all of them response data registers (``u_response/rsp_data[*]``),
which keep their variant in any case.

Final and quick sign-off
------------------------

The final stage with the three swaps wrote the GDS at 18:37. A sign-off of
the groups slack, clocks, electrical, levels, structure and grid on commit
124b885 passed structure, grid, clocks and electrical (the last two against
the pending rows of top run 10, which commit 335747c removes). Setup is met
in both modes at every corner (+32.5 ps at SS, ``l2_rsp_valid`` into
``u_response/entry_slice[3][0]``; top run 10: -18.1 ps). Hold at FF misses
by 3.1 ps at 22 of 14,846 endpoints in both modes, on the top's RB
write-data paths into the slice pins (worst ``rb0_wdata_data[141]`` to
``u_slice_nw/rb_wdata_data[109]``). Clock slew is at most 39.2 ps at TT,
and the top's port registers spread at most 22.0 ps from their mean at SS.
Levels stays open while the slice's own sign-off is open.

Flat timing
-----------

``make flat-timing`` on both final netlists with slice run 22's SPEF in every
slice::

   func   SS      setup          -0.2           -0.2            1
   func   SS      hold           22.5            0.0            0
   func   FF      setup         152.6            0.0            0
   func   FF      hold          -12.1         -305.6           66
   shift  SS      setup          63.1            0.0            0
   shift  SS      hold           22.5            0.0            0
   shift  FF      setup         359.7            0.0            0
   shift  FF      hold          -12.1         -305.6           66

The setup miss is ``l2_rsp_valid`` into ``u_response/entry_slice[3][0]``
(top run 10: -45.5 ps at 71 endpoints). The hold misses run from the top's
response data registers into the slices' decoder input registers (worst
``u_response/rsp_data[135]`` to ``u_slice_se/u_decoder/in_data[135]``), as
in top run 10 (-7.8 ps), and the top's own sign-off, timing the slices by
their views, does not show them.

Budget table
------------

``make budget-table`` on the same netlists fails ten items in its FF
session and none at SS: hold slack -7.6 and -12.1 ps for the response inputs of
``u_slice_ne`` and ``u_slice_se``; outside delay under the minimum for the
response inputs of those two slices (0.7 and -8.0 ps against 40 ps), the RB
inputs of ``u_slice_nw`` and ``u_slice_sw`` (-9.6 and -12.1 ps against
10 ps) and the request outputs of ``u_slice_nw`` (-2.6 ps against 0 ps);
and over the budget for ``rb_rdata_ready`` of ``u_slice_ne`` and
``u_slice_se`` (628.7 and 614.6 ps against 550 ps) and the ring outputs of
``u_slice_ne`` (2,202.7 ps against 2,000 ps).

Skew across the hierarchy
-------------------------

``make clock-skew`` on both final netlists with slice run 22's SPEF::

   clk       all levels  all         44130      454.4      532.4      503.5       78.0
   skew: PASS within 100.0 ps at SS
   clk       all levels  all         44130      262.7      335.9      307.1       73.2
   skew: PASS within 100.0 ps at FF

Each slice's registers spread 51.1 ps at SS and 41.8 ps at FF against the
slice's 40 ps.

Sign-off
--------

The full sign-off ran on commit 335747c with ``--record`` on twelve jobs in
about 30 minutes: SIGNOFF FAIL with 26 groups passed, among them drc,
routing, equiv, rtl, structure, grid, IR, power, clocks, electrical, bench,
coverage, mutants and gatesim. Slack (the hold miss above) and levels (the
slice's sign-off is open) were open under their rows. LVS failed on two
supply shorts, one of them on a net that reaches ``rsp_data[163]``, a net
that slice run 22's own shorts name; no pending row covered it at that
commit, and the row added afterwards has not been through a sign-off run.

Scan shift
----------

``make scan-shift-top`` shifted every chain through the final netlists of
top run 11 and slice run 22 in 4,242 s: chains 0 to 2 on clk with 14,700,
14,700 and 14,711 flip-flops and chain 3 on ring_clk with 791, none failed.

After this run, commit d5ae52c folded the node search's macro test into the
tree buffers' macro check without changing its results; top run 11 was not
built again with it.

Phobos-DCC run history
======================

The slice and the top were built in numbered runs, and this history follows
them from RTL freeze on.
``runs.csv`` lists every run with its figures, and each run named here has a
record of its own in this folder. Figures on paths through an SRAM rest on
the kit's typical-only Liberty view and are estimates.


RTL freeze
----------

The RTL was frozen at commit c69df0c. Its one change after commit d931e6a
enables the response buffer's entry clock gates from the entry state alone,
because top run 3 timed ``l2_rsp_valid`` into those gates at -115 to
-150 ps (top run 3 has a row in ``runs.csv`` and no record).
``signoff run --only lock,design,bench,coverage,mutants`` of the top passed
on that commit. The RTL and the testbench stayed as frozen up to commit
aba61b6, on which slice run 15 and top run 8 were built.


Slice route, runs 11 to 13
--------------------------

Slice run 11 (commit 252e3d8) routed clean after 14 iterations of detailed
routing, with the kit's delay cells for hold repair (``slice-11.rst``). Its
full sign-off then stopped in six groups on one error. The clock trim after
the tree named its delay cells and their output nets alike, which Verilog
readers refuse.

Run 12 added an ECO stage on the routed database that renames those 89 nets
and leaves the routing as it is, and the full sign-off of that database
passed 23 groups (``slice-12.rst``). A repair of the setup and slew misses
was tried in the same stage. Detailed routing on the loaded database routed
every net again, so the repair would cost a full detailed route, and it was
taken out.

Run 13 swapped 128 cells on the routed database to their SLVT variants,
which share the layout. Setup at SS went from -53.6 to +10.4 ps and two of
the five slew nets cleared, with no wire moved (``slice-13.rst``).


Top run 7 and the budget table
------------------------------

Top run 7 was built on the views of slice run 13 (``top_route_7.rst``). Its
flat timing missed setup at SS by 45.1 ps, and the budget table's before
column, on the old budgets, read these misses at SS:

============= ========== ============
group         instance   setup slack
============= ========== ============
RB inputs     u_slice_ne -7.7 ps
RB outputs    u_slice_ne -45.1 ps
============= ========== ============

Its sign-off read 4.08% and 2.97% of static IR drop, and the rtl check left
four registers of the ring node undecided.


Rebudget, slice runs 14 and 15
------------------------------

The slice constraints took the budgets derived again from the flat run of
top run 7 (Phobos-DCC specification, section Budgets, Timing):

=================== ========== ===============
port group          budget     minimum delay
=================== ========== ===============
RB inputs           740 ps     10 ps
RB outputs          780 ps
response inputs     620 ps     40 ps
=================== ========== ===============

Slice run 14 on these budgets stopped in detailed routing at 11 violations
in the decoder's clock hub (``slice-14.rst``). Run 15 thinned that hub out
during global placement and routed clean after 19 iterations
(``slice-15.rst``).

For the top, the flow now balances the top's registers to the slice
registers' mean insertion again after global route, gives each SRAM a clock
buffer of its own, builds a stronger grid over the slices and moves far input
port buffers to their pins. A trial top on early slice views took these changes
through detailed route (``top_trial_1.rst``, ``top_trial_2.rst``):

=================================== ===========
figure                              top trial 2
=================================== ===========
setup, SS                           +14.7 ps
hold, FF                            +0.7 ps
IR drop, VDD (flow's own analysis)  1.24%
IR drop, VSS (flow's own analysis)  1.31%
=================================== ===========


Slice run 15
------------

The slice of run 15 (commit aba61b6), built on the rebudgeted constraints,
was routed to GDS. Its full sign-off passed 25 groups: lock, placement, size,
structure, design, grid, lvs, equiv, parasitics, corners, crossings, power
(35.5 mW), routing, ir, bench, coverage, macros, gatesim, exceptions,
constrained, clocks, sdc, drc, mutants and rtl. Setup was met (+3.0 ps at
SS), and the slew misses of run 13 were gone. Electrical was reported failed
only because its pending row for run 13's slew nets had nothing left to
cover. With that row removed and the hold miss listed, a second full run of
the same database gave SIGNOFF OPEN, with 26 groups passed, electrical among
them, and slack open on its pending row.

The slack group missed hold at FF by 8.0 ps at one of 16,560 endpoints, in
both modes. The path runs from the RB input ``rb_wdata_valid`` into
``u_ingest/data_pin_valid``. The register's clock leaf buffer is 80 ps behind
its driver on a net whose vertical wires global route put on M3, so the
register is clocked 64 ps after the registers' mean. Setup at SS leaves the
path 15 ps, less than one delay cell takes.


Top run 8
---------

Top run 8 (commit aba61b6) was built on slice run 15's views and GDS
(``top_route_8.rst``). It routed clean, met setup into and out of the
slices, and its sign-off passed 21 groups, among them routing, LVS, clocks,
gatesim, coverage and mutants. The groups that are open or failed:

* ``slack``: hold at FF missed by 7.1 ps at 27 L2 response inputs into
  ``u_response``, and setup at SS by 6.0 ps at one L2 output.
* ``electrical``: 6 data pins were over the slew limit at SS (worst
  0.355 ns), behind input port buffers that the placement now moves to their
  pins.
* ``ir``: 1.507% on VDD against 1.5%, and VSS passed. The check adds the
  specification's SRAM power to the kit's SRAM Liberty power, which the
  pending row explains.
* ``drc``: 63 markers of the M9 width rule (at most 2.0 um) on the 4.4-um M9
  straps of the new grid, which must be split.
* ``clocks``: failed only on its pending row, which had nothing left to
  cover and was then removed.
* ``levels``: the slice's own sign-off was OPEN.
* ``rtl``: four registers of the ring node were reported as undecided, as in
  top run 7.
* ``equiv`` and the rtl macros check: the top's scan stitching rewires
  ``u_slice_nw/scan_in``, which the command's ``[[inserted]]`` list cannot
  name. These are ``tool:`` rows, tried again in run 8, and the top's scan
  shift simulation stands in.

Flat timing across both levels met setup in every mode and missed hold at
FF by 1.8 ps on 7 scan paths. The budget table's after column was positive
everywhere. Skew across both levels was 117.6 ps at SS and 136.0 ps at FF,
and the four slices' register means differed by 49 ps.


Testbench figures and surviving mutants
---------------------------------------

In the sign-off runs of slice run 15 and top run 8 the sustained workload gave
33.00 cycles a tile for the worst slice, and the decode latency was 10 in the
workload and at most 11 over latency seeds 1 to 40.

The mutants that survived those runs, each with the reason found (no test can
separate them from the specification as it stands):

* ``dcc_slice_regs`` ``tiles_raw[27]`` stuck at 0. The counter's bit 27 is
  reached only after 2^27 raw tiles, more than 30 hours of simulation.
* An inverted clock on the packer's entry 0 clock gate. The entry takes the
  same staging word half a cycle early, and no port changes in any cycle.
* ``dcc_decoder`` ``in_done`` inverted for ``slot_write_count``. Only a clear
  answer that waits for a busy decoder is delayed (8 cycles after the
  previous read's last beat instead of 5, with correct data), and the
  specification bounds no gap between read tiles.
* ``dcc_plane_eval`` ``no_planes`` stuck at 0. A plane-less write that finds
  the slice idle takes 41 cycles from its first to its last data beat
  instead of 34, and the specification then stated the encode rate as a
  mean.
* ``dcc_decoder`` ``low_word_done`` in ``in_started``. The term is redundant
  with the staging count, which is non-zero whenever the term could be 1.

The same probes showed that the first one-plane tile after idle takes 43
cycles from its first to its last data beat. That is above 40 if the limit is
read per tile rather than as the sustained rate, and it was listed in
``signoff/pending``.


After top run 8
---------------

Top trial 3 (``top_trial_3.rst``) took the top to global route on slice run
15's views with two changes, landed in commit aeb804e. A matched clock tree
from the spine's centre brings the four slice ``clk`` pins within 1.9 ps of
each other at global route, where the slices' register means differed by
about 49 ps in top run 8. The top's scan segment now follows the last slice
of each chain, so no slice pin is rewired. On a copy of top run 8's database
with the four ``u_slice_nw/scan_in`` pins put back on their ports, the rtl
check passed its macros and registers. The trial was not routed in detail.

Two RTL changes then bound the encode time of each tile. Commit 03c21f8
brings the first tile after idle to 32 cycles (43 before), and commit c1ba89f
adds the packer's beat register ahead of the request port. The testbench now
judges every compressible tile and fails a run on each tile over the bound.
On the RTL of commit c1ba89f it gives these figures:

========================= ==========================================
figure                    commit c1ba89f
========================= ==========================================
encode rate, worst slice  32.13 cycles a tile (``+test=workload``)
decode latency            9 in the workload, at most 11 in the
                          latency run
first tile after idle     32 cycles
========================= ==========================================

Two kinds of tile still miss the per-tile bound. Tiles after a raw tile,
while all four slices send raw bursts, take up to 63 cycles (``+test=raw``
and ``+test=cases``). Tiles after a tile whose last beats bring new entries
take 33 cycles against 32 (``+test=planes``) and 45 against 40 (the held
pairs of ``+test=cases``). No layout run has been made on this RTL yet.


Slice runs 16 to 18 and top runs 9 and 10
-----------------------------------------

Slice run 17 (``slice-17.rst``) routed the new encode RTL clean, but its
netlist failed gate-level runs from one random start. Synthesis had recoded
the packer's unreset ``step_meta`` as a state machine, which powered up
outside its codes. Commit bc4773c turns recoding off at both levels. Slice
run 18 (``slice-18.rst``) carried that fix and stopped at global route:
the RB pin registers were clocked far from the register that the port
budgets count from, and hold repair after the tree crowded their corner.

Top run 9 (``top_route_9.rst``) showed that a balance made at SS alone
leaves the slices about 80 ps late at FF. Top run 10 (``top_route_10.rst``)
repeats the run from the clock port to the spine's centre and balances at
both corners. Skew across both levels is 80.0 ps at SS and 85.1 ps at FF,
within the 100-ps budget for the first time.

Slice run 18 also showed where the slice's hold buffers come from. About
5,300 of its 7,769 after the tree were on scan shift paths, because chains
stitched by location alone alternated between gated branches. With each
clock's registers kept together in the chains (commit 19976c3) the same
floorplan needs 572.


Slice run 21
------------

The encode-time misses had one root: the slice took a tile's first data
beats before it could take the rest at full rate, so the previous tile's held
cycles, the staging hold behind a slow packer and a full order queue all fell
inside the tile. Commit eb36d34 holds ``rb_wdata_ready`` low before a tile's
first beat until the tile can stream to its end. Every tile in the testbench
now meets its bound, for a gap of two or three cycles between back-to-back
tiles (34.67 cycles a tile in the workload). The same commit holds the ring
node's answer until the ring side has captured it, and commit 7b7f9aa keeps
clear answers behind older L2 beats. Slice run 21 (``slice-21.rst``) lays
out that RTL.

Slice run 21 ended in detailed route when its build folder was lost, and
slice run 22 (``slice-22.rst``) built the same inputs again. It is the first
slice since run 15 to meet setup and hold at sign-off (+2.5 ps at SS, +2.7 ps
at FF), with power, IR drop, clocks, the bench, coverage, mutants and the
gate-level runs passing. Its detailed route stopped at the 40-iteration limit
with 7 violations among the hold buffers by the response-data pins, so
routing and LVS stay open.

Top run 11 (``top_route_11.rst``) is built on slice run 22's views. Its first
start stopped in the tree stage, where the slice branch's west node fell on
the clear-value SRAM, whose place follows the slice's write-data pins and
now reaches 97.6 um; commit a7d9ba2 steps the nodes in until they are clear of the macros.
The top also gained an ECO stage of threshold voltage swaps on the routed
database.

Slice run 23 and top run 12
---------------------------

The tile gate of commit eb36d34 waited for an empty write-data buffer and
then for the registered ready, so the held cycles of a tile and the gate's
two cycles were paid one after the other. Thirty tiles whose beat 0 brings
eight new entries started 41 cycles apart, over the encode rate of 40.
Commit 6fd51a4 opens the gate while at most two beats of the earlier tile
are left for the merge loop, and the testbench's new run ``rate_held``
(commit 5c1f579) measures 38.97 cycles on that stream and 39.76 on the worst,
where beat 31 brings seven. Slice run 23 (``slice-23.rst``) lays out that
RTL. Its detailed route ended clean after ten iterations, where run 22 had
stopped at its limit with seven violations. The slice's pins are placed
again in every slice run, so the top was laid out again as top run 12 on
slice run 23's views.

Slice run 24 and top run 13
---------------------------

The gate of commit 6fd51a4 could close again in the cycle in which a tile's
first beat was in flight, when the merge loop held on a late beat of the
earlier tile, so the next tile stalled for one cycle after its first beat and
took 33 cycles where 32 apply. Commit ee67ed6 lets the gate decide once per
tile, and the testbench's new run ``late_keys`` sends tiles of one depth
behind a tile whose new keys come in any of beats 16 to 31; it fails on the
earlier RTL and passes on the new one. Top run 12 had also missed setup at
the read-data ready of the far slice, because slice run 23 left that pin's
path as it fell under a loose budget; commit 6a132f0 raises the budget to the
worst context plus 12 ps (680 ps), and slice run 24 (``slice-24.rst``) shortened the
path, so that its SS view asks -37.3 ps of setup at the pin instead of
79.4 ps. Slice run 24 places its pins again, and top run 13 lays out the top
on its views. Its first global route kept 77 overflows where the west RB
write lanes enter the west slices' port bands, and commit 4bfdc1b holds back
less of M5 to M7 before it routes again.

Slice run 25 and top run 14
---------------------------

The top's pin placement of top run 13's flow, run again on the new floorplan,
put two north pins on M5 37 nm above the end of a supply strap, where the
layout rules ask 40 nm (M5.S.2), as in the top GDS of commit 6ca5541: the pin
placement left out only tracks under straps that reached within the pin
depth, and pdngen had ended that strap at its last via. Sign-off's drc reads
a sample of the top's windows and had not read that one. Commit 6f04149
keeps pins off every supply shape of their layer within the pin depth and
0.1 um of the edge. The flow's deck also marks none of the layout rules that
depend on edge lengths on M2, M3, M8 and M9; ``make short-edges`` (427a03a)
measures them over the whole die. On the flow's small example design the
stock grid's M3 via pads came 21 nm from signal wires where 25 nm apply, and
commit 426669d keeps routing clear of the pads by obstructions before
detailed route. Slice run 25 (``slice-25.rst``) and top run 14
(``top_route_14.rst``) are routed with both changes, and neither has a gap
under its minimum at short edges. Top run 14 first missed hold by 5.5 ps at
the response data pins of one slice; commit 6776f68 lets the ECO stage slow
the launching registers, which it had not found by their names.

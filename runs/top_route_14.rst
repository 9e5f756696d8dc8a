Top run 14: the top on slice run 25
===================================

Top run 14 takes the top from synthesis to GDS on twelve threads
(``TOP_CORES=12``), on slice run 25's views and GDS, in slice run 25's build
folder, at commit 6f04149. Top RTL and constraints are those of top run 13.
Two flow changes are new:

* The top's pin placement keeps pins off every supply shape of their layer
  that comes within the pin depth and 0.1 um of the edge, via pads
  included, with two tracks of clearance (6f04149). pdngen ends an M5
  strap at its last via; in the previous pin placement two north pins on M5
  (``ring_out_data[40]`` and ``[39]``) sat 37 nm above the end of the VSS
  strap at x 174.74 um, where M5.S.2 asks 40 nm. Placing the pins again on
  this run's floorplan, no pin lies within 0.1 um of a supply shape of its
  layer apart from one M3 pin 67 nm beside an M3 via pad (M3 asks 25 nm).
* Before detailed route, the 32,880 M3 via pads of the supply grid get
  obstructions that keep routing at the layout rules' gaps from their short
  edges (426669d).

From synthesis to GDS the run took 1 h 36 min. Global route had no
overflow (30.8% of resources, M4 the fullest at 53.4%, 911,445 um of wire).
Detailed route fell from 13,113 violations to 54 in its fourth iteration
and cleared in its eighth (top run 13: 11 iterations).

Figures by stage
----------------

=================== ============ ============ ============ ============
stage               setup SS     hold FF      cells        SLVT
=================== ============ ============ ============ ============
placement           +27.0 ps     -24.2 ps     30,509       15.9%
clock tree          +8.9 ps      +9.8 ps      34,593       13.8%
global route        +10.5 ps     +10.0 ps     35,375       13.5%
=================== ============ ============ ============ ============

Cells count taps, fill and port buffers; the SLVT share is of the logic
cells.

ECO
---

The ECO stage read setup +25.5 ps and hold -5.5 ps at FF after routing,
at 30 response data pins of ``u_slice_ne`` (``u_response/rsp_data[85]`` to
``u_slice_ne/rsp_data[85]`` the worst); top run 13 met hold there by
0.17 ps, and what moved between the runs was not read. The first pass of the stage swapped 20
cells and left hold at -5.5 ps: its search could not find the launching
registers by the names that STA prints, and it left registers at their
variant. With commit 6776f68 the stage ran again on the same routed
database: 31 launching registers from LVT to RVT and 20 buffers, which left
hold at 0.0 ps and setup at +25.5 ps in the stage's own reading.

Short edges
-----------

``make short-edges`` on the final GDS (the slice merged in all four places)
finds no gap under its minimum on M2, M3, M8 and M9.

Sign-off
--------

The full sign-off on commit 6776f68 with ``--record`` (ten jobs, 56 min,
beside the run below) gave SIGNOFF OPEN with 28 groups passed; only levels
is open, since the slice's own sign-off is open. drc read 238 of the die's
1,190 windows and found no violation (362,859 markers in the rules that
stock blocks break too); routing and LVS are clean.

======================= ============ ============ ============
slack, func mode        SS           TT           FF
======================= ============ ============ ============
setup                   +15.8 ps     +133.8 ps    +193.6 ps
hold                    +10.8 ps     +12.6 ps     +0.01 ps
======================= ============ ============ ============

Shift mode meets setup by 334.5 ps at SS and has the hold of func mode. IR
drop reads 1.28% (8.93 mV) on the worse rail at 161.3 mW.

``signoff run signoff/phobos_dcc.toml --only drc --seed 3`` on the same GDS
(a draw whose windows hold the north pins) passed: 238 windows, no
violation.

Not run on this top: ``make flat-timing``, ``make budget-table``, ``make
clock-skew``, ``make level-figures`` and ``make scan-shift-top``; their
figures in the README and in ``signoff/pending`` are top run 13's with slice
run 24.

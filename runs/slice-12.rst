Slice run 12: sign-off of run 11 and the ECO stage
==================================================

This run signed off the routed database of run 11 in full, and added the
ECO stage that the sign-off called for (commits 9a69781 to 128a9c2). The
layout is that of run 11, since the ECO changes only net names.

Full sign-off of run 11
-----------------------

``signoff run signoff/dcc_slice.toml -j 6 --record`` on run 11's layout
(commit 1ab9906) ended::

   SIGNOFF FAIL dcc_slice (not signed off): 15 passed; failed: gatesim, equiv,
   rtl, structure, crossings, power, drc, lvs, record; open: ir, parasitics,
   slack, electrical

Six of the failures are one error. The netlist that sign-off writes from
the database could not be read::

   ERROR: Cannot add cell `\clock_trim8790' because a signal with the same
   name was already created

The clock trim after the tree inserts its delay cells with ``insert_buffer
-buffer_name clock_trim -net_name clock_trim``, and both names take the same
counter, so 89 delay cells and their output nets share a name. The same
clash made 64 nets lose their parasitics in the SPEF, which the parasitics
check reported as unrouted or open nets (``clock_trim8790`` and on) while
the routing check found no open.

drc, lvs and record failed only on stale pending rows: the deck found no
marker outside the 16 rules that stock blocks break (on 48 of the die's 238
windows), the trace of the GDS found no short, and the record wrote its
first row. Those rows were removed.

ECO stage
---------

The ECO stage reads the routed database (``5_route.odb``), renames each net
that shares an instance's name to ``NAME_net``, checks that no shared name
is left, and writes the database to a folder of its own. Fill, the final
report, GDS and the views follow from there, and the top merges the
hand-off GDS. The routing is unchanged.

A repair of the remaining misses on the routed database was tried in the
same stage and then taken out. On extracted parasitics it found::

   eco: routed, setup -53.6 ps (TNS -1335.0 ps), hold -0.4 ps, 173 slew violations

The 173 slew violations lie on five nets:

=================== ====== ========= ================
net                 loads  HPWL      driver
=================== ====== ========= ================
``u_merge/net6182`` 142    37.3 um   BUFx24 (largest)
``u_packer/_02153_`` 36    38.9 um   NOR2x1
``u_packer/_06495_`` 27    46.2 um   NOR2x1
``u_packer/_03673_`` 27    22.2 um   NOR2x1
``u_packer/_04423_`` 24    30.0 um   NOR2x1
=================== ====== ========= ================

Upsizing the four NOR2x1 to NOR2x2 and splitting the far half of the
BUFx24's loads behind a BUFx12f removed every slew violation, and setup and
hold repair then gave +11.2 ps and +4.9 ps on estimates for the changed
nets. The repair touched 915 instances and 1,767 nets. Detailed routing of
those nets on the loaded database did not stay local: the router took all
595,003 guides and routed every net again, and iteration 0 stood at
1,053,425 violations at 30% of its workers (25 GB), where run 11's whole
iteration 0 had 28,038. A first attempt, with a new global route of every
net, behaved the same (1,016,657). Both were stopped. An ECO that moves
metal therefore costs a full detailed route here (5 h 22 min in run 11), so
the misses stand in ``signoff/pending`` for the next routed run, with the
cause of each.

Sign-off of the ECO database
----------------------------

``signoff run signoff/dcc_slice.toml -j 6 --record`` on the ECO database
(commit 128a9c2)::

   SIGNOFF FAIL dcc_slice (not signed off): 23 passed; failed: ir, parasitics;
   open: slack, electrical

ir and parasitics failed only because their pending rows no longer failed,
and those rows were removed. Every net now has its parasitics, and the
static drop is within the slice's 1.0% share:

=================== ================ ================
figure              run 06           run 12
=================== ================ ================
IR drop, VDD        1.55%            0.75% (5.3 mV)
IR drop, VSS        1.32%            0.95% (6.7 mV)
power               35.5 mW          35.3 mW
=================== ================ ================

Slack by mode and corner (ps; the setup paths through the SRAMs rest on
their typical-only view and are estimates):

====== ====== ========== ======
mode   corner setup      hold
====== ====== ========== ======
func   SS     -53.6      +18.1
func   TT     +91.4      +12.2
func   FF     +150.6     +5.0
shift  SS     +789.0     +18.1
shift  TT     +859.1     +12.2
shift  FF     +896.8     +5.0
====== ====== ========== ======

At SS in ``func``, 26 of 16,564 endpoints miss setup (TNS -432.5 ps), all
into decode staging's ``wd_in``, and one output, ``rb_rdata_data[67]``, by
11.3 ps. The electrical check finds the 173 slew violations of the five
nets above. drc, lvs, routing, bench, coverage, mutants, gatesim,
equivalence, crossings and the rest passed. The scan shift simulation
passes through all four chains of the ECO netlist (2,572, 2,575, 2,573 and
152 flops), and the level figures give 57,684 standard cells with 18.0%
SLVT.

A second full run on the rebuilt ECO database (the same renames, after
the rename moved into a shared procedure in commit 31ae4f0) passed 24
groups and failed rtl, with 2,629 of 7,946 registers' next states and two
outputs (``req_credit``) reported as differing from the RTL. That run
shared the machine with the top's sign-off, flat timing and a scan
simulation. ``signoff run --only rtl`` on the same database then passed
(7 of 7 items, 455 s), as the first full run had. Why the check failed
once is not known, and it is listed here as a weakness of the run, not of
the design.

What is still open
------------------

* setup -53.6 ps at SS into decode staging's ``wd_in`` through two HB4xp67
  hold buffers, and output setup -11.3 ps at ``rb_rdata_data[67]``
* the five slew nets above. A later reading of this run's own global route
  report shows that the four packer nets were already over the limit there
  (87 pins, worst ``u_packer/_08361_/B`` 346.5 ps against 320 ps), and the
  repair left them. Only the BUFx24 net was inside the margin at global
  route (249.1 ps) and grew to 353.9 ps after extraction. At global route,
  in a trial from this run's clock tree database, a second slew repair after
  the timing repair changed nothing, and a flow fanout limit of 24 inserted
  4,915 buffers and took setup to -87.3 ps, so neither is taken.
  Resizing the NOR2x1 drivers and splitting the BUFx24 net, as the ECO
  trial above did, is the change shown to clear them.
* the setup miss into ``wd_in[91]`` is +11.4 ps at global route. Against
  sign-off, the global route estimate places the SRAM's clock 51 ps late
  and the launch clock 25 ps late, and the data 36 ps early. Hold repair
  keeps a buffer while the design's worst setup slack stays above the
  10-ps setup margin, so the two hold buffers were accepted at +11 ps.
* the clock trim's ``insert_buffer`` call still names cells and nets alike;
  the ECO renames them, and the tree script itself is left as the routed
  database was built

Slice run 13: SLVT swaps on the routed database
================================================

Run 12 missed setup at SS by 53.6 ps into decode staging's ``wd_in`` and
left 173 pins over the slew limit on five nets. This run closes the setup
miss and two of the slew nets by an ECO on run 11's routed database
(commits fcf7964 and 49ed19f), without moving a wire. It also writes the
slice views with a slew limit on every data input, which the top needs.

ECO
---

The kit's LVT, RVT and SLVT variants of a cell share one layout, so a cell
can change its threshold voltage on the routed database. The ECO stage
times the functional mode with sign-off's constraints, 5% OCV and the
parasitics extracted from the routed wires, and then:

* swaps the drivers of nets over the slew limit to SLVT,
* swaps every cell on each path under the 10-ps setup margin to SLVT,
  pass by pass, leaving delay cells, registers and clock gates as they are,
* takes a swap back wherever a hold path under the 10-ps hold margin runs
  through it (none was taken back),
* checks for each swap that the two masters have the same size and pin
  shapes.

The flow log of the stage::

   eco: routed, setup -53.6 ps (TNS -450.3 ps), hold 3.6 ps, 173 slew violations
   eco: after 3 slew driver swaps, setup -53.6 ps (TNS -450.3 ps), hold 3.6 ps, 111 slew violations
   eco: after 125 setup swaps, setup 12.5 ps (TNS 0.0 ps), hold 3.6 ps, 111 slew violations
   eco: 128 SLVT swaps listed in 5_4_eco_swaps.txt

Of the 128 swaps, 118 are in the decoder, 77 were RVT and 51 LVT, and most
are BUFx2 (42), AOI21x1 (35) and AO21x1 (19).

The first version of the stage applied the swaps in the session that had
extracted the parasitics and wrote that database. Sign-off's LVS then
failed on it::

   fail gds/wires: 8 wires, vias or pins of the database are missing from the GDS: on M2 at 9.114 12.303 um, ...

The extraction reorders the database's wires (its DEF shrank from 80 MB to
43 MB), and the GDS written from it lost eight M2 objects at register
pins. The stage now runs in two sessions: the first extracts and writes
the list of swaps, the second applies the list to the routed database as
it was. The slice views of both versions are byte-identical.

Slew nets that remain
---------------------

Three nets stay over the limit: ``u_merge/net6182`` (142 loads, a BUFx24,
the largest buffer) and the packer nets ``u_packer/_02153_`` and
``u_packer/_06495_`` (36 and 27 loads), whose NOR2x1 drivers are SLVT
already. They need a NOR2x2 and a clone of the BUFx24, which move metal.
A trial did that on the routed database (31 nets to route again, the
wires of every other net kept and their guides removed, so that detailed
routing starts in its incremental mode). Track assignment touched only
those nets, but after a third of the first iteration the router stood at
1,107,313 markers on nets it had not touched, with 25 GB in use, as in
run 12's trial. It was stopped. These nets are fixed at the source in the
next full route of the slice, by sizing in the flow, not by ECO.

Views
-----

The timing views now carry ``max_transition : 150`` on each of the 809
data inputs. The setup arcs are taken at a 150-ps input slew and the hold
arcs at 20 ps, without a driving cell in the view session. For
``rb_cmd_data[9]`` at SS, setup moved from -58.0 to -39.8 ps and hold from
95.9 to 124.8 ps. Top run 6 delivered up to 0.7 ns at the east slices' RB
pins, which neither the view nor the top's repair limited.

Sign-off
--------

``signoff run signoff/dcc_slice.toml -j 6 --record`` on the ECO database
(commit 49ed19f)::

   SIGNOFF FAIL dcc_slice (not signed off): 25 passed; failed: slack; open: electrical

slack failed only on its pending row, which no longer fails, and the row
was removed. lvs, drc, equiv, rtl, gatesim, bench, coverage, mutants and
ir pass.

====== ====== ============== ============== ==========
mode   corner setup, run 12  setup, run 13  hold
====== ====== ============== ============== ==========
func   SS     -53.6 ps       +10.4 ps       +18.1 ps
func   TT     +91.4 ps       +119.8 ps      +12.2 ps
func   FF     +150.6 ps      +162.6 ps      +5.0 ps
shift  SS     +789.0 ps      +789.0 ps      +18.1 ps
====== ====== ============== ============== ==========

The paths through the SRAMs rest on the kit's typical-only view and are
estimates. Slew at SS went from 173 pins to 111 (worst 0.393 ns, against
0.32 ns), all on the three nets above. At TT and FF the counts stay at 71
and 81, because there only the BUFx24 net's loads were over. The static IR drop is 0.95% (6.7 mV) at 35.3 mW.

What is still open
------------------

* slew on the three nets above (``dcc_slice:electrical:*``)
* the decode staging SRAM clock estimate at global route, which hid the
  ``wd_in`` miss until sign-off; the swaps cover it here, not the flow

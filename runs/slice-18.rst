Slice run 18: synthesis without state machine recoding (stopped at global route)
=================================================================================

Slice run 18 started from synthesis on commit bc4773c, on seven threads in a
build folder of its own, to carry the fix for slice run 17's gate-level
failures. Its tree and global-route stages were run again on commits
fda1f0b, 2a5817b and 700f2ad as each attempt stopped. Global route ended
with 15,764 overflows, so the run was stopped there. Slice run 17 stays the
last routed slice, and top run 10 was built on slice run 15's views.

Gate-level failures of run 17
-----------------------------

In slice run 17 the synthesized netlist failed the workload, core_reset and
latency runs from the second random start, where the RTL passed them all.
Traces of the RTL and of the netlist under the same start first differed at
``u_slice_sw``'s first write beat, whose meta code was ``0001`` against
``1011``. Synthesis had recoded the packer's ``step_meta`` as a three-state
machine (codes ``1010``, ``1011`` and ``1111``)::

   Found FSM state register dcc_packer.step_meta.
     found state code: 4'1011
     found state code: 4'1010
     found state code: 4'1111

The register has no reset, since it is read only after the tile's first
step loads it. Recoded, it powered up from that start in a code outside its
three states and never left it, so every write of that slice carried a
wrong meta code. The RTL is correct from any start. Commit bc4773c sets
``fsm_encoding`` to ``none`` on every signal in the read hook of both
levels, so synthesis keeps each register as written. Recoding had also
taken the decoder's ``decode_state`` and the ring node's ``core_state``.

The sign-off command's gate-level group, run on this run's synthesized
netlist alone, now fails only the three runs that fail on the RTL
(``+test=planes``, ``+test=raw`` and ``+test=cases``, on the per-tile
encode-time check)::

   OPEN  gatesim      9 of 13 items passed, 131 s
         error final/build: files.odb: there is no file build/dcc_slice/eco/results/6_final.odb

============================= ============ ============
figure                        run 17       run 18
============================= ============ ============
cells after synthesis         57,317       58,331
flip-flops after synthesis    9,459        9,457
cell area after synthesis     7,564 um2    7,684 um2
============================= ============ ============

Clock tree and hold repair
--------------------------

Every attempt after the tree ended in the corner of the RB pins, where the
ingest's write-data buffer (seven 192-bit entries) and the pin registers
stand:

============================== ============ =========================================
tree and legalisation          hold buffers result
============================== ============ =========================================
clusters of 16 within 20 um    8,586        hold stuck at -13.4 ps (RB command inputs),
(run 16's settings)                         12 cells found no site (DPL-0036)
tree builder's clustering      7,768        hold stuck at -3.7 ps, 7 cells found no site
the same, wider legalisation   7,768        legal, cells moved up to 47.1 um, setup at
                                            SS -200.6 ps at 111 RB data inputs
============================== ============ =========================================

Run 17 needed 4,592 hold buffers after its tree. In both runs the RB pin
registers are clocked far from the register that the port budgets count
from, which sign-off's constraints choose as the one nearest the mean
arrival at every corner. That register sits behind a clock gate and the
tree builder's delay buffers, while the pin registers sit on a branch that
is mostly wire along the pin edge, so the two scale differently between
corners (after the tree, placement parasitics)::

   run 18 reference u_decoder/g_plane[0].plane_low[3]  389.5 ps at SS   185.8 ps at FF
   run 18 capture   u_ingest/data_pin[122]             329.0 ps at SS   218.0 ps at FF
   run 17 reference u_packer/g_entry[1].stored[175]     433.0 ps at SS   207.3 ps at FF
   run 17 capture   u_ingest/data_pin[122]             370.3 ps at SS   241.5 ps at FF

The pin registers are clocked about 60 ps before the reference at SS and
about 33 ps after it at FF in both runs. Hold at FF with the 10-ps minimum
input delay then needs about 55 ps at every RB data input, close to what
setup at SS leaves. Run 17's repair closed these paths with 17 ps of setup
to spare at ``data_pin[122]``; run 18's piled buffers on them without
closing them, and the corner ran out of sites. Why the two repairs differ
this much on nearly the same netlist was not found. The skew itself is the
same cell-against-wire scaling that top run 9 showed at the slices' clock
pins, and it leaves the RB inputs no margin.

Global route
------------

Global route first stopped in its own hook, on a NOR2 that drives a
constant and that the repair after the tree had already sized to x2 (fixed
in 700f2ad). It then ran 30 extra rounds and ended with overflow on M2 to
M5, at the ingest's clock nets among others::

   Total          2321482       1124299           48.43%            23 / 25 / 15764
   [ERROR GRT-0116] Global routing finished with congestion.

Hold buffers after global route
-------------------------------

Commit fda1f0b adds one hold buffer in front of each pin still under 8 ps
after global route, timed with sign-off's derates, where setup keeps its
margin. The resizer's repair had refused these at the RB command inputs of
slice run 17 (RSZ-0064) with 47 ps of setup slack at SS. The procedure was
tried on slice run 17's routed database with its extracted wires: it put
25 buffers in, and hold at ``u_ingest/cmd_pin_data[11]`` went from -11.1 ps
to -0.1 ps before routing. It has not yet run inside the flow, since run 18
stopped in global route before its hook. A version that routed the buffers
on the finished database was dropped: the detailed router stopped on a pin
without access point (DRT-1231) on an untouched net.

Where the hold buffers go
-------------------------

A trial of the tree stage on run 18's placement, with the gate trim judged
at SS and FF instead of SS alone, gave the same result (7,769 hold buffers,
setup at SS -225.1 ps after legalisation), so the trim is not the lever; it
was not kept. Counting the hold buffers of that trial by the pin they feed:

================================= ========
sink                              buffers
================================= ========
``u_ingest`` scan inputs (SI)     1,882
``u_packer`` scan inputs          1,021
``u_request`` scan inputs         938
``u_decoder`` scan inputs         733
``u_ingest`` data inputs (D)      541
``u_merge``, ``u_plane_eval`` SI  749
others                            1,905
================================= ========

Most of the ingest's buffers are on scan shift paths, not on the RB ports:
the chains are stitched by location, so neighbouring flip-flops of the
write-data buffer's seven gated branches follow each other in a chain with
their clocks far apart.

A second trial stitched each chain with every clock's registers kept
together (commit 19976c3), again from run 18's floorplan through the tree
stage::

   [INFO RSZ-0032] Inserted 572 hold buffers.
   worst slack min 8.90
   wns max -4.72

Hold repair closed with 572 buffers instead of 7,769, legalisation moved no
cell far, and setup after the tree is -4.7 ps at one endpoint. The scan
order, not the clock tree, filled the RB pin corner. Slice run 19 takes this
change from placement on.

Next
----

The RB input registers must be clocked near the reference
at both corners before hold repair, so that their hold window is not spent
on clock skew, which asks for the pin registers' branches and the gated
branches to have the same mix of cell and wire delay. Judge both at the tree
stage by the number of hold buffers and the pin registers' arrival against
the reference at SS and FF.

Not run: detailed route, ECO, GDS, views and sign-off.

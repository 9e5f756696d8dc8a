Slice run 17: the new encode RTL
================================

This run builds the slice from synthesis on commit c1ba89f, on seven threads
in a build folder of its own. It carries the encode changes (plane setup in
one step, a write-data buffer of ``2 * NUM_PLANES + 5`` beats, the packer's
beat register), slice run 16's clock tree settings and the fixed outline. The
ECO stage stopped once on a fault of its own (dfb67bb) and was run again from
the routed database.

Size
----

============================= ============ ============
figure                        run 15       run 17
============================= ============ ============
cells after synthesis         51,828       57,317
flip-flops after synthesis    7,934        9,459
cell area after synthesis     6,832 um2    7,564 um2
utilization at global route   60.9%        66%
============================= ============ ============

The added flip-flops are the write-data buffer's five extra 192-bit entries
and the packer's 521-bit beat register, as the review estimated (findings
E3 and P0 in the design review). The outline stays 169.7 x 132.9 um.

Routing
-------

Global route had no overflow (41.7% of resources). Its repair left hold at
FF 14.6 ps short of the 10-ps margin at an RB input (u_ingest/cmd_pin_data[18]),
after 695 hold buffers. Detailed route reached 0 violations after 12
iterations in 1 h 43 min on seven threads, beside top run 9, with 567,945 um
of wire and 819,452 vias.

ECO stage
---------

The first ECO run stopped in the hold swaps on a path cell that the database
did not find by STA's name (``invalid command name "NULL"``). The stage now
reports such a cell and leaves it, and the second run gave::

   eco: routed, setup -34.4 ps (TNS -467.4 ps), hold -5.1 ps, 0 slew violations
   eco: after 177 setup swaps, setup -24.6 ps (TNS -24.6 ps), hold -5.1 ps, 0 slew violations
   eco: no instance named u_merge/fin_planes[11]$_DFF_P_, left as it is
   eco: after 8 hold swaps, setup -24.6 ps (TNS -26.9 ps), hold -3.0 ps, 0 slew violations

The flow's own figures after the ECO are setup -24.6 ps at SS and hold
-3.0 ps at FF. The ECO had no SLVT swap left on the worst setup path.

Sign-off
--------

The full sign-off ran on commit 02a3318 from a worktree whose build folder
is this run's. The verdict is SIGNOFF FAIL, with 18 groups passed: drc,
lvs, routing, grid, structure, equiv, crossings, placement, macros, corners,
parasitics, sdc, constrained, exceptions and goals among them. Bench,
coverage, mutants and gatesim are open on the per-tile encode-time runs.

============================ ==========================================================
group                        slice run 17
============================ ==========================================================
slack                        setup SS -18.3 ps at one endpoint (rb_rdata_ready into
                             u_decoder's output clock gate enable); hold FF -10.5 ps
                             at 20 RB input registers
electrical                   one pin 23.51 fF against 23.04 fF (u_packer/_08892_/Y)
clocks                       port register skew 54.1 ps against 50 ps; 3 clock pins
                             at 68.1 ps of slew at TT against 60 ps
rtl                          4,522 of 9,494 registers, 2 outputs and 17 SRAM inputs
                             differ from the RTL
power, ir                    not run: the workload fails on the final netlist
============================ ==========================================================

The rtl result and the gate-level runs point to the same fault. From some
random starts, the synthesized netlist fails the workload, core_reset, ring
and latency runs, where the RTL passes every one::

   fail synth/test=workload: fails from seed2: ERROR: L2 write of tile 21 matches no RB write waiting for the L2
   fail synth/test=core_reset: fails from seed2: ERROR: RB1 read of tile 21 ... expected 009a9ff9, seen 00000000

Equivalence of the final netlist with the synthesized one passes, so the
layout keeps what synthesis made. Synthesis and simulation must read some
part of the RTL of commit c1ba89f differently, or a register that no reset
sets decides data after reset. The four-state run passes. The cause is not
found yet. The slice is not fit to hand to the top until it is, so no top
run was built on these views.

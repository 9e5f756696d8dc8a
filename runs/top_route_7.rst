Top run 7: slice views with a slew limit
========================================

This run rebuilt the top from synthesis to GDS on the views and GDS of
slice run 13, at 8 threads (commits fcf7964 to 49ed19f). Its purpose was
the cause found in run 6: the top's wires reached the east slices' RB pins
with up to 0.7 ns of slew, which the slice's timing model neither limited
nor timed, so flat timing missed setup by 206 ps where the top's own
sign-off saw -30 ps.

Changes
-------

Slice views. Every data input of the slice's timing model now carries
``max_transition : 150``, and the model's setup arcs are taken at a
150-ps input slew and its hold arcs at 20 ps (runs/slice-13.rst). The
top's repair now buffers the wires to the slice pins.

Stage inputs. The top's synthesis stage now hashes the slice's Liberty
views, so that a new timing model runs the top's repair again. Before, only
the abstract was an input, and a new model with the same abstract would
have left every stage up to date.

Clock tree. Register clusters are limited to 20 sinks within 25 um,
against run 6's 66-fF leaf that gave 89.8 ps of clock slew at TT.

Flow figures
------------

====================== =========== =========== ========== ==========
stage                  SS setup    SS hold     FF setup   FF hold
====================== =========== =========== ========== ==========
placement              +14.8 ps    +16.4 ps    +144.0 ps  -21.3 ps
clock tree and repair  -1.2 ps     +11.1 ps    +180.3 ps  +9.6 ps
global route, repair   -101.4 ps   +10.3 ps    +164.1 ps  +10.0 ps
final, extracted       -71.3 ps    +7.3 ps     +180.0 ps  +1.0 ps
====================== =========== =========== ========== ==========

Hold repair inserted 3,639 buffers at the clock tree. Slew repair after
global route inserted 197 buffers in 190 nets and, after timing repair,
180 in 178 nets. Nine slice pins stayed over 150 ps at global route
(worst ``u_slice_se/rb_wdata_data[183]`` 179.6 ps). Global route had no
overflow (M2 52.3%, M4 55.3%, M6 35.7%). Detailed routing ended clean
after 13 iterations in 1 h 22 min (violations 11,989, 1,595, 1,120, 39,
15, 9, 3, ..., 0), with 849,296 um of wire and 366,911 vias.

Flat timing
-----------

``make flat-timing`` on this run's netlist and slice run 13, each slice's
SPEF read with ``-path``:

====== ====== ===================== =====================
mode   corner run 6                 run 7
====== ====== ===================== =====================
func   SS     setup -206.1 ps (219) setup -45.1 ps (4)
func   SS     hold -2.0 ps (4)      hold +6.7 ps
func   FF     hold -1.6 ps (7)      hold -1.1 ps (3)
shift  SS     setup met             setup +91.0 ps
shift  FF     hold -1.6 ps          hold -1.1 ps (3)
====== ====== ===================== =====================

The RB inputs of ``u_slice_ne``, -199.7 ps in run 6, now miss by 7.7 ps
(``rb2_cmd_data[11]``). The worst path is now an RB output of the same
slice: ``u_slice_ne/u_decoder/rb_rdata_data[49]`` to ``rb2_rdata_data[65]``,
-45.1 ps, with two more outputs at -3.3 and -0.1 ps. The hold misses are
inside the slices, scan paths in ``u_request`` (``req_data[191]`` to
``skid_fields[6]/SI``), which the slice alone passes with +5.0 ps at FF.

Budget table (before column)
----------------------------

``make budget-table``, setup slack at SS and the delay used outside each
slice against the slice's budget. The groups that use more than their
budget are listed. ``rsp_inputs`` use more than the 350-ps first estimate
at the west slices and still have slack, because the slice's side of the
path is short.

============= ========== ============ ============= ========
group         instance   setup slack  used outside  budget
============= ========== ============ ============= ========
rb_inputs     u_slice_ne -7.7 ps      732.7 ps      650 ps
rb_inputs     u_slice_se +27.1 ps     665.8 ps      650 ps
rb_outputs    u_slice_ne -45.1 ps     698.6 ps      650 ps
rb_outputs    u_slice_se +9.4 ps      659.3 ps      650 ps
rsp_inputs    u_slice_nw +114.5 ps    595.7 ps      350 ps
rsp_inputs    u_slice_sw +127.9 ps    571.5 ps      350 ps
============= ========== ============ ============= ========

The rebudget takes these figures: 740 ps for RB inputs and 700 ps for RB
outputs cover all four contexts, so the slice's side of those paths must
shrink. Its RB inputs pass two cells before the port register, an
HB4xp67 delay cell of about 170 ps at SS that hold repair added, and a
BUFx2. The hold side leaves room for that: the RB inputs' hold slack at FF
is +18.1 ps or more in every context. The rebudget and the slice run that
closes it are not done.

Clock skew
----------

``make clock-skew``: the spread over every register and SRAM of both
levels is 117.3 ps at SS (over the 100-ps target) and 85.4 ps at FF. At
SS the top's three SRAMs reach 508.7 to 558.6 ps and the top's registers
470.6 to 531.0 ps, while the slices' registers lie between 444.3 and
514.5 ps. Each slice's registers spread 55.7 ps at SS against the 40 ps
that the slice keeps.

Sign-off
--------

``signoff run signoff/phobos_dcc.toml -j 7 --record`` (commit 49ed19f)::

   SIGNOFF FAIL phobos_dcc (not signed off): 22 passed; failed: rtl;
   open: equiv, ir, slack, clocks, electrical, levels

Routing, DRC, LVS, gatesim, bench, coverage, mutants and power pass. The
open groups stand in their pending rows.

====================== ================================= =================================
group                  run 6                             run 7
====================== ================================= =================================
setup, func SS         -30.0 ps, 52 endpoints, -467 ps   -61.3 ps, 8 endpoints, -84 ps
output setup, func SS  met                               -15.2 ps, 1 endpoint
slew, SS               9 pins (worst 0.363 ns)           17 pins (worst 0.406 ns)
slice pins over 150 ps not limited (0.7 ns at SS)        2 at TT (0.181 ns), 2 at FF
clock slew, TT         89.8 ps, 7 pins                   125.3 ps, 11 pins
IR drop                4.08% VDD, 2.96% VSS              4.08% VDD, 2.97% VSS
rtl                    registers pass                    4 registers undecided (ERROR)
====================== ================================= =================================

The top's own setup figure is worse than in run 6 although flat timing is
much better, because the slice's timing model now times its RB inputs at a
150-ps slew, 18 to 25 ps later than before, and the top's registers reach
the clock about 57 ps after the slices' registers at extraction
(``rb2_cmd_data[11]`` launches from a top register at 547.6 ps, and the
slice's clock pin is at 166.5 ps plus the model's 324.4 ps). The clock tree
stage balanced them to within 6.6 ps on placement estimates.

The 17 slew pins at SS are the inputs of the top's port buffers
(``input1715/A`` 0.406 ns) and the ring inputs, as in run 6.

Clock slew. The smaller clusters did not help: the worst pins are again
metadata registers, on ``clkbuf_leaf_15_clk_regs`` (22 sinks, 69.5 fF,
122.8 ps at ``stage3_wdata[26]``). The clock tree stage hangs the two
metadata SRAMs' clock pins on the nearest register leaf, here 38.7 and
22.4 um from its buffer, which loads that leaf. The next run gives the
SRAMs a buffer of their own.

rtl. Four registers of the ring node (``core_data[30]``, ``core_data[31]``,
``response_data[30]``, ``response_data[31]``) are reported as undecided,
with differences elsewhere. Run 6 proved every register. The cause is not
found, and it is listed as a miss.

equiv. Only ``u_slice_nw/scan_in[3:0]`` differ, as in run 6 (``tool:``
row, tried again in this run).

What is still open
------------------

* the rebudget of the RB ports from the table above, and the slice run that
  closes it (the HB4xp67 cells at the slice's RB inputs)
* the clock balance between the top's registers and the slices after
  extraction, and a clock buffer of their own for the metadata SRAMs
* the IR drop inside the slices' footprints at the top
* the slice's slew on three nets (runs/slice-13.rst)

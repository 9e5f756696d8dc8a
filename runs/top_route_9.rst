Top run 9: split M9 straps, matched slice clock tree, scan after the slices
==========================================================================

Top run 9 took the top from synthesis to GDS on eight threads, on commit
3dd5914 and slice run 15's views and GDS. It carries the grid with 2.0-um
M9 straps (a47270c), the H-tree to the four slice ``clk`` pins and the scan
segment after the last slice (aeb804e), and a slew margin of 35% after
global route (b47c8b6). Its full sign-off ran on commit d52ce81, whose
pending list had dropped the rows for DRC, IR and the stitched scan pins.
Sign-off found two flow faults, fixed in ea1e033, and a hold miss at FF at
the slice inputs, whose cause is below. The top needs another run.

Routing
-------

Global route had no overflow (33.6% in all). Detailed route reached 0
violations after 13 iterations in 56 min, with 854,692 um of wire and
393,870 vias. The four slice pins were 1.6 ps apart at global route::

   clock: u_slice_ne/clk arrives at 235.8 ps
   clock: u_slice_nw/clk arrives at 235.6 ps
   clock: u_slice_se/clk arrives at 235.9 ps
   clock: u_slice_sw/clk arrives at 237.2 ps

Sign-off
--------

=================== ================================= ==============================
group               top run 8                         top run 9
=================== ================================= ==============================
equiv, rtl          4 slice scan pins differ, 4       pass (macros 3,375 of 3,375,
                    registers undecided               registers proved or random)
electrical          6 pins over the slew limit        pass
lvs, routing        pass                              pass
drc                 63 markers of M9.W.5              pass
slack               hold FF -7.1 ps (27 endpoints),   hold FF -19.3 ps (366
                    setup SS -6.0 ps                  endpoints), setup met
structure           pass                              scan_out[3:0] two drivers
grid, ir            IR VDD 1.507%                     9 clock buffers unpowered,
                                                      IR not run
=================== ================================= ==============================

The verdict is SIGNOFF FAIL, with 19 groups passed. The failed groups are
structure, grid, ir and electrical. Electrical itself passes and fails only
on its stale pending row, which is now removed. Open: bench, coverage,
mutants and gatesim (the per-tile encode-time runs), slack, and levels (the
slice's own run 15 verdict). DRC passes, so the 2.0-um M9 straps have
cleared M9.W.5. The equiv and rtl groups pass now that no slice pin is
rewired, and their pending rows are gone. Power is 4 of 4 passed.

Flow faults
~~~~~~~~~~~

* The H-tree's cells were made dont-touch before ``global_connect``, which
  leaves such cells alone, so nine of them had no supply. The grid check
  failed, and the IR check could not count their current. The tree's
  supplies are now connected first, and the hook stops if a tree cell has
  no supply.
* The stitching moved the ``scan_out`` ports to the top's last flops but
  left their old nets, from the slice's ``scan_out``, with the ports' names.
  The netlist writes such a net as the port, so the structure check saw two
  drivers on each ``scan_out`` bit. The flat skew and timing runs could not
  annotate those nets either. The slice's net is now renamed.

Hold at the slice inputs
~~~~~~~~~~~~~~~~~~~~~~~~

At FF, 366 endpoints miss hold, all of them slice input pins fed from top
ports or top registers (RB write data and commands into u_slice_nw and
u_slice_sw, and response data into the east slices)::

   fail hold/func/FF: -0.019265 ns, rb0_wdata_data[143] to u_slice_nw/rb_wdata_data[111];
     366 of 14792 endpoints miss, by 2.87 ns in all

The balance puts the slice registers' mean clock arrival on the top
registers' mean at SS, with BUFx2 delay cells ahead of the top's register
tree (eight here, 195 ps at SS). The two sides scale differently to FF:

======================================= ========= ========= =======
clock path                              SS        FF        FF/SS
======================================= ========= ========= =======
BUFx2 delay chain                       195 ps    83 ps     0.43
top register (the port reference)       560 ps    261 ps    0.47
slice pin, through the H-tree           219 ps    167 ps    0.76
slice registers' mean insertion         282 ps    172 ps    0.61
slice registers (pin plus insertion)    501 ps    339 ps    0.68
======================================= ========= ========= =======

The slice side is mostly strong buffers and wire, while the top's side is
weak delay cells and a register tree with up to 81 ps of slew at SS. So
the slices' registers, balanced at SS, are clocked about 80 ps after the
top's at FF. The input ports' minimum delay counts from a top register, so
the paths into the slices miss hold. This also explains why top run 8's
skew across the hierarchy was larger at FF (136.0 ps) than at SS
(117.6 ps). The global route of this run read +10.0 ps at FF, because its
clock wire estimates were lighter than the routed wires. In the routed
design, the 163-um entry net alone takes 68.6 ps at FF.

The fix is to balance with delay that scales like the slice branch, and to
check the gap at both corners. One option is a strong-buffer delay, with
the top's register tree built as tightly as the slice's. The other is to
root the top's register tree at the same spine-centre buffer as the
slices, so both sides share the long entry net. Neither has been run yet.

Not run
-------

* Flat timing and the skew across the hierarchy: both stopped at the
  unannotated ``scan_out`` nets.
* The IR check, because of the unpowered tree cells.
* The top's scan shift simulation.

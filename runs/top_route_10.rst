Top run 10: slice clock balanced at both corners
================================================

Top run 10 took the top from synthesis to GDS on seven threads, on commit
94f1882 and slice run 15's views and GDS, beside slice run 18. It carries
the two flow fixes of ea1e033 (tree supplies connected before dont-touch,
the slice scan net renamed), synthesis without state machine recoding
(bc4773c), and two changes to the slices' clock branch (94f1882):

* Four repeaters, one every 40 um or less, on the 162.5-um run from the
  entry buffer at the clock port to the root at the spine's centre. In top
  run 9 the entry buffer drove that run alone, and its 68.6 ps of wire
  delay at FF did not scale between corners as the cells on the other side
  did.
* The balance of the slices against the top's registers is judged at SS
  and FF. A delay step is taken only while both corners are apart in the
  same direction.

Clock balance
-------------

============================== ================== ==================
gap, slice registers less top  top run 9          top run 10
registers (mean)
============================== ================== ==================
after the tree, SS             within 10 ps       +9.8 ps
after the tree, FF             not judged         +21.6 ps
after global route, SS         within 10 ps       -3.6 ps
after global route, FF         not judged         +13.2 ps
routed, FF                     about +80 ps       not measured
============================== ================== ==================

The balance took nine BUFx2 delay cells ahead of the top's register tree.
The four slice pins were 4.4 ps apart at SS and 4.1 ps at FF after global
route.

Routing
-------

Global route had no overflow (33.8% in all). Detailed route reached 0
violations after 12 iterations in 59.7 min, with 860,530 um of wire and
407,089 vias. The flow's final report read setup -15.6 ps at SS and hold
-4.8 ps at FF.

Skew across the hierarchy
-------------------------

``make clock-skew`` on both final netlists, with slice run 15's SPEF in
every slice::

   clk       all levels  all         36438      473.4      553.4      519.6       80.0
   skew: PASS within 100.0 ps at SS
   clk       all levels  all         36438      271.2      356.3      317.9       85.1
   skew: PASS within 100.0 ps at FF

Top run 8 read 117.6 ps at SS and 136.0 ps at FF. The margin is now 20.0 ps
at SS and 14.9 ps at FF. Inside each slice the registers still spread
50.2 ps at SS against the slice's 40 ps.

Sign-off
--------

The first full sign-off ran on commit 94f1882, whose pending list still held
the rows that this run cleared; structure, grid and IR failed only on those
stale rows. The second ran on commit a863c7a with ``--record``, in 30 min on
twelve cores, and its verdict is SIGNOFF OPEN with 21 groups passed (drc,
lvs, equiv, rtl, structure, grid, ir, routing, power and sdc among them).
Open are bench, coverage, mutants and gatesim (the per-tile encode runs),
slack, clocks, electrical and levels.

=================== ================================= =================================
group               top run 9                         top run 10
=================== ================================= =================================
structure           scan_out[3:0] two drivers         pass
grid, ir            9 clock buffers unpowered,        pass; IR 0.86% on VDD (6.05 mV),
                    IR not run                        1.25% on VSS (8.77 mV)
slack               hold FF -19.3 ps (366 endpoints)  hold FF -4.2 ps (10 endpoints),
                                                      setup SS -18.1 ps (5 endpoints)
electrical          pass                              1 pin at 0.350 ns against 0.32
clocks              pass                              2 ring_clk pins at 159.4 ps of
                                                      slew at TT against 60 ps
=================== ================================= =================================

The setup miss is at the L2 response input::

   fail setup/func/SS: -0.018119 ns (at least 0), l2_rsp_valid to u_link/read_pointer[4]$_SDFFE_PN0P_/D; 5 of 14798 endpoints miss

Nine cells of logic follow the input, and the capturing register's leaf is
clocked 81 ps before the register that the L2 budgets count from, behind a
branch buffer that drives 54 fF at 99 ps of slew. The two ring_clk pins of ``u_ring_reset_sync`` sit at x = 172 um, 58 um
from their leaf buffer (``clkbuf_4_15__f_ring_clk_regs``, 11 sinks), so the
tree builder's ring_clk cluster spans too far. The data slew miss was not
read further.

The top's power reads 22.6 mW with the slices counted only as their Liberty
views state, against 164.3 mW recorded for top run 9. The cause of that
difference was not read.

Flat timing
-----------

``make flat-timing`` on both final netlists with slice run 15's SPEF::

   func   SS      setup         -45.5         -864.8           71
   func   SS      hold           13.3            0.0            0
   func   FF      setup         125.8            0.0            0
   func   FF      hold           -7.8          -80.5           21
   shift  SS      setup         147.1            0.0            0
   shift  FF      hold           -7.8          -80.5           21

Every setup miss starts at ``l2_rsp_valid``. Every hold miss runs from the
top's response data registers into the slices' decoder input registers
(worst ``u_response/rsp_data[20]`` to ``u_slice_nw/u_decoder/in_data[20]``).

Scan shift
----------

``make scan-shift-top`` shifted every chain through the final netlists of
top run 10 and slice run 15 in 3,161 s: chains 0 to 2 on clk with 12,135,
12,145 and 12,139 flip-flops and chain 3 on ring_clk with 791, none failed.

Budget table
------------

``make budget-table`` on the same netlists gives every slice port group in
all four instances positive slack except two::

   rb_rdata_ready  u_slice_ne     1/1           -4.2       626.8       550       127.9        86.9         0
   rsp_inputs      u_slice_nw   524/524        279.4       549.3       620        -7.8        -3.3        40

Setup of ``rb_rdata_ready`` into ``u_slice_ne`` misses by 4.2 ps, and hold
of the response inputs misses by up to 7.8 ps in ``u_slice_nw``,
``u_slice_ne`` and ``u_slice_se``: the top's response data arrives 3.3 ps
after the slice's register mean, against the slices' 40-ps minimum.

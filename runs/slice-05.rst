Slice run 05: detailed placement on the frozen trial RTL
========================================================

This run took the RTL of the last trial-netlist changes (the decoder's wait
for a seven-entry tile's second beat, the merge loop's staging hold) through
the slice flow to detailed placement. It decided that the trial netlist meets
the placement target, so the first full pass starts from this RTL. Figures are
at the slow and fast corners with ideal clocks, placement parasitics, 5%
derates and 30 ps of setup uncertainty, with scan flops and clock gates in
place. The SRAMs have only a typical Liberty view, so their paths are
estimates.

::

   cells            51828
   flops            7934
   slvt_share_pct   26.8
   core_outline_um  167.8 x 130.9   aspect 1.28

   slow  setup WNS     46.6 ps  TNS        0.0 ps
   slow  hold  WNS      9.9 ps  TNS        0.0 ps
   fast  setup WNS    182.3 ps  TNS        0.0 ps
   fast  hold  WNS     -0.2 ps  TNS       -0.3 ps

The worst path runs from the decoder's read-data register in the north-east
to an RB pin in the west half of the port edge (+46.6 ps), and the next ones
are ``rst_n`` into the ingest unit (+58 ps). The target check on the globally
placed database passed every item, with chains of 2,572, 2,575 and 2,573 flops
on ``clk`` and 152 on ``ring_clk``.

============================ ========== ==========
figure                        run 04     run 05
============================ ========== ==========
cells after placement         52,185     51,895
SLVT share, placed            19.3%      19.6%
setup WNS, slow               +68.1 ps   +46.6 ps
hold WNS, fast (ideal clock)  -0.1 ps    -0.2 ps
utilization                   57.2%      57.1%
============================ ========== ==========

Not checked: the clock tree, routing and extracted parasitics, and global
routing congestion (global placement reports 2.2% of its tiles over the
estimate). The fast-corner hold miss of 0.2 ps is with ideal clocks and is
left to the repair after the clock tree.

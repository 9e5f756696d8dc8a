Slice run 19: scan chains kept by clock
=======================================

Slice run 19 continues slice run 18 in the same build folder on seven
threads: synthesis and floorplan are unchanged, and the run starts again at
placement with the scan chains stitched so that each clock's registers stay
together (commit 19976c3). Its global route first stopped in the project's
own hook on a misnamed command after a clean route (fixed in b5b1f31), and
was run again.

After the tree
--------------

============================= ============ ============
figure                        run 18       run 19
============================= ============ ============
hold buffers after the tree   7,768        572
setup at SS after the tree    -200.6 ps    -4.7 ps
hold at FF after the tree     -2.4 ps      +8.9 ps
cells after the tree          69,154       61,951
utilization after the tree    66.0%        63.3%
legalisation                  7 cells had  clean
                              no site
============================= ============ ============

Global route
------------

Global route had no overflow (35.2% of resources; run 18: 15,764 overflows).
Its repair met setup at its 10-ps margin and added 314 hold buffers, which
left hold 0.5 ps short of the 10-ps margin at ``u_ingest/cmd_pin_data[15]``.
The hook that adds one buffer per pin still under 8 ps with sign-off's
derates then read hold at 1.3 ps but added none: it passed its bound to
``find_timing_paths`` in seconds where the command takes ps, so it looked
only below zero. Commit 8c5b6c3 fixes the unit; on slice run 17's routed
database the fixed procedure found 44 pins under 3 ps and buffered 44.

Detailed route
--------------

Detailed route ran on seven threads from about 02:07. Its violations after
each iteration fell as 24,481, 9,082, 8,173, 1,788, 1,166, 1,063, 1,049,
1,037, 960, 881, 637, 557 and 393, when the session ended during the 14th
iteration after about 1 h 35 min; slice run 17 had reached 0 after 12. The
ECO stage, GDS, views and sign-off were not run. Commit 8c5b6c3 changed
the global-route hook after this run's global route, so the next run
repeats global route with the fixed hold buffer step.

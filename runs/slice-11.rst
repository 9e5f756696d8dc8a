Slice run 11: delay cells for hold repair
=========================================

This run took the placement of run 10 through the clock tree, global
routing and detailed routing with the kit's delay cells HB1xp67 to HB4xp67
free for timing repair (commit 252e3d8).

Clock tree and hold repair
--------------------------

The tree and its trim are those of run 10. The repair chose HB4xp67 for
every hold buffer, and needed 4,272 in place of 7,064. Of the 3,719 left in
the database after repair, 808 sit behind input pins, exactly one a pin.
The rest serve register-to-register hold, mostly scan inputs between lanes
of the decoder::

   [INFO RSZ-0046] Found 4173 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 4272 hold buffers.

Setup after the repair is +11.0 ps at SS and hold +9.2 ps at FF, both with
the repair's 10-ps margins counted as slack.

Global route
------------

Global routing had no overflow and added 337 hold buffers::

   M2              401893        212436           52.86%             0 /  0 /  0
   M3              685385        318532           46.47%             0 /  0 /  0
   M4              515736        169467           32.86%             0 /  0 /  0
   M5              451578         98403           21.79%             0 /  0 /  0
   M6              275858         17115            6.20%             0 /  0 /  0
   Total          2330450        815953           35.01%             0 /  0 /  0

The box at the response pins (x 124 to 138 um, y 0 to 8 um) now holds 640
cells at 56% of its area (run 09: 834 cells at 63%), 250 of them HB4xp67
and 229 the pins' input buffers.

========================== ============ ============
figure                     run 09       run 11
========================== ============ ============
hold buffers, clock tree   7,064        4,272
hold buffers, global route 818          337
wire length                587,785 um   578,056 um
cell area                  \-           13,206 um2 (60%)
========================== ============ ============

Detailed routing
----------------

Detailed routing converged far better than in run 09, but slowly. The
first four iterations took 28 to 45 minutes each at 8 threads (about 21 GB),
iterations 5 to 11 about 10 to 15 minutes, and iteration 12 over 40. It
ended clean after iteration 14, in 5 h 22 min (peak 22.9 GB)::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 481211 um.
   Total number of vias = 700887.



========= ========= ========
iteration run 09    run 11
========= ========= ========
0         31,192    28,038
1         11,060    8,759
2         9,737     7,429
3         2,609     948
4         1,698     298
5         \-        161
6         \-        98
7         \-        79
8         \-        68
9         \-        44
10        \-        19
11        \-        19
12        \-        6
13        \-        4
14        \-        0
========= ========= ========

The response pins are no longer a hot spot. Of the 161 violations in the
report after iteration 5, 106 lie in one 10 x 10 um square of the decoder
at x 130 to 140 um and y 50 to 60 um (95 of all 161 on M3, 48 on M2),
between the palette entries' registers (``u_decoder/g_entry[*].value``)
and the lanes. Of the 19 after iteration 10, 11 are still in that square
(11 shorts, 7 metal spacing, 1 cut spacing). The global route's database
holds 553 cells at 60% of the area in a 12 x 12 um box there, 90 of them
scan flops and 56 HB4xp67. That square set the length of the later
iterations; lower cell density there, by padding on its cells or a partial
placement blockage, would shorten the route.

Finish and first sign-off items
-------------------------------

The finishing stage and the hand-off views ran at the end of the session.
The flow's final report reads -53.6 ps of setup slack (TNS -1,344 ps), on a
path from ``u_decoder/in_data[2]`` into decode staging. A sign-off run of the
timing groups only (``--only parasitics,slack,clocks,electrical,routing``)
gave, before the session ended::

   FAIL  parasitics   0 of 3 items passed
         fail SS: 64 of 58752 loaded nets have no or partial parasitics (unrouted or open?): clock_trim8790, ...
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 173 pins over; worst u_packer/_08361_/B 0.3926 ns (at most 0.32)
   OPEN  slack        34 of 36 items passed
         fail setup/func/SS: -0.053606 ns, u_decoder/in_data[2]$_DFF_P_/QN to u_decoder/u_decode_staging/u_ram/wd_in[91]; 26 of 16564 endpoints miss
         fail output_setup/func/SS: -0.011996 ns, u_decoder/rb_rdata_data[67]$_DFF_P_/QN to rb_rdata_data[67]

Hold met at every corner in both modes. The setup misses end at the SRAM,
whose view is typical only, so they are estimates. The routing and clocks
results and the rest of the sign-off run were not reached.

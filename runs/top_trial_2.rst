Top trial 2: the new grid and clock balance through detailed route
==================================================================

The second trial of top trial 1, whose global route used the grid of
commit 6cfcde8, was taken on through detailed routing, fill and the final
report on four threads while slice run 15 routed beside it. Its slice views
are the early ones from slice run 14's clock tree database, so its timing
figures are estimates for the flow's behaviour, not for the design, and it
has no GDS with the slices merged and no sign-off run.

Detailed routing
----------------

Detailed routing ended with no violation after 20 iterations and about
1 h 30 min on four threads. The last violations, from iteration 4 to 18,
stood on M5 where ring outputs leave the north edge beside a VSS strap::

   violation type: Short
     srcs: net:VSS net:ring_out_data[39]
     bbox = (174.8160, 335.3490) - (174.8400, 335.3630) on Layer M5

Final report
------------

=================================== =========================
figure                              trial 2, extracted
=================================== =========================
setup, SS                           +14.7 ps
hold, FF                            +0.7 ps
IR drop, VDD (flow's analysis)      8.66 mV, 1.24%
IR drop, VSS (flow's analysis)      9.20 mV, 1.31%
slew violators                      8 (top run 7: 17)
=================================== =========================

The IR figures are the flow's own analysis with the bump feed points, not
sign-off's, which read about 1 mV more in top run 7. Both rails are under
the top's 10.5 mV here.

Port slew
---------

All eight slew violators are input port buffers whose inputs the port
drives over a long wire: the worst, ``ring_in_data[27]``, has its buffer
138 um from its pin on the north edge, 412 ps of slew against 320 ps. The
placement now moves every input port buffer that stands more than 100 um
from its pin next to it (77 buffers: the ring, test and some L2 inputs),
so that the buffer drives the wire and the repair buffers it.

Clock routing layers
--------------------

The global route's guides put most of the top's clock wiring on M2 and M3
(12,506 um and 6,375 um of guides on clock nets, against 3,213 um on M4),
although the platform names M4 as the lowest clock layer. The same holds
in slice run 15, where setting the clock layers again before global route
changed nothing. Top run 7's clock slew at TT (125.3 ps against 60 ps)
may come from this, which is not yet shown.

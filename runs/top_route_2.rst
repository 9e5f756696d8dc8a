Top run 3: clock tree, slice balancing and global route
=======================================================

This run took the top from the placement of run 2d through the clock tree
and the flow's global route stage, with the slice's routed views: its
abstract, its Liberty views at SS, TT and FF, and its GDS. The placement was
redone with the views, since the top now reads the slice's timing. With them
the placed-design check went from 943 findings to 6, all from the reset
ports, which have a ``set_max_delay`` but no input delay::

   Warning: There are 2 input ports missing set_input_delay.
   Warning: There are 2 unconstrained endpoints.

Slice clock branch
------------------

The SRAM clock pins and the slices' ``clk`` pins are taken off the clock
before the tree is built. The SRAMs go onto the nearest leaves of the free
register tree afterwards. The slices get a branch of their own from the
clock port: an entry buffer at the port, a trunk down the channel to a buffer
at the spine's centre, and one arm buffer for each slice there. Delay buffers
at the port then hold back the top's tree until the slices' registers, at
their pins' arrival plus the insertion delay of the slice's slow view
(302.8 ps, its ``max_clock_tree_path``), and the top's registers agree
within 10 ps::

   clock: slice insertion delay 302.8 ps from .../dcc_slice_ss.lib
   clock: registers 369.0 ps, slice registers 549.2 ps, gap 180.2 ps
   clock: registers 506.0 ps, slice registers 513.0 ps, gap 7.0 ps

Three earlier attempts failed and shaped this:

* A root buffer put in at the spine's centre before the tree made the tree
  builder skip the clock altogether (``CTS-0105 Net "clk" already has clock
  buffer``), so the root is now the tree builder's own, at the middle of the
  registers.
* With the slice's Liberty view read, the slice's ``ring_clk`` pin is a
  clock pin too, so the macro clock procedure took it off ``ring_clk`` and
  the branch hung it on ``clk``. The slices' ring outputs then showed
  -1,440 ps. The ring clock pins now go straight back to ``ring_clk`` before
  the tree is built.
* One buffer driving all four 113-um arms gave a 236-ps slew at the slice
  clock pins and put them 248 ps after the edge. With an arm buffer each,
  they arrive at 210 ps, and the top's registers need 7 delay steps less.

Hold repair
-----------

With a hold margin of 20 ps, the repair after the tree stopped at its buffer
limit after 5,614 buffers::

   [INFO RSZ-0046] Found 4761 endpoints with hold violations.
   [ERROR RSZ-0060] Max buffer count reached.

Nearly all were the response buffer's entries: 1,646 data inputs from
``l2_rsp_data`` (worst -42.7 ps at FF), whose input delay of 0 counts from
the mean register clock while the gated entry registers sit up to 45 ps
later, and 1,170 scan inputs between entries, whose clock gates feed
separate subtrees. The margin is now 10 ps and the repair may add buffers up
to 40% of the instances. It added 6,885 and met hold at FF with +9.7 ps.

Scan enables in the flow
------------------------

The flow times ``scan_en`` and ``scan_mode`` with the functional clocks,
while every sign-off mode holds them constant. Their input delay into
``ring_clk`` registers counts from the clock arrival of the ``clk``
registers, which the crossing bound does not remove, so repair chased a
-343 ps miss at every ring scan enable. The flow's own constraints leave
that setup out across the two clocks. Their setup into the slices' pins
(about -260 ps) is still timed in the flow.

Figures
-------

Timing in the ``func`` mode comes from ``make flow-top-timing``, which reads
the committed constraints as sign-off does, with estimated parasitics.

=============================== ============== ============== ==============
figure                          placed (3_3)   clock tree     global route
=============================== ============== ============== ==============
cells, all                      27,878         35,463         36,778
logic cells, SLVT share         23,100, 16.4%  30,685, 13.4%  32,000, 13.3%
spine utilization               19.2%          21.8%          22.3%
setup WNS SS, flow mode (ps)    -159.5         -233.2         -314.2
setup WNS SS, func (ps)         n/a            -144.8         -176.9
setup TNS SS, func (ps)         n/a            -1,906         -3,475
hold WNS FF, func (ps)          n/a            +9.9           +8.7
global route overflow           0 (run 2d)     n/a            0
=============================== ============== ============== ==============

The global route stage routed without overflow on every layer::

   M2              675981        353958           52.36%             0 /  0 /  0
   M4              680947        371293           54.53%             0 /  0 /  0
   M6              760215        278997           36.70%             0 /  0 /  0
   Total          4601440       1513072           32.88%             0 /  0 /  0

The figures at the clock tree and global route above are those of the run
with one arm buffer, before the arm buffers were added.

Open timing
-----------

* ``l2_rsp_valid`` reaches the four clock gates of the response buffer
  through seven gates after its 550-ps budget, and a gate's clock pin is
  about 215 ps ahead of the registers it feeds. The ICG's 68-ps setup leaves
  -115 to -150 ps. The input must be registered before the gate enables, which
  is a change of the RTL.
* ``rb2_rdata_ready`` and ``rb3_rdata_ready`` reach the east slices at
  -177 and -166 ps: 400 ps outside, about 250 um of wire, and the slice's
  550-ps budget. The rebudget after the first flat run is meant for this.

Not checked
-----------

* Timing here rests on estimated parasitics and on the typical-only SRAM
  views, so it is an estimate.
* The clock skew across the hierarchy was not measured beyond the balance of
  the mean arrivals above.

Phobos-DCC integration notes
============================

Phobos-DCC (``phobos_dcc``) is delivered as one hardened block in ASAP7 that
contains four placements of the hardened slice ``dcc_slice``. A GPU carries
two of them, each serving four render backends and one L2 port. These notes
list what you must provide around the block. The ports and their protocols are
given in the Phobos-DCC interface specification, and the design and its
budgets in the Phobos-DCC specification.

The figures below come from the first placement runs of both levels (slice
run 05 and top run 1b in the run records). No level is routed yet, so every
power and timing figure is still an estimate.


Placement and supply
--------------------

=============================== ================================================
item                            value
=============================== ================================================
outline                         347.3 x 335.6 um (top run 1b, placed)
render backends                 west edge, middle of the die: RB 0 just north of
                                the spine, RB 1 just south of it, RB 2 and 3
                                at the spine
L2 link                         east edge, at the middle
ring, clocks, resets, test      north edge, at the middle
signal layers used inside       M1 to M7
supply                          ``VDD`` and ``VSS`` mesh on M8 and M9, pins on M9
=============================== ================================================

Place the block so that the render backends are to its west and the L2 port to
its east. You can route over the block on M8 and M9 only where the supply mesh
leaves tracks free.

The supply is 0.7 V nominal, and the block is closed at 0.63 V (slow corner)
and checked for hold at the fast corner. Its static IR drop is at most 2.5% of
the supply from its M9 pins to any cell, which assumes that your grid holds the
pins at the nominal supply. The SRAMs alone take 59.5 mW (16 slice macros at 4
or 2 mW and three top macros at 1.5 or 0.5 mW). The logic power is not yet
measured.


Clocks and resets
-----------------

============== ========== =========================================================
port           frequency  requirement
============== ========== =========================================================
``clk``        1.0 GHz    uncertainty 30 ps setup and 8 ps hold assumed inside
``ring_clk``   250 MHz    asynchronous to ``clk``, any phase
both           100 MHz    in scan shift
============== ========== =========================================================

The block's Liberty view gives the clock insertion delay from each clock pin to
its registers. Balance your own registers against it, since the port budgets
below count from the clock at the block's registers.

``rst_n`` and ``ring_rst_n`` may be asserted at any time. Each is synchronized
inside by two flops that take effect only on clock edges, so keep its clock
running and hold the reset low for at least 8 cycles of that clock. Either
reset can be applied alone, and what that does to the other domain is given in
the Phobos-DCC specification, section Clocks, resets and modes. After
``rst_n`` is released, the block initializes its tile metadata for 256 cycles
and then raises ``l2_req_link_up``. Until then it grants no request and the
ring answers accesses to the top with status 2'b01.


Port budgets
------------

A budget is the part of the 1.0 ns cycle (4 ns for the ring) that is yours,
outside the block, measured from the clock at the block's registers.

=============================== ========== ========== ===============================
ports                           input      output     note
=============================== ========== ========== ===============================
``rbN_*``                       400 ps     400 ps     RB adjacent to the west edge
``l2_*``                        550 ps     550 ps     L2 far, on the east edge
``ring_in_*``, ``ring_out_*``   2 ns       2 ns       on ``ring_clk``
=============================== ========== ========== ===============================

The block's timing assumes a ``BUFx2_ASAP7_75t_R`` driving each input and a
4 fF load on each output. The RB ports connect straight to the slices' pins,
with no register at the top, so an RB path crosses up to half the die inside the
block. Bits 31:24 of each write-data sample are not read and bits 31:24 of each
read-data sample are driven low, so you can leave those pins unconnected.


Obligations of the L2
---------------------

The L2 side of the link must:

* send a response beat only while it holds a response credit, and return
  request credits one a cycle on ``l2_req_credit``;
* give the block no more than 255 request credits at a time;
* serve requests to one address in order and return read data in request
  order. A read of a tile must also follow every earlier write beat to any
  address inside that tile (its 1 KiB range);
* follow the link reset handshake. While ``l2_req_link_up`` is low, discard
  every request and response outstanding, set your credit state to its reset
  value and send nothing. After it rises, count credits from zero, and send no
  response to a request made before the rise.

The block's decode latency is counted from the first beat of a tile at the L2
port. For a tile with eight palette entries the first indices are in the second
beat, so the 12-cycle limit holds for such tiles only when the L2 sends the
second beat within two cycles of the first and no other slice's beats are
waiting in the block.


Obligations of the render backends
----------------------------------

While ``rst_n`` is low, every RB ready output and ``rbN_rdata_valid`` are low.
When ``rst_n`` is asserted, each RB must drop its own side of the interface:
unfinished commands, their data beats and expected read data are discarded,
and the first transfer after the reset starts a new command. The Phobos-DCC
interface specification, section Reset of the RB interface, gives what happens
to the tiles.

An RB must hold a command or beat that has not been accepted, and must not
rely on any order between RBs that send to the same tile in the same cycle.


Scan
----

============= ===== ==========================================================
port          width use
============= ===== ==========================================================
``scan_en``   1     shift enable, high in shift
``scan_mode`` 1     test mode, high in shift, bypasses the reset synchronizers
``scan_in``   4     chain inputs, chains 0 to 2 on ``clk``, chain 3 on ``ring_clk``
``scan_out``  4     chain outputs
============= ===== ==========================================================

Each chain passes the top's own registers and then the slices in the order NW,
SW, SE, NE. Shift both clocks at 100 MHz with ``scan_en`` and ``scan_mode``
high, and hold both low in functional mode. In the routed slice (run 13) the
chains hold 2,572, 2,575 and 2,573 flops on ``clk`` and 152 on ``ring_clk``.
Chains 1 and 2 invert, chains 0 and 3 do not.


Hand-off views
--------------

The hand-off views below are built from the final routed database. The
slice's are built by ``make flow-slice-views`` into
``build/dcc_slice/views/``: its abstract (M6 left open over the port band),
one timing model for each of SS, TT and FF (each written with that corner
alone loaded, and without a driver on the clock pins), netlist, SPEF, GDS and
constraints.

Every data input of the slice's timing model carries a ``max_transition`` of
150 ps. Its setup arcs are taken at a 150-ps input slew and its hold arcs at
20 ps, so the model holds for any edge between the two. Keep the slew at the
slice pins within 150 ps. Your repair will do that from the model, and a
longer edge makes the flat timing worse than the model (top run 6 delivered
up to 0.7 ns at the east slices and missed flat setup by 206 ps there).

The flow does not build the subsystem's own views yet. They will be:

=================== ==========================================================
view                content
=================== ==========================================================
GDS                 the assembled block, slices included
LEF                 abstract with pins, obstructions and supply pins
Liberty             timing model, one file for each corner (slow, fast)
netlist             Verilog of the top with the slices as instances
SPEF                parasitics of the top, one file for each corner
SDC                 the block's constraints by mode (``func``, ``shift``)
=================== ==========================================================

The slice's own abstract, timing model, constraints and budget table are
handed over with the block, for a flat timing check across both levels.


Not yet measured
----------------

Both levels are routed to GDS and have had full sign-off runs. Neither is
signed off yet, and each open item is listed with its figure. The subsystem's own timing model
and abstract are not written yet. The SRAMs have only a typical Liberty view
in the kit, so every timing figure through them stays an estimate.

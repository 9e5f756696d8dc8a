Phobos-DCC integration notes
============================

Phobos-DCC (``phobos_dcc``) is handed over as one hardened subsystem in ASAP7,
347.4 x 335.9 um, that contains four placements of the hardened slice
``dcc_slice`` around a spine of shared logic. A GPU carries two of them, each
serving four render backends and one L2 port. You receive the slice's
abstract, timing models, netlist, parasitics and constraints, the budget
table of its ports, and the assembled GDS of the subsystem with its netlist,
parasitics and constraints. The ports and protocols are given in the
Phobos-DCC interface specification, and the design and the derivation of its
budgets in the Phobos-DCC specification.

The subsystem is not signed off yet. Figures that only the release run can
give are collected in the last section. Where a figure from an earlier run is
quoted, that run is named.


Placement
---------

Place the subsystem with the render backends to its west and the L2 to its
east. The ring, the clocks, the resets and the test ports enter from the north
through the channel between the north slices. Give each subsystem a register
ring of its own, because a request that passes all five nodes leaves with its
hop field decreased by five and could reach only the top, NW and SW nodes of a
second subsystem chained behind it.

=============================== ===================================================
item                            value
=============================== ===================================================
outline                         347.436 x 335.880 um, core equal to the die
render backend pins             west edge, on M4 and M6, at the spine and over the
                                port bands of the west slices
L2 pins                         east edge, at the spine, on M4 and M6
ring, clocks, resets, test      north edge, in the centre channel, on M3, M5 and
                                M7 (``clk`` on M7 at x = 173.712 um)
signal routing inside           M1 to M7
supply                          ``VDD`` and ``VSS`` mesh on M8 and M9, pins on M9
=============================== ===================================================

M1 to M7 belong to the subsystem over its whole outline. M8 and M9 carry its
supply mesh, so route over it on those layers only where the mesh leaves
tracks free. Bits 31:24 of each write-data sample are not read and bits 31:24
of each read-data sample are driven low, so you need not route them.


The slice in the subsystem
--------------------------

The slice is 169.711 x 132.850 um. The north slices are placed R0 and the
south slices MX, so every slice's port edge faces the spine. The outlines are
fixed, and the placements below (top run 8) follow from them.

============== ==== =========== ====================== ==========
instance       RB   orientation origin (um)            port edge
============== ==== =========== ====================== ==========
``u_slice_nw`` 0    R0          (0, 203.030)           south
``u_slice_ne`` 2    R0          (177.696, 203.030)     south
``u_slice_sw`` 1    MX          (0, 0)                 north
``u_slice_se`` 3    MX          (177.696, 0)           north
============== ==== =========== ====================== ==========

This leaves a 70.18-um spine and a 7.985-um channel between the west and east
slices. Every signal pin of the slice lies on its port edge, 961 on M3 and 641
on M5. Along that edge, in the slice's own R0 view:

====================================================== ================ =========
pins                                                   x (um)           layers
====================================================== ================ =========
``rb_`` (write data, read data, command)               3.5 to 74.6      M3, M5
``ring_in_``, ``ring_clk``, ``ring_rst_n``, ``rst_n``  77.9 to 84.3     M3, M5
``clk``                                                84.876 (middle)  M5
``ring_out_``, ``scan_``                               85.4 to 95.0     M3, M5
``req_``, ``rsp_``                                     95.0 to 166.3    M3, M5
====================================================== ================ =========

The band of each slice next to its port edge, a third of its height (44.283
um), has no slice M6. It belongs to the top, whose east-west buses run there
on M6 beside the spine. Six write lanes of RB 0 and of RB 1 enter on M6 pins
in the bands of ``u_slice_nw`` and ``u_slice_sw``. The slice's abstract blocks
M1 to M5 over the whole outline and M6 only above the band. Outside the band
the top's M7 carries the supply straps over the slice, and the top's router
takes it as blocked there.


Supply
------

The supply is 0.7 V nominal. The subsystem is closed at 0.63 V and 100 C
(slow corner) and checked for hold at the fast corner. The static IR drop limit
of 2.5% per rail is shared out between the levels, because their drops add:
1.0% inside the slice, from its M6 pins to any cell, and 1.5% in the top, from
the bumps to the slices' M6 pins.

The slice's supply pins are its M6 straps, 18 for each of ``VDD`` and ``VSS``,
0.288 um wide at a pitch of 5.4 um for each net. They run east-west across the
slice above the port band. The band itself is fed through the slice's M5
straps, which are 0.792 um wide for that reason. The top's grid reaches these
pins as follows:

* Over each slice, M7 straps 0.544 um wide run north-south every 2.7 um for
  each net and drop onto every M6 pin strap. M8 straps 1.7 um wide alternate
  between the nets every 2.7 um. The pattern counts from the slice's own edge,
  so all four slices get the same grid.
* Over the spine and the channel, the rails and 0.12-um M5 straps feed the
  top's cells, with M7 straps every 10.8 um for each net and 1.7-um M8
  straps alternating every 2.7 um.
* M9 carries the subsystem's supply pins as north-south straps that alternate
  between ``VDD`` and ``VSS``, so that a bump of either net lands on a strap of
  its own. The straps are 2.0 um wide, the layer's maximum, and alternate
  every 3.0 um, so each net repeats every 6.0 um and a 20-um pad covers
  three straps of its own net.

The top's IR check feeds the grid at a regular array of ``VDD`` and ``VSS``
bumps on 20-um pads over the M9 straps, not at every strap. Your bump map must
be at least as dense over the subsystem for the 1.5% to hold.


Clocks
------

============== ========== ==============================================================
clock          frequency  use
============== ========== ==============================================================
``clk``        1.0 GHz    core clock, 30 ps setup and 8 ps hold uncertainty inside
``ring_clk``   250 MHz    register ring, asynchronous to ``clk``, any phase
both           100 MHz    scan shift
============== ========== ==============================================================

Every port budget counts from the mean clock arrival at the registers behind
it, in the slice and in the top alike. The slices' registers must therefore
see ``clk`` when the top's registers do. The top builds this as follows. An
entry buffer beside the ``clk`` port starts the slices' branch, which runs down
the channel to a root buffer at the spine's centre. From there a matched
H-tree reaches the four slice ``clk`` pins: a horizontal arm to each side with
a repeater at its middle, a node buffer on the spine's centre line that drives
a north and a south arm, and an end buffer two rows from each slice pin. The
four paths are mirror images, and the tree is kept out of timing repair.

The four slice ``clk`` pins need these arrivals at the slow corner:

* Each pin is clocked earlier than the top's registers' mean arrival by the
  slice registers' mean insertion, within 10 ps. The flow reads that
  insertion from ``dcc_slice_ss_insertion.txt`` and adds delay buffers at the
  port on whichever side arrives first, after the clock tree and again after
  global route.
* The four pins arrive within 10 ps of one another.

The slice's Liberty view gives only the earliest and the latest register of
its tree, so the mean insertion is written beside it for each corner (see the
last section for its value). The skew across both levels is at most
100 ps, of which the slice keeps 40 ps inside. The slices' ``ring_clk`` pins
are balanced by the tree builder with the top's ring registers, since the ring
ports have 2 ns budgets.


Resets and link-up
------------------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low, may be asserted at any time, and pass a two-flop synchronizer in
the top, whose output each slice registers once. Keep the clock of each domain
running during its reset and hold each reset low for at least 8 ``ring_clk``
cycles. The reset ends at the third rising edge of its clock after the pin
rises, and the registers act from the fourth. Ready outputs stay low until
then, and ring words that arrive before the fourth rising edge of ``ring_clk``
after ``ring_rst_n`` rises are dropped. Either reset can be applied alone, and
the Phobos-DCC specification, section Resets, states what that does to the
other domain. No port accepts a transfer while the logic behind it is in reset.

After ``rst_n`` rises, the top initializes its tile metadata for at least 256
cycles and then raises ``l2_req_link_up``. Until then no slice request is granted and a
ring access to the top is answered with status 2'b01. The L2 side of the link
must:

* Send a response beat only while it holds a response credit, return request
  credits one a cycle on ``l2_req_credit``, and give no more than 255 request
  credits at a time.
* Serve requests to one address in order, return read data in request order,
  and serve a read of a tile after every earlier write beat within its 1 KiB.
* While ``l2_req_link_up`` is low, ignore ``l2_rsp_credit``, discard every
  request and response outstanding, set its credit state to its reset value
  and send nothing.
* After ``l2_req_link_up`` rises, count credits from zero and send no
  response to a request made before the rise.

The render backends must drop their own side of the interface when ``rst_n``
is asserted: unfinished commands, their data beats and expected read data are
discarded, and the first transfer after the reset starts a new command. An RB
holds a command or beat until it is accepted. The Phobos-DCC interface
specification, sections L2 link and Reset of the RB interface, gives the
outcome for the tiles.


Port budgets
------------

A budget is the time taken outside a level, from the mean clock arrival at
that level's registers. The budgets assume a ``BUFx2_ASAP7_75t_R`` driving
every input and a 4 fF load on every output. The subsystem's budgets are the
specification's and hold in both modes:

================================== ========== ========== ================
ports                              input      output     clock
================================== ========== ========== ================
``rbN_*``                          400 ps     400 ps     ``clk``
``l2_*``                           550 ps     550 ps     ``clk``
``ring_in_*``, ``ring_out_*``      2 ns       2 ns       ``ring_clk``
``scan_in``, ``scan_out`` 0 to 2   500 ps     500 ps     ``clk``
``scan_in``, ``scan_out`` 3        2 ns       2 ns       ``ring_clk``
``scan_en``, ``scan_mode``         300 ps                both
================================== ========== ========== ================

All minimums are 0 ps. ``rst_n`` and ``ring_rst_n`` are asynchronous and have
no budget.

One set of slice budgets serves all four placements. The first estimates came
from the wires across the die, and the budgets were derived once more from
the flat timing of all four placements (top run 7 with slice run 13): each
group takes the worst of the four contexts plus 25 ps, unless the slice's own
path needs the room. The Phobos-DCC specification, section Timing, gives the
full derivation.

.. list-table::
   :header-rows: 1
   :widths: 28 9 9 54

   * - slice ports
     - max
     - min
     - derivation
   * - ``rb_`` inputs
     - 740 ps
     - 10 ps
     - 732.7 ps used at ``u_slice_ne``, about 676 ps once the top is
       balanced. A larger budget leaves no room for the hold delay at FF. The
       minimum is the top's input buffer at FF.
   * - ``rb_rdata_ready``
     - 680 ps
     - 0
     - 668.3 ps used at ``u_slice_ne`` in top run 12, plus 12 ps. Less than
       the other RB inputs, since it enables the output and skid clock gates,
       which are clocked about 100 ps before the registers.
   * - ``rb_`` outputs
     - 780 ps
     - 0
     - 756 ps used once the top is balanced, plus 25 ps.
   * - ``req_`` outputs, ``req_credit``, ``rsp_ready``
     - 550 ps
     - 0
     - Wire to the east end, two AND-OR stages and the top register's setup.
   * - ``req_ready``
     - 450 ps
     - 0
     - One top register and its wire, which leaves 500 ps for about a
       thousand enables.
   * - ``rsp_`` inputs
     - 620 ps
     - 40 ps
     - 595.7 ps used at ``u_slice_nw``, plus 25 ps. The minimum is the
       broadcast register's clock-to-output at FF and one repeater.
   * - ``rst_n``
     - 500 ps
     - 0
     - The top's synchronizer output and its wire.
   * - ``ring_`` ports, ``ring_rst_n``
     - 2 ns
     - 0
     - As the top's ring ports, on ``ring_clk``.
   * - ``scan_in``, ``scan_out``
     - 500 ps
     - 0
     - Chain 3 has 2 ns on ``ring_clk``.
   * - ``scan_en``, ``scan_mode``
     - 300 ps
     - 0
     - Constant within each mode.

``make budget-table`` reads both final netlists and parasitics flat and
writes the slack and the time used outside the slice for each port group and
placement, setup at SS and hold at FF, to ``build/levels/budget_table.txt``.
None may be negative.


Scan
----

============= ===== ==========================================================
port          width use
============= ===== ==========================================================
``scan_en``   1     shift enable
``scan_mode`` 1     test mode, makes the reset synchronizers transparent
``scan_in``   4     chain inputs, chains 0 to 2 on ``clk``, chain 3 on ``ring_clk``
``scan_out``  4     chain outputs
============= ===== ==========================================================

In the ``shift`` mode both clocks run at 100 MHz with ``scan_en`` and
``scan_mode`` high. In the ``func`` mode both are low. Each chain runs from
``scan_in`` through the slices in the order NW, SW, SE, NE and then through the
top's own flops of its domain to ``scan_out``. The top's segment follows the
last slice, so that every slice input keeps the net that the RTL gives it.
``make scan-shift`` shifts through every chain of the final netlists and
prints each chain's length and polarity.


Hand-off views
--------------

``make views`` builds every view of both levels into ``build/views/`` (set
``VIEWS_DIR`` to place it elsewhere) after the flow's final stages of both
levels. Each view stage runs again only when the content of its inputs
changes. ``VIEWS_RUN_FLOW=0`` takes the final databases as they stand, without
running the flow's stages.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - file
     - content
     - stage
   * - ``dcc_slice/dcc_slice.gds``
     - the routed slice
     - slice-layout
   * - ``dcc_slice/dcc_slice.lef``
     - abstract with pins and M6 supply pins, M1 to M5 blocked, M6 blocked above the port band
     - slice-layout
   * - ``dcc_slice/dcc_slice_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model, one corner each
     - slice-timing
   * - ``dcc_slice/dcc_slice_ss_insertion.txt``, ``_tt_``, ``_ff_``
     - mean register insertion of ``clk`` and ``ring_clk`` (ps)
     - slice-timing
   * - ``dcc_slice/dcc_slice.v``
     - gate netlist with its scan chains
     - slice-netlist
   * - ``dcc_slice/dcc_slice.spef``
     - parasitics
     - slice-netlist
   * - ``dcc_slice/dcc_slice_func.sdc``, ``_shift.sdc``
     - constraints of each mode
     - slice-sdc
   * - ``phobos_dcc/phobos_dcc.gds``
     - the assembled subsystem
     - top-gds
   * - ``phobos_dcc/phobos_dcc.v``
     - gate netlist, the slices as instances
     - top-netlist
   * - ``phobos_dcc/phobos_dcc.spef``
     - parasitics of the top
     - top-netlist
   * - ``phobos_dcc/phobos_dcc_func.sdc``, ``_shift.sdc``
     - constraints of each mode
     - top-sdc
   * - ``MANIFEST``
     - the commit and whether the tree was clean, then each file with its stage, size in bytes and sha256
     - views

The constraint files of the project (``constraints/``) pick the mode from
``SIGNOFF_MODE`` and take the reference register of every port budget from
the built clock tree through the sign-off command's Tcl library, so no other
tool can read them as they are. Each mode's SDC is therefore written by
``write_sdc`` from the final database, in one session with the slow and fast
corners loaded, after the files that the sign-off configuration lists for that
mode have been read. It is plain SDC in ps and fF with the mode's clocks and
case analysis, and each budget refers to the register clock pin nearest the
mean arrival at both corners, so it applies to the netlist beside it. Read in
OpenROAD on the databases of slice run 15 and top run 8, the written files of
both modes and both levels give the same worst slack, total negative slack and
50 worst endpoints of every path group at both corners as the project's own
files. The reasons for each exception are kept in the project's constraint
files.

Each slice timing model is written with its corner alone loaded, from the
final database and its parasitics, with the clocks propagated and no driver on
the clock pins, since the model would otherwise count the driver's delay into
every arc. It contains:

* Setup and hold arcs at every data input against the rising edge of ``clk``
  or ``ring_clk``, taken at an input slew of 150 ps for setup and 20 ps for
  hold, and a ``max_transition`` of 150 ps on every data input, so that your
  repair keeps the slew at the slice pins within that range.
* A clock-to-output arc at every output.
* The earliest and the latest clock tree path at each clock pin.

It leaves out every path inside the slice, the mean insertion (in the file
beside it), power, supply pins and output load limits. The area it gives is the
cells' area, not the outline. It is written with the flow's constraints, in
which ``scan_en`` and ``scan_mode`` are free, so one model serves both modes.
The SRAMs have only a typical Liberty view in the kit, so every arc through
them is an estimate at SS and FF. A top timed with the models can pass where
the flat design fails, so ``make flat-timing`` times both final netlists flat,
with the slice parasitics read for each placement.

The ``top-gds`` stage checks with KLayout that the top's final GDS holds
``dcc_slice`` twice R0 and twice MX under the top cell, and that the slice cell
and every cell below it match the slice's own GDS, before it copies the file.
The standard cells and vias that both levels use hold each of their shapes
twice after the merge (202 cells in top run 8), which changes no geometry.

The subsystem has no abstract or timing model of its own in this hand-off.


Figures from the release run
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 25 40

   * - figure
     - release
     - latest run
   * - slice mean ``clk`` insertion, SS, TT and FF
     - from the release run
     - 282.2, 211.6 and 172.2 ps (slice run 15)
   * - slice mean ``ring_clk`` insertion, SS, TT and FF
     - from the release run
     - 63.2, 48.0 and 39.6 ps (slice run 15)
   * - spread of the four slice ``clk`` pin arrivals at SS
     - from the release run, at most 10 ps
     - not measured with the H-tree. Before it, the slices' register means were 49 ps apart (top run 8).
   * - skew across both levels, SS and FF
     - from the release run, at most 100 ps
     - 117.6 and 136.0 ps (top run 8)
   * - least port-group slack of the budget table
     - from the release run
     - +0.5 ps setup at ``rb_rdata_ready`` of ``u_slice_se`` (top run 8)
   * - M9 strap width and pitch
     - 2.0 um wide, alternating every 3.0 um, 6.0 um for each net
     - DRC passes (top run 9); top run 8 had 4.4-um straps over the limit
   * - bump array
     - from the release run
     - 54-um squares, 20-um pads (top run 8)
   * - static IR drop, slice and top
     - from the release run
     - 0.96% (slice run 15), 1.507% (top run 8)
   * - power, slice and subsystem
     - from the release run
     - 35.5 mW (slice run 15), 164.3 mW (top run 8)
   * - scan chain lengths, chains 0 to 3
     - from the release run
     - 12,135, 12,146, 12,139 and 791 flops, the top's segment first (top run 8)

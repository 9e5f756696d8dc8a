Slice run 21: the repaired encode and ring-node RTL
===================================================

Slice run 21 builds the slice from synthesis on commit eb36d34, on ten
threads in a build folder of its own. The RTL takes a tile's first data beat
only when the tile can stream to its end, with a write-data buffer of nine
beats (seven at ``NUM_PLANES`` = 1 before), and holds the ring node's answer
until the request falls. The global-route hook keeps the constraints' derates
(9ba1861): ``5_1_grt.sdc`` carries all of them, checked with
``scripts/check_derates.tcl``.

Size and the tree
-----------------

============================= ============ ============
figure                        run 19       run 21
============================= ============ ============
cells after synthesis         58,331       59,649
flip-flops after synthesis    9,457        9,850
cell area after synthesis     7,684 um2    7,896 um2
starting utilization          58.1%        59.0%
hold buffers after the tree   572          2,248
setup at SS after the tree    -4.7 ps      -23.2 ps
hold at FF after the tree     +8.9 ps      +8.4 ps
utilization after the tree    63.3%        64%
============================= ============ ============

The 393 added flip-flops are the write-data buffer's two more entries. Of the
hold buffers after the tree, 1,029 sit in front of the input buffers of the
RB write data (two or three for each of 192 pins), the response data (one for
each of 323 pins), the ring data and the RB command pins, and 226 in front of
the ingest's pin registers. The tree stage balances every gated branch to
the free registers at 323 ps, while the port budgets count from the mean
arrival, so the pin registers need up to three delay cells against the 10-ps
input minimum at FF. Run 19 had the same constraints; why its inputs needed
fewer buffers was not read.

Global route
------------

Global route had no overflow (37.6% of resources, 622,592 um of wire). Its
repair met setup at the 10-ps margin and added 266 hold buffers, which left
hold 2.8 ps at ``u_ingest/cmd_pin_data[14]``. The project's hook found 10
pins under 8 ps with the constraints' derates and buffered 5; the other 5, RB
command pin registers, had 35 to 39 ps of setup against the 40 ps that a
buffer needs. Hold then read +5.0 ps.

::

   grt: 5 hold buffers, hold 5.0 ps with the constraints' derates

Detailed route
--------------

Detailed route went from 31,064 violations after its first iteration to
8,828, 7,590, 929, 483, 410, 249, 192 and 161 after the ninth, 67 minutes in.
The machine was then replaced and the build folder lost, so the run ended
there. Slice run 22 builds the same slice inputs again from synthesis.

Protocol models
===============

The order in which the top grants slice requests, looks up and updates the
tile metadata, and spends its credits is a protocol whose state the metadata
pipeline reads and later writes. Two Murphi models check it at the smallest
size at which requests collide. You run both with::

   make model

Each model is translated by rumur, compiled with ``cc -O2 -mcx16`` and run on
four threads under ``$(BUILD)/model/``. The target fails on any checker error,
a deadlock, a run longer than five minutes or a run that ends without its
summary. Unused fields are undefined in every state, so the state count stays
small.


Message model
-------------

``model/dcc_protocol.m`` models the messages between the slices, the top with
its metadata, and the L2. Every agent takes its steps in any interleaving, and a
message that its receiver does not expect in its present state is an error.

============================ =====================================================
item                         size in the model
============================ =====================================================
slices                       2, each with 2 RB commands (read, write or clear)
tiles                        2, both in one metadata word
stored tile                  1 or 2 L2 beats, written as a burst of that length
palette slots                2 per slice, used in rotation
decode staging               2 L2 beats per slice
request credits              1
response credits             2 (the top's response buffer holds 2 beats)
clear slots                  2, answered by the top with one clear beat
core resets                  at most 1, at any point, with the link reset handshake
============================ =====================================================

The slices send their requests in RB command order, a write burst with no other
request inside it. The top grants one request at a time under the rules of the
Phobos-DCC interface specification, section Order and outcome. A tile with a
write burst in progress, or with a read that waits for decode credits, accepts
no request of another slice. A slice with a read waiting for credits gets no
further grant. A request that uses the metadata waits while an update of its
word is in flight. The L2 serves its requests in order and returns read data
in request order. A core reset clears the metadata, drops every slice's state
and takes the link down. The L2 then discards its queues and restores its
credits, and both sides count credits from zero after the rise.

The model checks these properties:

=============================================================== ===============================================
check                                                           kind
=============================================================== ===============================================
read returned data other than the latest granted write or clear assertion at the slice, per L2 beat
clear read returned stale data                                  assertion at the slice
L2 beats out of the slice's read order                          assertion at the slice (clear answers may pass)
L2 reads of a slice out of slice order                          assertion at the top's L2 issue
response to a request made before the link came up              assertion at the top
request, response and decode credits                            overflow assertions and three invariants
write beat outside its burst, clear inside a burst              assertions at the top
work drains                                                     liveness, with deadlock detection
=============================================================== ===============================================

The expected data of a read is taken when the read is granted, from a copy of
each tile's contents updated at every grant of a write's first beat or of a
clear. This is the outcome that the interface specification states.

The model leaves out the ring, writes to the clear-value table, the RB data path
and the encoding. Wires between the top and the L2 take no time. This stands for
the rule that ``l2_req_link_up`` stays low for longer than the link's round
trip, so that nothing sent before a reset arrives after the rise. The arbiter may
grant in any order, which covers every round-robin state. The L2 serves all its
requests in order, which is stronger than the specification's order per
address.


Metadata pipeline model
-----------------------

``model/dcc_meta_pipeline.m`` models the top's arbiter and metadata pipeline
cycle by cycle, with one rule firing per clock. It holds the request pins as
the slices drive them, the arbiter's registered copy of them one cycle late,
the ready flops, the per-slice read state (idle, lookup, waiting for credits,
clear answer), the burst and tile locks, the stage registers S1 to S4, the
metadata SRAM word with its single port, the clear answer holding registers,
the request credits with their one-cycle decrement, and the decode credits
with their registered room flags. Only the stalls of the plan are modelled: an
update in flight to the word (S1) or the bank (S2), a write burst in progress,
and a read that looks up its tile or waits for credits.

============================ =====================================================
item                         size in the model
============================ =====================================================
slices                       2, each with 2 requests
tiles                        3: tiles 0 and 1 share a word, tile 2 is another word
                             of the same bank (read and cleared only)
stored tile                  1 or 2 L2 beats
decode staging               2 L2 beats per slice
request credits              2
clear slot                   1 (slot 0 is the value after reset)
============================ =====================================================

The arbiter's picks are any eligible slice, and the L2 credit returns and the
slices' freed staging words arrive in any cycle.

=============================================================== ===============================================
check                                                           kind
=============================================================== ===============================================
lookup returned a code other than the latest granted            assertion at S2
metadata matches the granted order when no update is in flight  invariant
metadata bank read and write in one cycle                       assertion at S3
L2 read overtaken by a later write, or behind an earlier one    assertion at the read's issue
top acted on a request other than the one transferred           assertion at the request handshake
L2 request without a request credit, L2 read without room       assertions at the credit decrement
request credits, decode credits conserved                       invariants
the pipeline always moves on                                    liveness (a grant, an issue or an answer is
                                                                always reachable)
=============================================================== ===============================================

The model starts after the metadata initialization and leaves out the link
reset, which the message model covers. It leaves out the response path, so a
held clear answer goes to the slice in the next cycle and freed staging words
are not tied to read data.


Rules the models needed
-----------------------

Writing the models required the following rules. You need them when you write
or test the top.

* A command takes effect when the arbiter grants its first request beat, and a
  write updates the metadata on its first beat only.
* Only requests that access the metadata wait for an update in flight: reads,
  clears and first write beats. Later beats of a burst do not wait.
* The stall behind an update in S1 compares the metadata word, not the tile,
  because the two tiles of a word share one read-modify-write. Comparing tiles
  loses the first of two updates granted in consecutive cycles.
* The stall behind an update in S2 compares the bank, because the next
  request's read in S1 would meet the update's write in S3 on the bank's
  single port.
* The arbiter grants a slice only when its ready flop was low in the last two
  cycles. Otherwise it acts again on the request that is being transferred.
  With a single request credit and one bank this is hidden, so the model uses
  two credits.
* A read that waits for decode credits locks its tile against writes and
  clears of other slices. A read of another slice may pass it without changing
  the outcome, which a variant of the message model confirms. The top blocks it
  anyway.
* The request credit check counts the L2 slot used in the previous cycle,
  because the credit count is decremented one cycle late.
* While ``l2_req_link_up`` is low, the top ignores ``l2_req_credit`` as well as
  ``l2_rsp_valid``, and the L2 ignores ``l2_rsp_credit``.
* ``l2_req_link_up`` stays low for longer than the link's round trip. The
  metadata initialization after a core reset (256 cycles) is long enough.


Results
-------

The figures below come from ``make model`` on four threads. Times vary with the
load of the machine.

==================== =========== ============= ======= ========
model                states      rules fired   time    result
==================== =========== ============= ======= ========
message protocol     3,825,076   19,179,244    70 s    no error
metadata pipeline    1,481,842   3,736,282     82 s    no error
==================== =========== ============= ======= ========

The message model was also run with the credit constants changed by hand. It
found no error with one request and one response credit (2,489,714 states,
51 s), two and one (4,711,344 states, 106 s) and two and two (7,234,371 states,
165 s).

Each model was run once with a deliberate rule error, such as a read allowed to
pass another slice's write burst, and each produced a counterexample.

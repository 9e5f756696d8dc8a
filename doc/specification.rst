Phobos-DCC specification
========================

Phobos-DCC compresses the depth tiles of four render backends on their way to
the L2 and expands them on the way back. It is built as four identical
hardened slices (``dcc_slice``) around a top (``phobos_dcc``) in ASAP7 at
1.0 GHz. Each slice serves one RB and holds the encoder, the decoder and four
SRAMs. The top holds what the slices share: the request arbiter, the tile
metadata, the clear-value table, the credit link to the L2, the response
buffer and the head of the register ring.

Everything that can be seen at the ports and registers, including the tile
formats, the order rules between RBs and the latency limits, is given in the
Phobos-DCC interface specification. This document describes the design behind
those ports, which the RTL, the reference model and the testbench follow, and
derives its sizes and budgets.

The slice has one parameter:

============== ======= ===== ======================================================
parameter      default range function
============== ======= ===== ======================================================
``NUM_PLANES`` 1       1-4   rasterizer planes tested per tile (plane evaluators)
============== ======= ===== ======================================================

Each plane adds eight lane accumulators with their clamp and 24-bit compare
in the encoder, plane evaluation in the decoder's lanes and 64-bit plane
storage, which makes it the largest single term of the slice's size. The value is
chosen after the first synthesis as the one that comes nearest 27,000 slice
cells. The top's RTL instantiates the slice with no parameter override, so the
choice is made in the slice's default.

The first synthesis (ORFS, slow corner, LVT, RVT and SLVT) gave 67,650 slice
cells with ``NUM_PLANES`` = 2 and 59,837 with 1, so the default is 1. Both are
well above the first estimate of 27,000, mainly because the slice holds about
8,000 to 9,100 flip-flops for its 256-bit beat pipeline and ASAP7 maps wide
compares and selects into many small cells. The trial synthesis of slice run 05
gave 51,828 slice cells and 19,099 cells of the top's own logic, about 1.9 and
1.4 times the first estimates. The planned size is therefore 52,000 cells a
slice and 19,000 at the top, 227,000 in all with the four slices, and the cell
ceilings of the sign-off limits are twice these (104,000 and 38,000). With one
plane a tile, a second plane sent with a write command is accepted and not
used, so samples on it are stored as values.


Data flow
---------

A write command and its 32 data beats enter the slice's ingest unit. The plane
evaluator computes, for each sample of a beat, whether it lies on one of the
tile's planes. The merge loop then folds the beat into the tile's palette and
writes the beat, with an index for each sample, into encode staging. When the
tile is complete, the packer reads it back and sends it on ``req_`` as two or
three compressed beats, or as 16 raw beats. The top grants the beats one at a
time, updates the tile's metadata on the first beat and passes each beat to the
L2 with its own address.

A read command becomes one read request with a palette slot. The top looks up
the tile's metadata. A clear tile is answered at once from the clear-value
table. A compressed or raw tile becomes an L2 read once the slice has room for
the whole tile in its decode staging. The answer passes through the top's
response buffer to the slice's decoder, which expands it to 32 RB beats in RB
command order.


Slice units
-----------

Tile ingest
~~~~~~~~~~~

``dcc_ingest`` registers the RB command and write-data pins, so that
``rb_cmd_ready`` and ``rb_wdata_ready`` are register outputs. Commands pass a
two-entry skid buffer and write data a buffer of nine beats, both bypassed
when empty. It parses each
command with its plane beats (two beats a plane, keeping planes below
``NUM_PLANES`` and dropping the rest). Every command enters an order queue of
eight entries (operation, tile, clear slot) that feeds the request sequencer,
and a write also fills a tile descriptor with its planes, plane count and the
``CONTROL.compress`` bit. The descriptor is complete after the last plane beat
that is kept. Plane beats at or above ``NUM_PLANES`` are still taken from the
channel, and the next command waits for them, but they do not delay the tile.
The next 32 write-data beats belong to the oldest
open descriptor, counted by a beat counter. A command is accepted as soon as
there is room for it, so the RB can send the next command while the current
tile's data streams.

Write-data buffer. Ingest takes the first beat of a tile only when the tile
can stream at full rate (``tile_open``): at most two beats of the previous tile
are left for the merge loop, counting the beat in flight, the tile's
descriptor is complete, the plane evaluator has computed its start values,
and at most one other tile holds an encode staging place (``staging_free``,
see Index packer). Until then ``rb_wdata_ready`` stays low before the tile's
first beat. The ready is a register output, so ingest counts the beats taken
at the pins and treats the next beat as a possible first beat when the beat in
flight under a high ready would close a tile, or when the beats taken so far
close a tile and the ready is low. A high ready with every beat of the
previous tile taken was set by ``tile_open``, so the gate decides once per
tile: the ready stays high for the tile's first beat, whenever it comes, and
for the beat after it. Within a tile the buffer raises the ready while it has
room for the beat in flight and the next one (entries used after this cycle,
plus the present ready, at most the depth less one).

The first beat arrives two cycles after the ready rises or later. By then the
merge loop owes the previous tile at most seven cycles: the beats left in the
buffer and the held cycles that remain on them. The buffer's nine entries hold
the beats that arrive meanwhile, seven for those cycles and two for the
registered ready, so a tile without held beats of its own is never stalled at
the RB. Back to back, tiles start at least 32 cycles apart; a tile's held
cycles delay the first beats of the tiles after it, and so does a packer that
still reads the tile two places back. The encode rate that results is given
under Encode time.

Plane evaluator
~~~~~~~~~~~~~~~

``dcc_plane_eval`` evaluates each of the tile's planes at the eight sample
positions of a beat. It needs no multiplier, because the beats of a tile visit
the sample positions in a fixed order. Each lane keeps an accumulator per plane
that starts at ``z0 + dzdx * SX[s] + dzdy * SY[s]`` (shifts and adds) and steps
by a constant multiple of ``dzdx`` and ``dzdy`` from beat to beat. The first
stage clamps the accumulators to depths as the Phobos-DCC interface
specification, section Plane evaluation, requires, and the second compares
them with the samples. The result must equal that section's formula bit for
bit. The output is a key for each sample, either ``plane k`` or ``value d``,
which is all the merge loop needs.

Plane setup. Each plane needs five values before a tile's first beat: the
four accumulator start values and the row turn ``8 * dzdy - 48 * dzdx``, by
which the accumulators step after every fourth beat. Each value has its own
tree of carry-save adders over shifted copies of ``z0``, ``dzdx`` and ``dzdy``
(negative terms as complement and carry). The five trees of every plane are
registered as sum and carry at once, in the first cycle in which the next
tile's descriptor is ready. The carry-propagate add lies in front of the
accumulator load. The accumulators load at the last beat of the previous tile,
or in the cycle after the sum and carry are registered when they are ready
later, as for the first tile after idle. ``dzdx`` is taken straight from the
descriptor, which holds it until the tile ends.

Palette merge loop
~~~~~~~~~~~~~~~~~~

``dcc_merge`` builds the palette in sample order and assigns each sample the
index of the entry with its key. It has two stages.

The pre-loop stage holds beat ``n + 1`` while the loop works on beat ``n``. It
compares the keys of beat ``n + 1`` with the registered palette entries, with
each other and with the keys of beat ``n``. The loop stage then needs only three
steps a cycle: pick the lowest sample of the beat that is neither matched nor
resolved, insert its key as the next entry, and mark as resolved every sample
of the beat with the same key.

The comparison with beat ``n`` closes a hazard. Entries that beat ``n`` inserts
are not yet in the registered entries that beat ``n + 1`` was compared with.
Whenever the loop inserts a sample of beat ``n``, the samples of beat ``n + 1``
whose key equals it are resolved to the new entry by a multiplexer on that
comparison. A key that appears in two consecutive beats therefore takes one
entry, and the comparison holds however many cycles beat ``n`` stays in the
loop.

When the loop would insert a ninth entry it sets the tile's overflow flag
instead, and the tile is stored raw. Each remaining beat of that tile takes one
cycle. The loop writes one 256-bit word per beat into encode staging, holding
each sample's depth in bits 23:0 and its index in bits 26:24 of its 32-bit
container. The palette is held in two banks. The loop fills one while the packer
reads the finished palette of the previous tile from the other.

Encode cycle count. A beat whose samples bring ``k`` new keys stays in the loop
for ``max(1, k)`` cycles, so a tile takes

.. code-block:: text

   cycles = 32 + sum over beats of max(0, k_b - 1)

A compressible tile has at most eight entries, so the sum of all ``k_b`` is at
most 8. Beat 0 always brings at least one new key, because its first sample
matches nothing. The extra cycles are the sum of ``k_b`` less the number of
beats that bring a new key, which is therefore at most ``8 - 1 = 7``, and a tile
takes at most 39 cycles. On an overflowing tile the beat that overflows takes
``9 - m`` cycles, where ``m`` entries were filled before it, and the earlier
beats took ``m - 1`` extra cycles at most. The same bound of 7 extra cycles
follows. The merge loop therefore takes at most 40 cycles for every tile,
and 32 when no beat brings two new keys. Encode time below counts the same
tiles at the RB port.

Index packer
~~~~~~~~~~~~

``dcc_packer`` reads a finished tile from encode staging one word a cycle and
forms 512-bit beats. The macro's read data arrives 218 ps after the clock
(typical Liberty view), and the slice has fewer M6 tracks than a stock block
because of the port band. The packer therefore registers each word next to the
SRAM pins and shifts it only in the following cycle:

========= ===================================================================
cycle     action
========= ===================================================================
1         read word ``w`` (``ce`` high)
2         register ``rd_out`` beside the macro
3         place the eight 3-bit indices at string bit ``32 + 64n + 24w``,
          and write a finished beat into the beat register
4         pass the beat to the ``req_`` output register or its skid register
========= ===================================================================

The index offset is always a multiple of 8, so the placement is a 64-way shift
of 24 bits (six multiplexer levels) into a beat accumulator. Header and palette
come from the merge loop's finished bank. A compressed tile is sent as two or
three beats with ``req_meta`` 4'b1010 or 4'b1011. A raw tile, or any tile while
``CONTROL.compress`` is clear, is sent as 16 beats of two words each, so a raw
burst leaves at half rate at best. The packer pulses the slice's tile counters
once per tile, when it forms the tile's last beat.

Encode staging A and B hold two tiles each. Tiles alternate between the two
buffers, so the merge loop writes one buffer while the packer reads the other.
The four tile places are used in the order A, B, A, B. The merge loop holds
the first staging write of a tile while the tile two places back, in the same
SRAM, still has words for the packer to read, so the loop and the packer never
meet on one port. Ingest takes a tile's first beat only while at most one
other tile holds a place, so the hold never acts on a tile whose beats have
started at the RB. When the packer falls behind, the next tile waits before
its first beat (see Encode time).

Beat register. With tiles back to back, both staging SRAMs are busy in every
cycle, and the hold on a tile's first write is released in exactly the cycle
in which the write needs it. The packer reads at most one word a cycle and can
never make up a lost read, so every cycle in which it waits for the request
port delays the first beat of the tile two places later. The request port holds
the packer often. The sequencer takes no beat in the cycle after a write burst
while it loads its next command, nor while a read or clear ahead of the write
waits for its grant, nor while its output and skid registers wait for
``req_ready``. Each finished beat is therefore written, with its beat number,
last flag and ``req_meta`` code, into a beat register (``beat_stored``, 521
bits behind its own clock gate, and ``beat_valid``), from which the sequencer
takes it. A word that finishes a beat is stepped only when the register is
free or its beat is taken in the same cycle (``beat_room``, which is
``!beat_valid || pack_ready``). Every other word is stepped whatever the
request port does, so the staging reads go on.

The register covers a stall of the request port for as long as the packer has
words to read before its next beat. A raw tile forms a beat at every second
word. The words at which a compressed tile forms its beats depend on its
number of entries:

======= ====== ====== ======
entries beat 0 beat 1 beat 2
======= ====== ====== ======
1       17     31
2       14     31
3       11     31
4       9      30     31
5       6      27     31
6       3      25     31
7       1      22     31
8       0      19     31
======= ====== ====== ======

A stall that begins when a tile's first beat is formed is covered up to the
second beat, for 14 to 22 cycles. Later beats can be much closer. A tile of
four entries forms its last two beats on consecutive words, and a tile of eight
entries after it forms its first beat on the next word, so three beats can be
formed in three cycles. The beat register and the sequencer's output and skid
registers hold three beats, which is enough while the arbiter gives a burst's
readies back to back (see Request arbiter). A longer stall still stops the
packer, and its cycles reach the RB. Examples are a grant of a tile's first
beat that comes more than about 20 cycles late, or several reads and clears
ahead of the write that wait for their grants.

Request order in the slice
~~~~~~~~~~~~~~~~~~~~~~~~~~

``dcc_request`` sends the requests of the slice in RB command order, one
command at a time. A write is its packer burst, sent from the first to the last
beat with no other request in between. A read waits for the decoder's
``read_slot_free`` and takes the next palette slot in rotation (the k-th read
after reset uses slot k mod 16). The decoder counts a read as outstanding from
the cycle it enters the request output stage, one or two cycles before it
transfers, so its slot count is never low. A clear is one request with its
clear slot.
The output register and its skid register are enabled directly by
``req_ready``.

Decoder
~~~~~~~

``dcc_decoder`` takes response beats, expands each tile to 32 RB beats and
returns them in slot order, which is RB command order. It holds the palette
SRAM (16 slots of eight 64-bit entries) and decode staging (64 words of 256
bits).

A compressed tile's header and palette go to the tile's slot in the palette
SRAM and its index bits to decode staging. A clear answer keeps its depth in
the slot as the only entry. For expansion the decoder loads a slot's palette
into registers and keeps the tile's next two 256-bit words in a word window.
Each cycle it extracts one 24-bit index field from the window and passes it to
eight lanes. At the start of a tile the decoder picks the tile's plane entries,
at most ``NUM_PLANES`` of them because the encoder makes no more, into plane
registers. The beat-dependent part of each plane's value is computed once per
beat, each lane adds its own position offset and clamps the result, and then
selects by its index either that plane result or a 24-bit value entry. Decode staging is freed a word
at a time as its RB beats leave, and each freed word is reported on
``req_credit``.

Raw bypass. The word window is the 512-bit register through which raw data
passes to the RB. A beat's words go straight into the window when nothing older
of the tile waits in staging, and into staging otherwise, so the window always
holds the oldest words in order. A raw tile whose RB keeps up therefore costs
no staging port cycles. Its reserved words are returned on ``req_credit`` when
their beats are done, whether or not they reached staging.

Idle fast path. When the decoder is idle and the beat is the first of the next
slot in rotation, it takes header, palette and the first index field straight
from the intake register, so the first RB beat involves no SRAM cycle:

========= =========================================================================
edge      stage
========= =========================================================================
S         intake register captures the beat
S + 1     first index field extracted, palette entries registered (raw: words
          into the word window)
S + 2     lane stage 1: entry selected, plane products and base
S + 3     lane stage 2: sum and clamp
S + 4     RB output register, ``rb_rdata_valid`` high after this edge
========= =========================================================================

This is one stage inside the slice's budget of ``S + 5``. Raw words take the
lanes as values. For a tile of eight entries the first index field lies in the
tile's second beat, so the table starts at that beat's ``S``.

A compressed tile of seven entries has its first index field near the end of
beat 0, so its second RB beat needs bytes of beat 1. The decoder therefore
waits up to two cycles for beat 1 before it sends the first RB beat, which
moves that beat to ``S + 6`` for seven-entry tiles only and keeps the tile's 32
beats free of gaps. An index field whose last bytes lie in the next word takes
them straight from the intake register.

Intake. ``rsp_ready`` is a register output and stays high until a beat is
transferred. The slice raises it only when its intake register is free, and
the top leaves three cycles after each beat it sends to a slice (see Response
buffer), so a slice receives at most one beat every four cycles.

Ring node and registers
~~~~~~~~~~~~~~~~~~~~~~~

``dcc_ring_node`` carries the ring on ``ring_clk`` and reaches the slice's
registers (``dcc_slice_regs``) in the core domain through a four-phase
handshake. The same node serves the top. Its core side reports ``core_ready``,
a core-domain register that is low in reset and, at the top, while the
metadata is initialized.


Top units
---------

Request arbiter
~~~~~~~~~~~~~~~

``dcc_arbiter`` registers the request fields of all four slices at the east
end of the spine and grants one slice a cycle in round robin. The grant is the
registered ``req_ready``, so a ready comes two cycles after the slice shows a
request at its pins. A read, a clear or the first beat of a write is not
granted while the slice's ready is high or was high in the previous cycle,
because the registered request fields show the next request only two cycles
after a transfer. Such requests of one slice are therefore at least three
cycles apart.

Within a write burst the next request is known to be the burst's next beat,
so readies are given back to back without waiting for the pins
(``burst_continue``). A slice in a burst is eligible in every cycle after one
in which it showed a valid beat, as long as the beats of the burst not yet
seen transferred outnumber its readies in flight. A ready that meets no valid
beat costs one L2 slot, which the link cancels, and its request credit is
returned. A burst therefore leaves as fast as the packer forms its beats, and
a raw burst alone on the link keeps the packer's pace of one beat in two
cycles. Slices in bursts at the same time share the one grant a cycle. Four
slices that write raw tiles together offer two beats a cycle to a link that
takes one, so their bursts slow down, and the tiles that follow at their RBs
start later (see Encode time).

A request is eligible when the link is up and none of the order rules below
holds it back. A write beat also needs a request credit. Each write beat carries
its own address, so beats of different slices interleave and a raw burst never
holds the link.

The 512-bit request data is combined in two AND-OR stages, one beside the west
pair of slices and one beside the east pair, with the slices' ``req_ready``
bits as the selects. Only a beat in transfer passes, and the combined beat is
registered at the link.

Metadata cache
~~~~~~~~~~~~~~

``dcc_meta_cache`` holds 4 bits for each of 4,096 tiles in two 256 x 32 banks.
A word holds eight tiles. Tile ``T`` lies in bank ``T[3]``, word ``T[11:4]``,
nibble ``T[2:0]``. Reads, clears and the first beat of each write burst pass a
three-stage pipeline:

===== ==================================================================
stage action
===== ==================================================================
1     read the word
2     pick the tile's code, merge a write or clear code into the word
3     write the word back, or look up the clear value of a clear tile
===== ==================================================================

There is no bypass. A request whose word is in stage 1 with an update, or whose
bank is being written back by stage 2's update, waits in the arbiter.

After a core reset the cache writes every word of both banks to zero (every
tile clear with slot 0), one word a bank a cycle, which takes 256 cycles. The
clear-value table is zeroed in parallel. Until both are done, the link is down,
the top's ring node answers with status 2'b01 and no slice request is granted.

Clear-value table
~~~~~~~~~~~~~~~~~

``dcc_clear_table`` holds 64 entries of 28 bits in one 64 x 28 SRAM at address
``{T[11:9], slot}``. Lookups for clear reads own the port. A ring access waits
for a cycle without a lookup, and its response is sent only after the SRAM
write, so every clear read granted after the response sees the new value. The
answer leaves one cycle after the lookup and waits in a hold register of its
slice, one per slice, until the response buffer sends it.

L2 credit link
~~~~~~~~~~~~~~

``dcc_link`` drives the L2 request port from the granted write beats and the
issued reads, forms each address from ``L2_BASE``, the tile and the beat, and
spends one request credit per beat. Request credits count from zero after the
link comes up, and the counter holds up to 255.

The L2 answers reads in request order, so the link keeps a queue of issued reads
(slice, slot, raw or compressed, length) of 64 entries, one for each read that
the slices' decode credits can have outstanding. Each accepted L2 beat is
tagged from the oldest entry.

Link reset handshake. ``l2_req_link_up`` is a register that rises when the core
domain is out of reset and the metadata is initialized, and falls with the
reset. While it is low the link ignores ``l2_rsp_valid``, sends no request and
grants no response credit. After it rises, the link grants its four response
credits, one a cycle, and then one for each freed buffer entry. The rest of the
handshake is the L2's (see the Phobos-DCC interface specification, section L2
link).

Response buffer
~~~~~~~~~~~~~~~

``dcc_top_response`` holds four entries of one L2 beat each, matching the four
response credits, so every beat the L2 sends finds a free entry. Each entry
carries its slice, slot, kind, beat number and last flag. The entry data
registers are clock-gated on their write.

One beat a cycle goes out on the response broadcast: a 523-bit bus (data,
slot, kind, beat, last) to all slices with a ``rsp_valid`` for each. The top
registers each slice's ``rsp_ready``. A slice is open when its registered ready
is high and it took no beat in the last three cycles. Two of these cycles are
needed because a ready seen before a transfer says nothing about the cycle
after it. The slice lowers its ready after every transfer, so the third is
closed anyway, and the top closes it as well so that the bounds below hold
whatever the slice does.

The oldest entry of an open slice goes out first, so a slice that takes beats
slowly never holds another slice's beats. A clear answer goes out only in a
cycle in which no entry waits for an open slice, and only once every L2 read
of its slice that was issued before it has had its last beat sent. The top
counts each slice's reads from their issue in ``dcc_link`` until their last
beat is on the broadcast (``reads_open``), and a held answer waits until its
slice's count is zero. The arbiter grants a slice nothing while its clear
answer is held, so the count then holds exactly the earlier reads. A read is
counted one edge after its issue, and the clear answer of the slice's next
request reaches its hold register five edges after that issue at the
earliest, so no earlier read is missed. The other three slices take at most
three beats in any four cycles, so a held answer whose slice is open and whose
earlier reads are sent goes out within four cycles.

Decode credits
~~~~~~~~~~~~~~

The link keeps a count of free decode-staging words for each slice, 64 after
reset. A read is issued to the L2 only when its slice's count covers the whole
tile (4, 6 or 32 words), and the count is reduced at issue. ``req_credit`` adds
the freed words back. A clear answer needs no words.

Register ring
~~~~~~~~~~~~~

The ring enters from the north, passes the top's node and then the slices in
the order NW, SW, SE, NE, and leaves to the north. ``dcc_top_regs`` holds the
top's registers. Each node adds one or two ``ring_clk`` cycles.

Reset and test
~~~~~~~~~~~~~~

``rst_n`` and ``ring_rst_n`` each pass a ``dcc_reset_sync``. Its output goes to
the four slices, which register it once, and is registered once for the top's
own logic as well, so every register of a domain enters and leaves reset on the
same edge. The test ports are described under Scan chains.


Order rules
-----------

These rules give the outcomes that the Phobos-DCC interface specification,
section Order and outcome, requires. The protocol models check them, as the
Phobos-DCC protocol models describe.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - rule
     - what holds it
     - where
   * - Requests of a slice leave in RB command order.
     - One command at a time in the request sequencer.
     - slice
   * - No other request of a slice falls between the first and last beats of
       its write burst.
     - The sequencer sends the burst whole.
     - slice
   * - A slice's L2 reads are issued in the slice's order.
     - While a read of the slice waits for decode credits, no further request
       of that slice is granted.
     - arbiter
   * - A tile with a write burst in progress accepts no read, write or clear
       from another slice until its last beat is granted.
     - Tile lock from the first to the last beat.
     - arbiter
   * - A tile whose read waits for decode credits accepts no write or clear
       from another slice until the read is issued.
     - Tile lock while the read waits.
     - arbiter
   * - A request for a metadata word with an update in flight waits.
     - Word compare with stages 1 and 2, no bypass.
     - arbiter, metadata cache

Each slice holds at most one tile lock, since it has at most one burst in
progress or one read waiting, so the arbiter compares each request's tile with
four registers. The design relies on the L2 to serve requests to one address
in order and to return read data in request order.


Encode time
-----------

The Phobos-DCC interface specification, section Latency and rate, limits the
encode time of each compressible tile to 40 cycles, and to 32 when no beat
brings two new palette entries. It counts from the transfer of the tile's
first data beat, or of its write command's first beat when that is later, to
the transfer of its last data beat. Write data must be always valid and every
ready serviced at once.

Ingest takes a tile's first beat only when nothing ahead of the tile can stall
it (see Tile ingest). Whatever the tile waits for before that delays its first
beat and not its count: the command waiting for room in the order queue, the
plane setup after idle (see Plane evaluator), the previous tile's beats in the
write-data buffer, or a packer that has fallen behind, for example on raw
bursts of all four slices that offer the link two beats a cycle. Ingest also
takes no data beat before the tile's descriptor is complete, so the count
always starts at the first data beat. After idle, with write data valid from
the command's cycle, the first data beat is transferred 4 cycles after the
write command's first beat when the command keeps no plane, and 7 cycles
after it when it keeps one (``NUM_PLANES`` = 1).

From its first beat a tile streams at one beat a cycle. The merge loop may
still hold the previous tile's last beats for up to seven cycles, and the
write-data buffer takes the tile's beats meanwhile. The tile's own held cycles
(at most seven, see Palette merge loop) reach the RB only when the buffer is
full, so a tile takes 32 cycles when no beat brings two new keys and at most
39 otherwise. The staging hold never acts on such a tile, because a staging
place was free when its first beat was taken.

Back to back, the interval between tiles follows from the tile gate (see
Tile ingest). The testbench measures the encode rate (mean interval between
first data beats) on these streams of compressible tiles, each of the last
three of 30 tiles at one RB:

=============================================== ==================
stream                                          mean interval
=============================================== ==================
sustained workload, worst of the four RBs        34.53 cycles
eight new keys in beat 0 (seven held cycles)     38.97 cycles
the same, with two planes in every command       38.97 cycles
seven new keys in beat 31 (six held cycles)      39.76 cycles
=============================================== ==================

The last stream is the worst case back to back. Its held cycles come at the
end of each tile, so the tile reaches the packer late and the tile after the
next waits for its staging place. Every stream stays within the interface's
40 cycles, and every tile within its own encode time.

The testbench judges every compressible tile whose RB and L2 were serviced
throughout, fails a run on each tile over the bound and prints the longest
tile as ``FIGURE tile_longest`` and ``FIGURE tile_longest_no_double``. Its run
``late_keys`` sends three tiles of one depth behind a tile whose new keys come
in beat 16 to 31, seven in one beat or four and three in two beats, and each
of them takes 32 cycles.


Decode latency
--------------

The Phobos-DCC interface specification, section Latency and rate, limits the
decode latency to 12 cycles. The budget is split between the levels:

* top: the first beat of a tile, transferred on ``l2_rsp_`` and written into
  the response buffer at edge ``E``, is presented on its slice's ``rsp_valid``
  after edge ``E + 1 + k`` at the latest, where ``k`` is the number of older L2
  beats of other slices still in the buffer, so after ``E + 4`` at the latest;
* slice: the first RB beat of a tile whose decoder is idle, with
  ``rb_rdata_ready`` high, is valid after edge ``S + 5`` (``S + 6`` for a tile
  of seven entries), where ``S`` is the edge at which the tile's first ``rsp_``
  beat transferred.

The top has no register on the RB paths, so a tile with no older beat ahead
of it is counted as follows:

========= ============================= ==============================================
edge      place                         event
========= ============================= ==============================================
E         response buffer               beat written into a free entry, tagged from
                                        the queue of issued reads
E + 1     broadcast register            selected for its open slice, ``rsp_valid``
                                        high after this edge
E + 2     slice intake register         transfer, ``S = E + 2``
E + 3     decoder                       first index field, palette entries
E + 4     lane stage 1                  entry selection, plane products
E + 5     lane stage 2                  sum and clamp
E + 6     RB output register            ``rb_rdata_valid`` high after this edge
========= ============================= ==============================================

Counted as the interface specification counts, from the cycle that ends at
``E`` to the cycle that begins at ``E + 6``, this is 7 cycles. The spare stages
allow a register to be added on the broadcast or in the decoder if the flat
timing needs one.

The tile's slice is open from ``E + 1``, since its decoder is idle. A clear
answer of an earlier read of the slice was sent before the tile's read was
granted, and a clear answer of a later read waits for the tile's last beat. In
each cycle after ``E`` only an older L2 beat of another slice can go out ahead
of the tile's beat, because a younger beat loses by age and a clear answer
waits for a cycle in which no beat waits for an open slice. Each older beat
costs one cycle, and the buffer has four entries, so ``rsp_valid`` rises after
``E + 4`` at the latest, which is the top's budget.
Taking both budgets in full, ``S = E + 5`` and the RB beat is valid after
``E + 10``: 11 cycles, or 12 for a tile of seven entries (10 and 12 with the
design's own slice stages).

Another slice's raw tile just before. Say slice A's raw beats fill three
entries when slice B's first beat arrives. A takes at most one beat in four
cycles, so at most one of A's beats goes out ahead of B's, and B's first RB
beat is valid after ``E + 7``, 8 cycles. A's staging and its RB's pace are
A's own, so however slowly A drains its raw tile, the tile costs B at most that
one cycle.

For a tile with eight entries the first index field is in the tile's second L2
beat, and the interface specification counts from that beat. The tile's first
beat goes out ahead of it, and the slice is then closed for three cycles. With
the second beat written at ``E`` and the first at ``E - d``, the second goes
out after ``E - d + 5 + k`` or after ``E + 1 + k``, whichever is later, where
``k`` counts the older beats of other slices in the buffer at ``E - d``. With
three such beats the buffer is full, and a freed entry's credit reaches the L2
two edges after the entry goes out, so ``d`` is then at least 4. The worst
case is two older beats with the tile's beats back to back: ``rsp_valid`` of
the second beat rises after ``E + 6``. The slice takes that beat on its idle
path (``S + 4``), so the first RB beat is valid after ``E + 11``, 12 cycles.
With the slice's general budget of ``S + 5`` it would be 13, so this bound
rests on the slice's own stages.

The testbench measures the bound this way on every qualifying tile. The
workload gives 9 cycles, and the latency run at most 11 over seeds 1 to 40,
also in its rounds of clear reads beside an eight-entry tile (runs
``+test=workload`` and ``+test=latency`` of ``make bench``).

The figures above count register stages only. The paths between them are timed
at sign-off, and the ones that end at an SRAM use its typical-only Liberty view,
so their slack is an estimate.


Memories
--------

======================== ================ ============= ===== ========================= =======
SRAM                     macro            size (um)     count holds                     power
======================== ================ ============= ===== ========================= =======
encode staging A and B   fakeram7_64x256  33.25 x 46.80 8     two tiles each, depth and 4 mW
                                                              index per sample
decode staging           fakeram7_64x256  33.25 x 46.80 4     L2 data, two raw tiles    4 mW
palettes                 fakeram7_128x64  16.72 x 21.60 4     16 slots of 8 entries     2 mW
metadata                 fakeram7_256x32  8.36 x 42.00  2     4,096 tiles, 8 per word   1.5 mW
clear values             fakeram7_64x28   14.63 x 6.00  1     64 entries with parity    0.5 mW
======================== ================ ============= ===== ========================= =======

That is 16 macros in the slices and three at the top, 19 in all. The sizes are
those of the kit's LEF views, and the power is each macro's share for the IR
analysis. Each macro sits in a wrapper
(``dcc_sram_64x256``, ``dcc_sram_128x64``, ``dcc_sram_256x32``,
``dcc_sram_64x28``) whose read data is valid in the cycle after a ``ce`` cycle,
and the slice's instances are ``u_encode_staging_a``, ``u_encode_staging_b``,
``u_decode_staging`` and ``u_palette``. The simulation models in ``macros/``
write plainly, because the kit's 256 x 32 model ORs writes. The kit has only a
typical Liberty view of these macros, so every timing figure through them is an
estimate.


Clocks, resets and modes
------------------------

======== ========== ========================================================
clock    frequency  use
======== ========== ========================================================
clk      1.0 GHz    every unit except the ring transport
ring_clk 250 MHz    ring transport, asynchronous to ``clk``
both     100 MHz    scan shift
======== ========== ========================================================

Every crossing between the clocks is a ``dcc_sync`` two-flop synchronizer or
a register enabled by a synchronized handshake. The ring node crosses with a
four-phase request and acknowledge, holding the payload stable while the
request is up, and passes ``core_ready`` to the ring side through a
synchronizer. The node's synchronizers are not reset, so that right after a
reset of either domain they already show the other side's true state. A
request still up when the core leaves reset is answered with status 2'b01 and
not carried out. Clock gates are ``dcc_clock_gate`` cells with their test enable on
``scan_en``.

Resets
~~~~~~

Both resets are synchronous in every register, because the kit's scan flops
have no asynchronous reset. An asserted ``rst_n`` reaches the reset input of
every core register at the third ``clk`` edge (two synchronizer stages and one
register), and the registers take their reset values at the fourth. The ring
domain counts the same edges of ``ring_clk``. The clock must run during reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - reset
     - core domain
     - ring domain
   * - ``rst_n`` alone
     - Every register returns to its reset value, including ``CONTROL``,
       ``L2_BASE`` and the counters. Queues, credits and palette slots are
       emptied, and the metadata and clear values are initialized again.
     - Keeps running. A node answers at once with status 2'b01 while its
       ``core_ready`` is low, and an access in flight when the core reset
       arrives is answered the same way. The ring side then waits for the
       handshake to return to idle before the next access.
   * - ``ring_rst_n`` alone
     - No register changes. An access in flight completes or not (a write may
       be done), and the core side returns to idle when the ring side's request
       falls.
     - Every ring register is reset and words in flight are lost.

No port accepts a transfer while the logic behind it is in reset:

* in core reset, every RB ready and ``rb_rdata_valid`` are low, ``req_ready``,
  ``rsp_valid`` and ``rsp_ready`` are low, and the link is down;
* until the metadata is initialized, the link stays down and no slice request
  is granted, while the slices may already accept RB commands;
* in ring reset, ``ring_out_valid`` is low and words on ``ring_in`` are
  dropped.

Scan chains
~~~~~~~~~~~

Each level has four chains: chains 0 to 2 hold its ``clk`` registers, in three
chains of nearly equal length, and chain 3 its ``ring_clk`` registers. At the
top, each chain runs from ``scan_in`` through the slices in the order NW, SW,
SE, NE, as the RTL wires them, and then through the top's own registers of
its domain to ``scan_out``. The top's segment comes last so that no slice
input is rewired after synthesis, and the comparison of the netlist with the
RTL sees every slice pin as the RTL drives it. No chain ends on a
synchronizer's first stage. In the ``shift`` mode both clocks run at 100 MHz with ``scan_en`` and
``scan_mode`` high, and ``scan_mode`` makes the reset synchronizers transparent.
In ``func`` both are low.


Floorplan
---------

The four slices sit 2 x 2 around a horizontal spine, the north slices placed R0
and the south slices MX, so every slice's port edge faces the spine. RB wires
enter at the west end, the L2 link at the east end, and the ring, clocks and
test ports from the north over the north slices on M7.

Slice outline
~~~~~~~~~~~~~

The SRAM sizes are those of the kit's LEF views:

=================== ================ ======= =========== ==========
macro               size (um)        count   area (um2)  total
=================== ================ ======= =========== ==========
fakeram7_64x256     33.25 x 46.80    3       1,556.1     4,668.3
fakeram7_128x64     16.72 x 21.60    1       361.2       361.2
=================== ================ ======= =========== ==========

With 27,000 cells at about 0.157 um2 each (4,239 um2) and 5,030 um2 of SRAM
at 54% utilization, the slice needs ``9,269 / 0.54 = 17,164`` um2. At an aspect
of 1.28 that is ``sqrt(17,164 * 1.28) = 148.2`` um by 115.8 um, so the first
outline is 148 x 116 um (17,168 um2, aspect 1.276, below the specification's
1.3). The cell count and the mean cell area are first estimates. The outline is
derived again from the first synthesis.

The synthesis of the trial netlist (slice run 05 in the run records) gave
51,828 cells in 6,832 um2, so the slice needs ``(6,832 + 5,029) / 0.54 =
21,966`` um2, and at the same aspect the outline is 169.7 x 132.9 um (the
flow rounds to rows and sites). The cells are smaller than estimated (0.13 um2
each), but there are 1.9 times as many.

The three staging SRAMs sit along the north edge. Encode A (MY) and encode B
(R0) face each other across the packer channel. Decode staging sits in the
north-east corner with the palette SRAM below it, both with their pins facing
the decoder to the west. Ingest, plane evaluator and merge loop lie between the RB pins and
the encode SRAMs.

Every port is on the south edge (in the slice's own R0 view). The RB ports
lie on the west half, the ``req_`` and ``rsp_`` ports on the east half, and the
clock at the middle with the ring, reset and test ports beside it. The pins are
on M5 and M3. The ``req_``/``rsp_`` group is the densest, 1,068 pins on about
62 um, where M5 has 1,300 tracks. The band's widened supply straps (see IR
drop) take about a third of them, so roughly 650 pins fit on M5 at 75% use and
about 400 go on M3, which has 1,700 tracks there.

The band of the slice next to the port edge, a third of its height (38.7 um),
has no slice M6 (routing blockage). The top routes its east-west buses there,
so a third of the slice's M6 tracks belong to the top.

Spine and die
~~~~~~~~~~~~~

The spine's height is set by the tracks that its east-west buses and pins need,
at no more than 75% use. The technology LEF gives these pitches for the
horizontal layers:

====== ========== =========== ========================================
layer  pitch (um) tracks/um   usable in the spine
====== ========== =========== ========================================
M2     0.036      27.8        24.1 (one track in 7.5 per row is a rail)
M4     0.048      20.8        20.8
M6     0.064      15.6        15.6
====== ========== =========== ========================================

At 75% the spine offers ``0.75 * 60.5 = 45.4`` wires per um on M2, M4 and M6,
and ``0.75 * 36.5 = 27.3`` pins per um on M4 and M6, the layers used for pins.
Each slice band offers ``0.75 * 38.7 / 0.064 = 453`` M6 wires.

The bus widths come from the port lists in the Phobos-DCC interface
specification, sections Subsystem ports and Slice ports:

* one RB at the slice: command 32 + 2, write data 192 + 2, read data 192 + 2,
  which is 422 wires, and 1,688 for four RBs. The top's RB ports have 512 more
  pins (bits 31:24 of each sample), unread or tied low, which need a pin place
  but no track behind it;
* response broadcast: data 512, slot 4, kind 2, beat 4, last 1, plus valid and
  ready for each slice served beyond the cut;
* request path from the west pair: the combined beat (data 512, op 2, tile 12,
  tag 4, beat 4, last 1, meta 4, which is 539), each west slice's valid, ready
  and ``req_credit`` (8), its request fields for the arbiter (2 x 23) and the
  two selects, 595 in all;
* ring and test: the ring twice (98), scan chains (8), resets and test
  enables (6), 112 in all.

.. list-table::
   :header-rows: 1
   :widths: 55 10 35

   * - count
     - wires
     - spine height needed
   * - RB pins at the west end. NW and SW go to their own bands (422 of 453
       each), and NE, SE (844) and the 512 unrouted pins to the spine end.
     - 1,356
     - ``1,356 / 27.3 = 49.6`` um
   * - Cross-section at the centre: NE and SE RB wires (844), broadcast (527),
       west request path (595), ring and test (112).
     - 2,078
     - ``2,078 / 45.4 = 45.8`` um
   * - Cross-section at the top's SRAMs: broadcast, west request path, ring and
       test, with M2 and M4 blocked over 43 um (the 42.0-um macro and a 1-um
       halo), which removes ``0.75 * 44.9 * 43 = 1,448`` wires.
     - 1,234
     - ``(1,234 + 1,448) / 45.4 = 59.1`` um
   * - L2 pins at the east end.
     - 1,074
     - ``1,074 / 27.3 = 39.3`` um

The largest count asks for 59 um. The spine is made 70 um high, which leaves
11 um for what the count leaves out: the east pair's own request and response
wires near their pins, the M2 that the top's cells use, and the clock tree. The
counts are first estimates, and the global route of the first full pass, which
must show no overflow, decides whether the spine can be narrowed.

The die is two slice widths and an 8-um channel across, ``2 * 148 + 8 = 304``
um, and two slice heights and the spine up, ``2 * 116 + 70 = 302`` um. With the
synthesized slice this becomes ``2 * 169.6 + 7.9 = 347.3`` um by ``2 * 132.8 +
70 = 335.6`` um (top run 1b).

The metadata and clear-value SRAMs sit side by side in the east part of the
spine, between the NE and SE slices' ``req_``/``rsp_`` pins, against one spine
edge, because they block M1 to M4. The buses pass over them on M5 to M7. The
link logic and the response buffer are at the spine's east end, and the AND-OR
stages beside each pair's ``req_`` pins. Plain channels are at most 10 um wide.

Routing layers
~~~~~~~~~~~~~~

========= ============================================== =========================
level     signal layers                                  supply
========= ============================================== =========================
slice     M1 to M6, no M6 in the port band               M1/M2 rails, M5 and M6
                                                         straps, pins on M6
top       M2 to M7                                       M7 straps to the slices'
                                                         M6, M8/M9 mesh
========= ============================================== =========================

Clock tree
~~~~~~~~~~

The core clock enters from the north through the centre channel to its root at
the centre of the spine. Each slice's ``clk`` pin is at the middle of its port
edge, so all four are 113 um (78 um across and 35 um up or down) from the root.
The slices' branch is an H-tree of mirrored buffers: a root buffer at the
spine's centre, a repeater halfway along each horizontal arm, a node buffer on
the centre line 10.8 um in from each side's pin column (the clear-value SRAM
stands on the west pin column at the centre line), and an end buffer two rows
from each pin. Every long net of it drives buffers only, so global route keeps
it on the clock layers, and the four pins see the same arrival within a few
ps. The flow keeps these cells and nets out of timing repair. The top balances
its own registers and SRAMs to the slice registers' mean insertion delay,
which the slice flow writes beside its Liberty view, with delay cells ahead of
whichever side arrives first. The skew across both levels
is at most 100 ps, of which the slice keeps 40 ps inside and the top 60 ps
between its registers and the slices' clock pins plus insertion delay.


Budgets
-------

Timing
~~~~~~

Every path is timed against 30 ps of setup and 8 ps of hold uncertainty and 5%
OCV. A port budget is the time that the other side of a boundary takes,
measured from the mean clock arrival at the registers, so neither level's
clock tree latency enters another level's budget. The top's budgets are the
specification's: 400 ps for the RB ports (adjacent), 550 ps for the L2 link
(far) and 2 ns for the ring.

The slice's first budgets come from the wires across the die. An RB wire from
the west edge to the far (east) slice's pins crosses about half the die,
about 160 ps with LVT repeaters and 215 ps with RVT. The response broadcast
runs from the east end to the west slices' pins, 250 to 325 ps.

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - slice ports
     - budget
     - derivation
   * - ``rb_`` inputs
     - 740 ps
     - First 650 ps: 400 ps outside the top and 215 ps of RVT wire, rounded
       up. Derived again from the flat run (see below): 732.7 ps used at
       ``u_slice_ne``, and about 676 ps once the top's registers are
       balanced to the slices. This leaves 230 ps inside the slice, where
       the input's hold delay for FF takes about 80 ps at SS. The minimum
       is 10 ps, the top's input buffer at FF, since an RB port reaches the
       slice pins through that buffer alone.
   * - ``rb_`` outputs
     - 780 ps
     - First 650 ps, as the inputs. Derived again: 698.6 ps used at
       ``u_slice_ne``, and about 756 ps once the top's registers are
       balanced to the slices, plus 25 ps. This leaves 190 ps inside the
       slice.
   * - ``rb_rdata_ready``
     - 680 ps
     - First 550 ps, as the RB ports less 100 ps for its fan-out. It reaches
       every slice from the RB pins at the west end, and in the flat run of
       top run 12 it used 668.3 ps outside ``u_slice_ne``; the budget is
       that worst context plus 12 ps. Inside the slice it drives the enables
       of the output and skid clock gates, which are clocked about 100 ps
       before the registers, so it stays below the other RB inputs.
   * - ``req_`` outputs, ``req_credit``, ``rsp_ready``
     - 550 ps
     - Wire to the east end (up to 215 ps), two AND-OR stages and the setup of
       the top's register, about 300 ps, with room for the arbiter's decode.
   * - ``req_ready``
     - 450 ps
     - A top register at the east end and its wire. This leaves 520 ps for the
       fan-out to about a thousand enables.
   * - ``rsp_`` inputs
     - 620 ps
     - First 350 ps: broadcast register (about 45 ps) and 250 ps of
       LVT-repeated wire, 295 ps. Derived again: 595.7 ps used at
       ``u_slice_nw``, plus 25 ps, since the broadcast's buffering took
       more than the estimate. The minimum is 40 ps (the broadcast
       register's clock-to-output at FF and one repeater), so that hold
       delay for the short paths to the east slices is added on the top's
       side.
   * - ``rst_n``
     - 500 ps
     - The top's synchronizer output and its wire.
   * - ``ring_`` ports, ``ring_rst_n``
     - 2 ns
     - As the top's ring ports, on ``ring_clk``.
   * - ``scan_in``, ``scan_out``
     - 500 ps
     - Timed in the ``shift`` mode. ``scan_en`` and ``scan_mode`` (300 ps) are
       constant within each mode.

The same budget serves all four instances. After the first flat run with
extracted parasitics, the budgets are derived again once: for each port group,
the time the top actually takes is read in each of the four contexts, the worst
of the four plus 25 ps becomes the new budget, and the slice is closed again
with that one set. Where the top's worst context and the slice's own path do not
fit in the cycle together, the top's side is repaired before the slice's share
is cut. The budget table lists each group's slack per instance
before and after, and none may be negative after.

The flat run of top run 7 with slice run 13 gave the figures in the table
above. In that run the top's registers reached the clock about 57 ps after
the slices' registers, which shifts time from the RB inputs to the RB
outputs. The top balances its registers to the slices' mean insertion again
after global route, which moves that time back. The RB outputs therefore
take the worse of the two cases plus 25 ps. The RB inputs take 740 ps, 7.3
ps above the worst context measured and about 64 ps above it once the top is
balanced. A larger budget leaves the slice no room at SS for the delay cell
that each input needs for hold at FF: at 760 ps the repair left the
``rb_wdata_data`` inputs 47 ps short of hold at FF (slice run 14). At 740
ps and a 0-ps minimum, global route still read an RB input 8.6 ps short of
hold at FF, so the inputs have a 10-ps minimum from slice run 15 on. The
other groups used less than their first budgets.

IR drop
~~~~~~~

The static drop limit of 2.5% per rail is shared out between the levels,
because the slice's drop adds to the top's: 1.0% (7.0 mV of 0.7 V) inside the
slice, from its M6 pins to a cell, and 1.5% (10.5 mV) in the top, from its
supply pins to the slices' M6 pins. The macro powers are 4 mW per 64 x 256,
2 mW per 128 x 64, 1.5 mW per 256 x 32 and 0.5 mW per 64 x 28.

The slice's port band is the critical part, since it has no M6 and is fed
through the M5 straps from the north only. Its derivation rests on these
assumptions:

* the band (148 x 38.7 um) holds logic only and draws 8 mW, about half the
  slice's logic power, since it holds 47% of the slice's standard-cell area. This
  is a first estimate, replaced by the power of the first workload run;
* 0.7 V supply (typical corner), so a rail carries ``8 / 0.7 = 11.4`` mA;
* the current is drawn evenly along each strap and reaches it through the
  rails, whose own drop over 2.7 um is below 0.2 mV;
* M5 sheet resistance 0.463 ohm per square. The technology LEF gives none, and
  this is the kit's ``setRC.tcl`` value of 19.3 ohm per um for the 0.024-um
  wire, which the sign-off IR check uses as well;
* straps at the stock pitch of 5.4 um, so 27.4 straps a net share the current,
  0.417 mA each.

A strap of width ``W`` fed from one end has resistance
``R = 0.463 * 38.7 / W`` and a drop of ``0.417 mA * R / 2`` at its far end:

=============== ========== ========== ===================
M5 strap width  R (ohm)    drop (mV)  % of 0.7 V
=============== ========== ========== ===================
0.12 (stock)    149        31.1       4.4
0.36            50         10.4       1.5
0.408           44         9.2        1.3
0.792           22.6       4.7        0.67
=============== ========== ========== ===================

Straps of three times the stock width are not enough at this power. The M5
straps are made 0.792 um wide, a width that the layer's width table allows
(0.36 um is not one of them). They keep that width over the whole slice,
because a wide section that ends on a narrow strap is a bend, which the M5
rules forbid (M5.AUX.3). Two more terms add to the strap's drop:

* the whole band current of a strap also passes the M5 section between the
  band's edge and the first M6 strap above it. At stock width over the full
  5.4-um pitch this section alone would drop ``0.417 mA * 20.8 ohm = 8.7`` mV,
  so the M6 grid is offset so that its first strap pair lies within 1 um of
  the band's edge (0.2 mV), which the grid script checks;
* the lowest M6 strap pair carries the band's current to the top's M7 straps.
  With M7 straps over the slice at a pitch of at most 10.8 um, a segment carries
  ``11.4 mA * 10.8 / 148 = 0.83`` mA over ``0.380 * 10.8 / 0.288 = 14.3`` ohm,
  and drops ``0.83 mA * 14.3 ohm / 8 = 1.5`` mV at its middle.

The total is ``4.7 + 0.2 + 1.5 = 6.4`` mV, 0.91% of 0.7 V, inside the slice's
1.0%. The margin is thin, so if the first power run shows more than 8.5 mW in
the band, the straps go to 0.984 um (5.5 mV in all at 8 mW). The wide straps
take 31% of the slice's M5 tracks instead of 7%. Routed run 06 used 24% of
M5 for signals with the narrow straps. Note that the slice's own IR check feeds the slice at its M6 pins
and so leaves out the last term, which therefore has to be kept inside the
slice's share by this derivation.

The subsystem is supplied from the chip's flip-chip bumps above it, and the
top's IR check feeds the grid there, not at every M9 strap. The model puts a
VDD bump at every node of a 54-um square array centred on the die and a VSS
bump at the centre of every square, each on a 20-um pad over the M9 straps:

* the M9 straps are 2.0 um wide, the most that the layout rules allow on M9,
  and alternate VDD and VSS every 3.0 um, so each rail repeats every 6.0 um.
  54 um is nine such pitches. An odd number puts the VSS array, half a bump
  pitch away, on VSS straps when the VDD array sits on VDD straps, and each
  20-um pad covers three straps of its own rail;
* the current of a bump enters every strap of its rail under its pad along
  the pad's length, so the IR check feeds each bump at five points 4 um
  apart on each of those straps, not at one point;
* M8 alternates every 2.7 um over the whole die, 1.7 um wide, and each V6
  array that joins a slice's M6 pin strap to an M7 strap fills the strap's
  width (21 cuts), since the check draws a pin strap's whole current through
  the array next to its middle;
* the 347.4 x 335.9 um die holds 35 VDD and 36 VSS bumps whose pads lie wholly
  on the die. At about 170 mW in all (four slices at 35.5 mW from slice run
  06, and the top's SRAMs and logic) each bump carries about 7 mA at 0.7 V;
* the drop from a bump to the farthest point of its 54-um cell must stay in
  the top's 1.5% (10.5 mV). It is measured by the top's IR check, since the
  M7 to M9 mesh spreads the current in two directions and a hand estimate
  along one strap overstates it.

Cells and threshold voltages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At most 32% of the cells of each level are SLVT. The planned size is 52,000
cells a slice and 19,000 at the top (see Parameters), 227,000 in all with the
four slices, in place of the first estimates of 27,000, 14,000 and 122,000.

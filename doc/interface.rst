Phobos-DCC interface
====================

Phobos-DCC sits between four render backends (RB 0 to 3) and the L2. Each RB
writes depth tiles, which are compressed on their way to the L2, and reads them
back, expanded. This document gives everything that can be seen at the ports and
registers of the subsystem (``phobos_dcc``) and of its slice (``dcc_slice``).
You can verify the design from it alone.

Every interface except the register ring runs on ``clk``. All signals are
active high unless the name ends in ``_n``. A transfer on a valid/ready channel
happens at a rising edge of its clock where both valid and ready are high. Once
valid is asserted, the payload is held and valid stays high until the transfer.


Tile and sample formats
-----------------------

A tile is 8x8 pixels with 4 samples a pixel, 256 samples in all. A sample is a
24-bit depth (D24) in a 32-bit container. On writes, bits 31:24 of each
container are ignored. On reads they are zero.

Samples are numbered ``i = 0 .. 255``. Sample ``i`` belongs to pixel
``p = i / 4`` and is sample ``s = i % 4`` of that pixel. The pixel lies at
column ``px = p % 8`` and row ``py = p / 8`` of the tile. A data beat carries
eight samples: beat ``b`` (0 to 31) carries samples ``8b`` to ``8b + 7``, with
sample ``8b + l`` in lane ``l`` (bits ``32l + 31 : 32l`` at the top, bits
``24l + 23 : 24l`` at the slice).

The sample positions are given in units of 1/8 pixel from the tile's corner:

.. code-block:: text

   X = 8 * px + SX[s]      SX = {3, 7, 1, 5}
   Y = 8 * py + SY[s]      SY = {1, 3, 5, 7}

so ``X`` and ``Y`` lie in 0 to 63.


Plane evaluation
----------------

A rasterizer plane is 64 bits:

=========== ======= ==================================================
bits        field   meaning
=========== ======= ==================================================
63:32       z0      depth at the tile's corner, unsigned, 24.8 fixed point
31:16       dzdx    signed, in units of 2^-8 depth per 1/8 pixel in X
15:0        dzdy    signed, in units of 2^-8 depth per 1/8 pixel in Y
=========== ======= ==================================================

The plane's depth at a sample is computed exactly as follows, with
unbounded signed integers:

.. code-block:: text

   acc   = z0 + dzdx * X + dzdy * Y
   depth = 0                 if acc < 0
           16777215          if acc >= 2^32
           acc >> 8          otherwise (bits 31:8 of acc)

A sample matches plane ``k`` when its 24-bit depth equals the plane's depth at
the sample's position.


Compressed tile format
----------------------

A compressed tile is a bit string: a 32-bit header, then ``n`` palette entries
of 64 bits, then 256 indices of 3 bits. Bit ``j`` of the string is bit
``j % 512`` of L2 beat ``j / 512``. Bits past the end of the string are zero.

======================================== ===========================================================
bits of the string                       content
======================================== ===========================================================
3:0                                      entry count ``n``, 1 to 8
11:4                                     entry kinds: bit ``4 + e`` is 1 when entry ``e`` is a plane
15:12                                    format, 4'h1
31:16                                    zero
``32 + 64e + 63 : 32 + 64e``             entry ``e``, for ``e < n``
``32 + 64n + 3i + 2 : 32 + 64n + 3i``    index of sample ``i``
======================================== ===========================================================

A value entry holds the depth in bits 23:0 and zero in bits 63:24. A plane
entry holds the 64-bit plane as received with the write command. The string is
``32 + 64n + 768`` bits long, so a tile with up to three entries takes two L2
beats and one with four to eight takes three.

The palette is built in sample order. Each sample is given a key:

* ``plane k`` for the lowest ``k`` below the command's plane count (and below
  ``NUM_PLANES``) whose plane the sample matches;
* otherwise ``value d``, its depth.

A key that no earlier sample of the tile had becomes the next entry, and the
sample's index is the number of the entry with its key. A tile whose samples
have more than eight keys is stored raw. A write with the register bit
``CONTROL.compress`` clear is always stored raw.

A raw tile is 16 L2 beats. Beat ``j`` holds samples ``16j`` to ``16j + 15``,
sample ``16j + m`` in bits ``32m + 31 : 32m`` as ``{8'h00, depth}``.


Tile metadata
-------------

Each tile has a 4-bit state in the metadata cache.

======== ==========================================
code     state
======== ==========================================
4'b0sss  clear, with clear slot ``sss``
4'b1010  compressed, 2 L2 beats
4'b1011  compressed, 3 L2 beats
4'b1111  raw, 16 L2 beats
======== ==========================================

No other code is ever written. After a core reset every tile is clear with slot
0 and every clear-value entry is zero, so a tile that was never written reads as
zeros.

A clear tile reads as the clear-value entry ``{T[11:9], sss}``, where ``T`` is
the tile number: the 64 entries are eight slots in each of eight bands of 512
tiles. An entry holds the depth in bits 23:0 and four even parity bits in bits
27:24, bit ``24 + j`` being the XOR of depth bits ``6j + 5 : 6j``. The parity is
generated when the entry is written and is returned on ring reads.

The L2 address of tile ``T`` is ``({L2_BASE, 10'b0} + 1024 * T)`` modulo
2^40, and beat ``j`` of the tile is at that address plus ``64 j``. A tile keeps
its address in every state.


Subsystem ports
---------------

=========================== ===== ====== ======================================================
port                        dir   width  function
=========================== ===== ====== ======================================================
``clk``                     in    1      core clock, 1.0 GHz
``rst_n``                   in    1      core reset, synchronized inside
``ring_clk``                in    1      register ring clock, 250 MHz, asynchronous to ``clk``
``ring_rst_n``              in    1      ring reset, synchronized inside
``scan_en``                 in    1      scan shift enable
``scan_mode``               in    1      test mode: bypasses the reset synchronizers
``scan_in``                 in    4      scan chain inputs (chain 3 is on ``ring_clk``)
``scan_out``                out   4      scan chain outputs
``rbN_cmd_valid``           in    1      RB ``N`` command beat valid (``N`` = 0 to 3)
``rbN_cmd_ready``           out   1      command beat accepted
``rbN_cmd_data``            in    32     command beat
``rbN_wdata_valid``         in    1      write data beat valid
``rbN_wdata_ready``         out   1      write data beat accepted
``rbN_wdata_data``          in    256    eight samples; bits 31:24 of each are not read
``rbN_rdata_valid``         out   1      read data beat valid
``rbN_rdata_ready``         in    1      read data beat accepted
``rbN_rdata_data``          out   256    eight samples; bits 31:24 of each are zero
``l2_req_valid``            out   1      request beat, sent only with a request credit
``l2_req_write``            out   1      1 for a write beat, 0 for a read request
``l2_req_addr``             out   40     byte address of the beat (write) or tile (read)
``l2_req_beats``            out   4      read: number of beats minus one (1, 2 or 15); write: 0
``l2_req_data``             out   512    write data
``l2_req_credit``           in    1      the L2 returns one request credit
``l2_req_link_up``          out   1      link reset handshake (see below)
``l2_rsp_valid``            in    1      read data beat, sent only with a response credit
``l2_rsp_data``             in    512    read data
``l2_rsp_credit``           out   1      the subsystem grants one response credit
``ring_in_valid``           in    1      ring word valid
``ring_in_data``            in    48     ring word
``ring_out_valid``          out   1      ring word valid
``ring_out_data``           out   48     ring word
=========================== ===== ====== ======================================================

Both resets are sampled by the clock of their domain through a two-flop
synchronizer, so that clock must run while the reset is asserted, and each reset
must be held for at least 8 ``ring_clk`` cycles. A falling reset pin reaches the
registers of its domain at the third rising edge of its clock, and they take their
reset values at the fourth. ``ring_out_valid`` is therefore low from the fourth
rising edge of ``ring_clk`` after ``ring_rst_n`` falls. The reset ends at the
third rising edge of its clock after the pin rises, and the registers act from
the fourth. Ready outputs stay low until then, and ring words that arrive before
the fourth rising edge of ``ring_clk`` after ``ring_rst_n`` rises are dropped.

RB ``N`` is served by slice ``u_slice_nw``, ``u_slice_sw``, ``u_slice_ne`` and
``u_slice_se`` for ``N`` = 0, 1, 2 and 3.

Bits 31:24 of each write-data sample are never routed to the slices, and the
top drives bits 31:24 of each read-data sample low. This saves 128 long wires
for each RB, 512 in all.


RB tile interface
-----------------

The command channel carries commands of one or more beats. The first beat is:

======= =========== ===========================================================
bits    field       meaning
======= =========== ===========================================================
1:0     op          2'd1 write, 2'd2 read, 2'd3 clear; 2'd0 is accepted and ignored
13:2    tile        tile number ``T``, 0 to 4095
16:14   slot        clear slot (clear commands; not read otherwise)
19:17   planes      number of planes that follow (write commands), 0 to 7
31:20   reserved    must be zero
======= =========== ===========================================================

A write command is followed on the same channel by two beats for each plane:
``z0`` first, then ``{dzdx, dzdy}``. Planes with a number of ``NUM_PLANES`` or
more are accepted and not used. For read, clear and ignored commands the
``planes`` field is not read and no plane beats follow.

A write command takes the next 32 beats of the write-data channel in order. A
read command returns 32 beats on the read-data channel. Read data is returned in
the order of the read commands. A clear command sets the tile clear with the
given slot and has no data.

The command of a tile can be sent while the previous tile's data is still
streaming. The slice accepts a command as soon as its command order queue of
eight entries has room and, for a write, a tile descriptor is free. While no
L2 request of the RB can start (no request credit), the slice takes up to 14
reads of compressed or raw tiles, or up to 8 writes of compressible tiles
without planes (7 when each write sends two planes, the seventh stopping
after its first plane beat, and 6 for raw tiles). Clears, reads of clear
tiles and ignored commands need no L2 request. Ignored commands are always
taken. Clears and reads of clear tiles are taken without limit while no
command that needs an L2 request waits ahead of them. Behind such a command
they wait with it, because commands keep their RB order.
Section Latency and rate gives the encode time of a tile and the encode rate.

The interface has no other flow control. A command or beat that the RB has not
had accepted must be held.


Order and outcome
~~~~~~~~~~~~~~~~~

Each slice handles its RB's commands strictly in the order received: the L2
requests of a command go out only after those of every earlier command of the
same RB. A read therefore returns the data of the latest write or clear of the
same tile from the same RB.

Commands of different RBs to the same tile are ordered by the subsystem's
request arbiter, one request a cycle. The outcome is as if every command were
applied at once at the moment the arbiter grants its first request beat. In
particular:

* while a tile's write burst is in progress (from its first to its last beat),
  no read, write or clear of that tile from another RB is granted;
* while a read of a tile waits for decode room in its slice, no read, write or
  clear of that tile from another RB is granted;
* a read granted after a write of the same tile returns that write's data,
  whatever the arrival order of the L2's answers.

Which of two RBs that send to the same tile in the same cycle is granted first
is not specified: the testbench must accept either order.


Reset of the RB interface
~~~~~~~~~~~~~~~~~~~~~~~~~

The RB interfaces are reset with ``rst_n``. While the core domain is in reset,
every ready output is low and ``rbN_rdata_valid`` is low. When ``rst_n`` is
asserted, each RB must drop its own interface state: unfinished commands, their
data beats and expected read data are discarded, and the first transfer after
the reset starts a new command. The L2 keeps every beat that reached it, and
a tile whose burst was partly written is left partly written there, but
every tile's metadata is reinitialized to clear (slot 0), so every tile reads
as the zero clear value after a core reset.


L2 link
-------

The link is credit based in both directions, with one beat at most a cycle.

Requests. The subsystem sends a request beat only while it holds a request
credit, and each beat uses one credit. The L2 returns credits on
``l2_req_credit``, one a cycle. A read request is one beat with
``l2_req_write`` low, the tile's address and ``l2_req_beats`` set to the tile's
length in beats minus one. A write beat carries its own address, so the beats of
different tiles can interleave. The L2 must serve a read of a tile after every
earlier write beat within that tile's 1 KiB, and it returns read data in request
order, as a stream of beats with no header. It may hold at most 255 request
credits' worth of requests outstanding.

Responses. The subsystem grants response credits on ``l2_rsp_credit``, one a
cycle, and never holds more than four beats' worth outstanding. The L2 sends a
beat on ``l2_rsp_valid`` only with a credit in hand.

Link reset handshake. ``l2_req_link_up`` is low while the core domain is in
reset and while the metadata is being initialized after it, which holds it low
for at least 256 cycles after every core reset. While it is low, the subsystem
ignores ``l2_rsp_valid`` and ``l2_req_credit``, and the L2 must ignore
``l2_rsp_credit`` and discard every request
and response outstanding and set its own credit state to its reset value. After
``l2_req_link_up`` rises, both sides count credits from zero: the L2 returns its
request credits on ``l2_req_credit`` and the subsystem grants its four response
credits on ``l2_rsp_credit``. The L2 sends no response to a request that was
made before the rise. The subsystem sends no request while the link is down.


Register ring
-------------

The ring is a chain of registers on ``ring_clk``. It enters the top from the
north, passes the top's node and then the slices in the order NW, SW, SE, NE,
and leaves on ``ring_out_*``. Every node delays the ring by at least one
``ring_clk`` cycle and at most two. A word is 48 bits:

======= ======= =======================================================================
bits    field   meaning
======= ======= =======================================================================
47:46   kind    2'b01 read request, 2'b10 write request, 2'b11 response, 2'b00 passed unchanged
45:43   hop     requests: number of nodes to pass before the target (0 = top, 1 = NW,
                2 = SW, 3 = SE, 4 = NE); responses: zero
42:41   status  responses: 2'b00 done, 2'b01 core in reset, 2'b10 no such register,
                2'b11 node busy; zero in requests
40:32   addr    register address
31:0    data    write data, or read data in a response
======= ======= =======================================================================

A node takes a request whose hop field is zero, and otherwise decrements the hop
field and passes the word on. A taken request leaves the ring and its response
takes its place when the access is done, in the first free ring cycle. The
response keeps the request's address, carries the read data (zero for a
write) and a status. A node that is still busy with an earlier request answers
at once with status 2'b11 and does nothing. A node stays busy until its
handshake is idle again, at most two ring cycles after its response leaves the
node, so a request sent after that response has left ``ring_out`` is never
answered busy. A node whose core domain is in reset, or at the top is
initializing the metadata, answers at once with status 2'b01 and does nothing.
A request that reaches ``ring_out`` untaken (a hop field above 4) leaves with its
hop field decreased by five and is not answered.

The registers live in the core domain and are reached through a four-phase
handshake, so each access takes a few core and ring cycles. A reset of the ring
domain alone changes no register. An access that was in flight at a ring reset
is lost: its response never appears, and a write may or may not have been
done. A reset of the core domain alone returns every register to its reset
value, and a ring access that meets it is answered with status 2'b01.

Slice registers (every slice node):

======= ==================== ===== ========== ================================================
addr    name                 type  reset      function
======= ==================== ===== ========== ================================================
0x000   ID                   RO    0x0DCC0001 slice identification
0x001   CONTROL              RW    0x00000001 bit 0 ``compress``: clear to store every tile raw
0x002   TILES_COMPRESSED     RO    0          tiles written compressed, wraps at 2^32
0x003   TILES_RAW            RO    0          tiles written raw, wraps at 2^32
0x004   TILES_READ           RO    0          read commands completed, wraps at 2^32
======= ==================== ===== ========== ================================================

Top registers (hop 0):

=============== =============== ===== ========== =======================================================
addr            name            type  reset      function
=============== =============== ===== ========== =======================================================
0x000           ID              RO    0x0DCC1001 subsystem identification
0x001           L2_BASE         RW    0          bits 29:0: bits 39:10 of the L2 base address.
                                                 Change it only while no command is outstanding.
0x002           STATUS          RO    --         bit 0 metadata initialized, bit 1 link up. A done
                                                 read always shows 3, since the node answers
                                                 2'b01 until both bits are set.
0x040 to 0x07F  CLEAR_VALUE     RW    0          clear-value entry ``addr - 0x40``: write bits 23:0;
                                                 read returns ``{4'b0, parity, depth}``
=============== =============== ===== ========== =======================================================

Writes to RO registers are ignored and answered with status 2'b00. Unused bits
read as zero. Any other address is answered with status 2'b10.

A clear-value entry written through the ring is used by every clear read
granted after the write's response was sent. A write command takes
``CONTROL.compress`` as it stands when the slice parses it, after its first
beat and before the tile's first request beat, so every write command sent
after the response of a ``CONTROL`` write has left ``ring_out`` uses the new
value.


Scan
----

In the ``shift`` mode both clocks run at 100 MHz with ``scan_en`` and
``scan_mode`` high; in the ``func`` mode both are low. ``scan_mode`` high holds
the reset synchronizers transparent, so ``rst_n`` and ``ring_rst_n`` reach the
registers directly. Chains 0 to 2 hold ``clk`` registers and chain 3 holds
``ring_clk`` registers. Each chain passes the slices in the order NW, SW, SE,
NE and then the top's own registers of its domain. Scan flops invert, so a chain's
output is the complement of its last bit for some chains; the scan shift
simulation finds each chain's length and polarity from the netlist.


Slice ports
-----------

The slice has the same clock, reset and test ports as the top, with
``scan_in[3:0]`` and ``scan_out[3:0]``, and the ring ports unchanged. The
slice registers ``rst_n`` and ``ring_rst_n`` once, with no synchronizer. Its
registers take their reset values at the second rising edge of their clock
after the pin falls and act again from the second rising edge after it rises,
and ring words that arrive before that edge are dropped. Its
``rb_`` ports are the RB channels with 192-bit data (24 bits a sample). Its
``req_`` and ``rsp_`` ports connect to the spine.

=================== ===== ====== =========================================================
port                dir   width  function
=================== ===== ====== =========================================================
``rb_cmd_*``        --    32     as at the top
``rb_wdata_*``      --    192    as at the top, 24 bits a sample
``rb_rdata_*``      --    192    as at the top, 24 bits a sample
``req_valid``       out   1      request beat valid
``req_ready``       in    1      request beat accepted
``req_op``          out   2      2'd0 read, 2'd1 write beat, 2'd2 clear
``req_tile``        out   12     tile number
``req_tag``         out   4      read: palette slot; clear: clear slot in bits 2:0
``req_beat``        out   4      write: beat number within the tile, from 0
``req_last``        out   1      write: last beat of the tile; 1 for reads and clears
``req_meta``        out   4      write: the tile's new metadata code, the same on every beat
``req_data``        out   512    write data
``req_credit``      out   2      decode staging words freed this cycle, 0 to 2
``rsp_valid``       in    1      response beat valid
``rsp_ready``       out   1      response beat accepted
``rsp_slot``        in    4      palette slot of the read being answered
``rsp_kind``        in    2      2'd0 clear, 2'd1 compressed, 2'd2 raw
``rsp_beat``        in    4      beat number within the tile, from 0
``rsp_last``        in    1      last beat of the tile
``rsp_data``        in    512    L2 data; for a clear answer, the depth in bits 23:0
=================== ===== ====== =========================================================

Every slice port is registered at the slice boundary, with no logic between the
pin and its flop. ``req_ready`` and ``rb_rdata_ready`` drive the enables of the
output register and its skid register directly.

Request rules. The slice sends the requests of each command in RB command order.
A write burst is sent from its first to its last beat with no other request in
between. A read carries the palette slot that will hold it. Slots are used in
rotation, 0 to 15, and a read is sent only when its slot is free; a slot is free
again after the last RB beat of its tile has been sent. A clear carries its
clear slot.

Response rules. ``rsp_ready``, once high, stays high until a beat is
transferred. The top sends the beats of each tile in order. It answers a read of
a clear tile with one beat of kind clear, which may overtake answers to earlier
reads of the same slice; other answers come in the slice's read order.

Decode credits. The slice's decode staging holds 64 words of 256 bits. The top
keeps a count of free words for each slice, starting at 64 after reset, and
issues a slice's L2 read only when the count covers the whole tile (2 words a
beat: 4, 6 or 32). The slice reports each word it frees on ``req_credit``. A
clear answer uses no staging words. A slice's L2 reads are issued in the slice's
order: while one waits for room, the top grants no further request of that
slice.


Latency and rate
----------------

Decode latency is counted from the cycle in which the first index beat of a tile
is transferred at the L2 response port to the cycle in which the first beat of
that tile is valid at the RB read-data port. The first index beat is beat 1 of a
compressed tile with eight entries (its indices start at bit 544) and beat 0 of
every other compressed or raw tile. It is at most 12 cycles for every
compressed or raw tile whose slice's decoder is idle and whose RB read-data
channel is ready, also when another slice's raw tile arrived just before it.
The decoder is idle when the last RB beat of every earlier read of its slice
was transferred at least 4 cycles before the tile's first L2 beat.

Encode time is counted for each compressible tile from the later of two
transfers, that of its first data beat and that of its write command's first
beat, to the transfer of its last data beat, both cycles counted. It is at most
40 cycles, and at most 32 when no beat of the tile brings two new palette
entries (two keys that no earlier sample of the tile had). The bound applies
to every compressible tile, the first after idle included, with write data
always valid, the command's plane beats sent straight after its first beat,
and every ready and credit of the RB interface and the L2 link serviced at
once. The slice holds ``rbN_wdata_ready`` low before a tile's first data beat
until the tile can stream to its end, so the time that a write waits before
its first data beat is not counted. A write waits there behind a full command
order queue, after a tile with held beats, and while its slice's earlier
tiles wait for the link, for example when all four slices send raw bursts.

Encode rate is measured under the same conditions: the mean interval between
the first data beats of consecutive tiles at one RB is at most 40 cycles on
compressible tiles. Back to back, tiles start at least 32 cycles apart; held
cycles of a tile delay the first beats of the tiles after it. The worst case
is a stream of tiles whose last beat brings seven new palette entries, with a
mean interval of 39.76 cycles.

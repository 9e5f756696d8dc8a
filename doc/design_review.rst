Phobos-DCC design review
========================

The plan was reviewed before design work, with only the requirements and the
plan to go on. Each finding below is a fault shown with a concrete case. R1 to
R9 come from that review and S1 to S3 from a second reading of the fixed plan,
and each of them was fixed in the plan. E0 to E4 concern a later change of the
tile ingest and the plane setup for the encode time of single tiles, which was
reviewed in the same way. E0 is the case that called for the change, and E1 to
E4 were found in its review. P0 to P4 concern a later change of the index
packer for the encode time of tiles that follow another tile. P0 called for
it, and P1 to P4 were found in its review. E4, P1 and P2 were fixed by a
later change of the ingest, which takes a tile's first data beat only when
the tile can stream to its end. The last two
columns name the testbench run (by its plusargs) or the flow run that covers
each case, and its outcome in the last ``make bench`` and flow runs (see the
README for the commit).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 25 23 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - R1
     - Beat 0 is all value a and beat 1 holds a and b. Beat 1 is compared with
       the entries while the loop is still inserting a, so a is inserted twice
       and the tile takes 33 cycles. Five depth bands that each span two beats
       make ten entries, and a compressible tile goes raw.
     - high
     - The stage before the loop also compares beat n + 1 with beat n, and a
       multiplexer resolves beat n + 1's samples to the entry that beat n's
       sample receives.
     - ``+test=cases``: a value or plane across consecutive beats, held beats
       followed by repeats, five bands. Expects one entry each, 32 cycles where
       no beat brings two new keys and the model's encoding.
     - passes
   * - R2
     - With ``rb_rdata_ready`` registered at the pin, the output register still
       shows beat 0 in the cycle after the RB took it. The RB takes it twice,
       or the slice can only send every other cycle.
     - high
     - Incoming readys drive the enables of the output and skid registers
       directly, and the slice's budget covers that path.
     - ``+test=backpressure``: random readies, and 32 beats in 32 cycles with
       the read ready held high. The slice SDC times the ready pin-to-enable
       paths.
     - passes
   * - R3
     - NW's read of a compressed tile T waits for decode room. SE's raw write
       of T is granted meanwhile, so NW's read reaches the L2 after it and
       decodes raw data as a header and palette.
     - high
     - A tile with a read waiting for credits, or with a write burst in
       progress, accepts no write or clear of another slice until the read is
       issued or the burst's last beat granted.
     - ``+test=order`` (NW starved of credits, T then written from SE and
       from NW). Both protocol models include the waiting read.
     - passes
   * - R4
     - NW reads compressed T1, answered by the L2 much later, and then clear
       T2, answered at once. An idle decoder expands T2's value as T1. Twenty
       clear reads in a row also overrun the 16 palette slots.
     - high
     - Every read, a clear one included, holds a palette slot from its request
       to its last RB beat. Responses carry the slot and the decoder expands in
       slot order.
     - ``+test=clear`` (compressed then clear reads, more than 16 clear reads
       queued). The message model includes clear answers.
     - passes
   * - R5
     - ``rst_n`` falls while the L2 holds four response credits and owes 32
       beats. The L2 keeps sending into logic in reset, and after the reset the
       returned credits overflow the restarted counters and stale beats reach
       empty slices.
     - high
     - Link reset handshake on ``l2_req_link_up``. While it is low the top
       ignores responses and the L2 discards its outstanding work, and both
       sides count credits from zero after it rises.
     - ``+test=core_reset``: reset in mid-traffic with reads outstanding, a
       burst half sent and a ring access in flight, and a request in the first
       cycle after the reset. The bench's L2 flags any stale beat.
     - passes
   * - R6
     - SW's raw tile fills the shared four-beat FIFO while SW takes one beat per
       two to four cycles through its single-port staging. NE's compressed tile
       waits behind it and takes 14 to 20 cycles to decode.
     - high
     - Entries carry their slice and the oldest entry of an open slice goes
       first. Raw beats pass a 512-bit register straight to the RB, and an idle
       decoder takes the index bits straight from the beat.
     - ``+test=latency``: raw reads on one slice, compressed on the others,
       asserting 12 cycles on every tile that qualifies. The specification
       counts the path stage by stage.
     - passes (at most 11 cycles over seeds 1 to 40)
   * - R7
     - With whole-burst round robin, a raw write holds the link for about 32
       cycles. Two raw and two compressible slices give a 70-cycle round, so
       the compressible slices take 70 cycles a tile.
     - medium
     - Beat-by-beat round robin, each write beat carrying its own address.
     - ``+test=raw``: incompressible tiles on two slices and compressible on
       two, measuring the compressible slices' cycles per tile (at most 40).
     - passes (33 cycles a tile in the workload)
   * - R8
     - Four RB interfaces need about 2,640 pins at the west end of a 50-um
       spine, which has 1,822 M4 and M6 tracks. The cut through the west half
       carries about 2,400 wires against about 2,270 usable tracks.
     - high
     - 32-bit command channel, bits 31:24 not routed to the slices (1,688
       routed RB pins), RB pins also in the west slices' M6 bands, and a spine
       height derived from both counts at 75% track use (70 um).
     - The specification's spine derivation. Pin placement and global route of
       the top in the first full pass, with no overflow.
     - passes: the top with the slice's views routes globally with no
       overflow (top run 7: M2 52%, M4 55%, M6 36%) and in detail with no
       router violation after 13 iterations, and its sign-off finds routing,
       DRC and LVS clean (top run 5's overlap of the west pins with the
       grid's M4 via pads was fixed in run 6). Top run 8 on slice run 15
       again routes globally with no overflow (M2 54%, M4 56%, M6 35%) and in
       detail after 14 iterations, with routing and LVS clean.
       Top run 14 on slice run 25 routes globally with no overflow (M4 the
       fullest at 53.4%) and in detail after 8 iterations; its pins keep off
       supply straps that end within the pin depth and 0.1 um of the edge,
       its sign-off's drc finds no violation in the default draw of windows
       nor with ``--seed 3``, which reads the north pins, and ``make
       short-edges`` finds no gap under the layout rules' minimum at short
       edges at either level.
   * - R9
     - The slice's M6-free band is fed only through M5 from the north. With
       8 mW in the band, a stock 0.12-um strap drops 31 mV (4.4% of 0.7 V),
       far above any share the slice can have.
     - high
     - IR split of 1.0% in the slice and 1.5% at the top. The band's M5
       straps are widened to 0.792 um up to the first M6 strap, 6.4 mV (0.91%)
       in all, as the specification derives. Three times the stock width still
       drops 10.4 mV in the strap alone.
     - The slice's sign-off IR check and the specification's derivation.
     - passes: sign-off of slice run 12, with 0.792-um M5 straps over the
       whole slice, reads 0.75% on VDD and 0.95% on VSS (run 06, with
       0.36-um band straps: 1.55%), run 13 reads 0.95% on the worse rail,
       and run 15 reads 0.96% (6.7 mV)
   * - S1
     - A raw read waits for 32 free staging words. Later compressed reads of
       the same slice need only 4 and are issued first, but the decoder can't
       expand them before the raw tile, so their words are never freed and the
       slice hangs.
     - high
     - Each slice's L2 reads are issued in the slice's order. While one waits
       for room, no further request of that slice is granted.
     - ``+test=backpressure``: 13 reads on one slice, three raw tiles and
       then ten compressed, with slow read ready. The message model covers the
       waiting read.
     - passes
   * - S2
     - NW's burst of T1 is in progress when NW sends a read of T2, and SE's
       burst of T2 is in progress when SE sends a read of T1. Each read waits
       for the other slice's burst, and each burst waits behind its own
       slice's read.
     - high
     - A slice sends no other request between the first and last beats of
       its write burst, and in fact sends every request in RB command order.
     - ``+test=order``: two slices each write a tile and read the other's
       during the bursts. The pipeline model covers bursts and locks.
     - passes
   * - S3
     - A core reset falls in the middle of a tile. The RB goes on with the
       rest of the interrupted command's data beats, which the slice pairs with
       the next command.
     - medium
     - ``rst_n`` also resets each RB's side of the interface, which drops
       unfinished commands and their beats.
     - ``+test=core_reset``: reset ten beats into a burst, then new commands
       from the first cycle after, which must not be shifted.
     - passes
   * - E0
     - The first compressible tile after idle, with one plane, takes 43
       cycles from its first data beat to its last. Its first beat can leave
       ingest only when the plane evaluator has the tile's start values, 12
       cycles after the command, and the two-entry write-data skid holds two
       beats, so ``rb_wdata_ready`` is low for 11 cycles. Each unused plane
       adds two cycles (45, 49 and 55 cycles with 2, 4 and 7 planes sent), and
       eight keys in beat 0 give 50.
     - high
     - The plane setup forms the five start values of each plane at once, with
       the carry-propagate add in front of the accumulator load, so the first
       beat can leave 6 cycles after the command. A write's descriptor is
       complete after its last kept plane beat. The write-data buffer holds
       ``2 * NUM_PLANES + 5`` beats (7), bypassed when empty.
     - The testbench's encode-time check in every run, on each compressible
       tile whose RB and L2 were serviced throughout.
     - passes: no first tile after idle over the bound under the interface's
       count (0 of 84 in the testbench), against 60 of 66 (up to 52 cycles)
       before the change. The runs still fail on the tiles of E4.
   * - E1
     - A write after idle while an earlier command is still queued in the
       slice (a NOP, read or clear just ahead), with its data valid from the
       first command's cycle. Each command beat ahead delays the write's
       command at the parser by one cycle, so the tile takes 33 cycles (34 with
       two reads ahead, 40 with eight keys in beat 0). With the order queue
       full of reads that wait for palette slots, the write waits with no
       bound, which no buffer depth can cover.
     - medium
     - The interface counts a tile from the later of its first data beat and
       the transfer of its write command's first beat. Since commit eb36d34
       ingest takes a tile's first data beat only after its descriptor is
       complete, so a full order queue delays the first beat and not the tile,
       and the bound no longer depends on the queue.
     - ``+test=cases`` (a NOP, a read and a clear ahead of a write after idle
       on each RB), ``+test=core_reset`` (a read just ahead) and
       ``+test=read_write``. Every tile whose RB and L2 were serviced is
       judged.
     - passes: every directed tile takes 32 cycles, its first data beat 7
       cycles after the write command with one plane sent.
   * - E2
     - A risk, not shown to fail. Every write-data beat of the sustained
       workload passes a 192-bit buffer entry and the 7-to-1 select, where it
       took the bypass before, because the first tile after idle leaves
       five beats in the buffer until the RB pauses. This logic lies in the
       port band, where slice run 15 reads 6.7 mV against 7.0 mV (0.96%
       against 1.0%), so about 4.5% more band power breaks the limit.
     - medium
     - Since commit eb36d34 a tile's first beat is taken only when the previous
       tile's beats have left the write-data buffer, so the buffer is empty at
       each tile start and its entries hold only beats that arrive during held
       cycles. The slice's workload power and its sign-off IR check are run
       again.
     - The slice's sign-off IR check with the workload's activity, slice run
       21.
     - pending (slice run 21)
   * - E3
     - The change adds about 2,900 cells and 530 um2 in a unit-level synthesis
       of both versions, and about 650 um2 with scan flops and the hold
       buffers of the new scan paths. On slice run 15's own basis of 60.9%,
       that is about 63.5 to 64% routed, most of it near the RB pins in the
       port band.
     - low
     - Slice synthesis and placement are run again, with a check of the
       utilization, the densest bin near the ingest and the global-route
       overflow.
     - Slice synthesis and placement: slice run 17, pending.
     - pending
   * - E4
     - Tiles that follow another tile still miss the bound: after a tile with
       held beats (33 cycles against 32), after a raw tile (up to 62 against
       32 or 40), and when the slice's earlier requests wait at the request
       arbiter (33 against 32, and 47 against 40). The merge loop holds a
       tile's first staging write until the packer has read the tile two
       places back, and the packer loses every cycle that it waits.
     - high
     - Ingest takes a tile's first beat only when the tile can stream to its
       end (commit eb36d34): the previous tile's beats have left the write-data
       buffer, the descriptor is complete, the start values are loaded and at
       most one other tile holds a staging place. The wait falls before the
       first beat.
     - The testbench's encode-time check in every run, with ``+test=carry``,
       ``raw_mix`` and ``read_write`` added for the three groups.
     - passes: no tile over the bound in any run, longest 32 cycles without
       held beats and 38 with them (``+test=cases``).
   * - P0
     - Tiles that follow a tile whose packer waited at the request port. The
       sequencer takes no beat in the cycle after each write burst, while a
       read or clear ahead of the write waits for its grant, or while its
       output and skid registers wait for ``req_ready``. The packer then stops
       reading staging. Both staging SRAMs are busy in every cycle with tiles
       back to back, so each lost packer cycle becomes a held cycle at the RB
       two tiles later. Such tiles take 33 to 35 cycles against 32, and up to
       47 against 40 (RB3 tile 911 in ``+test=ring_reset``).
     - high
     - A one-beat register between the packer's staging read and the request
       port (``beat_stored`` behind its own clock gate, and ``beat_valid``).
       A word that finishes a beat waits only for ``beat_room``, so the
       staging reads go on while the request port is held. It adds 522
       flip-flops and about 190 um2 in a unit synthesis.
     - The testbench's encode-time check in every run. Timing, area and
       utilization of the new register: slice run 17, pending.
     - passes: 0 of 253 tiles after a compressible tile over the bound (15 of
       254 with the same testbench before the change). RB3 tile 911 of
       ``+test=ring_reset`` takes 32 cycles, which the testbench prints but no
       longer judges because the order queue may have been full. Slice run 17
       pending.
   * - P1
     - RB0 alone, write data always valid, with tiles in pairs. In the first
       tile, beats 0 to 30 hold one value and beat 31 brings seven new keys (6
       held cycles). In the second, beat 0 brings eight keys (7 held cycles).
       The merge loop runs about nine beats behind the RB pin, so the 6 held
       cycles of the first tile fall in the second tile's count, which takes
       32 + 7 + 6 = 45 cycles against 40. The beat register does not change
       this.
     - high
     - The ingest change of E4 (commit eb36d34). The nine-entry write-data
       buffer takes the beats that arrive during the previous tile's last held
       cycles, at most seven, and the registered ready needs two more. The rate
       goes from 32.13 to 34.67 cycles a tile in the workload, against 40.
     - ``+test=cases``, held pairs on RB0, and ``+test=carry``.
     - passes: tile B 32 cycles after a tile whose beat 31 brings seven keys
       (35 and 38 before), held pairs at most 38 cycles.
   * - P2
     - A proposed exclusion would leave unjudged every tile during which raw
       bursts of two or more slices are in progress at the L2 port. In the
       mix of ``+test=raw`` with raw tiles on NW and SW and compressible tiles
       on NE and SE, that is 22 of the 24 compressible tiles, which all take
       32 cycles. The exclusion would drop R7's check of each tile. The
       requirement's condition concerns the readies and credits at the
       subsystem's ports, where the L2 credits come at their nominal pace.
     - high
     - Not adopted, because it relaxes the requirement. Every tile stays
       judged. The ingest change of E4 moves the wait behind the raw bursts
       before the tile's first beat.
     - ``+test=raw``, ``+test=raw_mix`` and ``+test=cases``.
     - passes: every tile after a raw tile takes 32 cycles (up to 64 before).
   * - P3
     - A proposed rule would hold a tile to 40 cycles instead of 32 when it
       directly follows a tile with held beats. The requirement's condition
       concerns the tile's own beats, so RB0 tile 1204 of ``+test=planes``,
       with no beat of its own bringing two new keys, takes 33 cycles against
       32 and is a miss. P1 shows that 40 cycles do not hold either.
     - medium
     - Not adopted, because it relaxes the requirement. The fix of P1 also
       removes this case.
     - ``+test=planes``.
     - passes: RB0 tile 1204 takes 32 cycles.
   * - P4
     - The description of P0's change stated that at least 19 words lie
       between the beats of a compressed tile. A tile of four entries forms
       its last two beats on words 30 and 31, and a tile of eight entries
       after it forms its first beat on the next word, so three beats are
       formed in three cycles.
     - low
     - The specification gives the words at which each beat is formed, for
       every number of entries, and the stalls that the beat register
       covers. The beat register with the output and skid registers holds
       the three beats while the arbiter gives burst readies.
     - Reading of the packer's beat rule. No run shows a miss from it.
     - text corrected

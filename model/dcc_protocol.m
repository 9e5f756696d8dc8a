-- Phobos-DCC message protocol

const
  NSLICE     : 2;
  NTILE      : 2;     -- both tiles share one metadata word
  NCMD       : 2;     -- RB commands per slice
  NSLOT      : 2;     -- palette slots per slice
  MAXLEN     : 2;     -- L2 beats of a stored tile: 1 (compressed) or 2 (raw)
  STAGING    : 2;     -- decode staging room per slice, in L2 beats
  REQ_CREDITS: 1;
  RSP_CREDITS: 2;
  MAXRESET   : 1;
  NCLEAR     : 2;     -- clear slots used
  DATA_MAX   : NCLEAR + NSLICE * NCMD - 1;
  MAXREADS   : NSLICE * NSLOT;

type
  SliceId : 0..NSLICE-1;
  TileId  : 0..NTILE-1;
  SlotId  : 0..NSLOT-1;
  BeatId  : 0..MAXLEN-1;
  Len     : 1..MAXLEN;
  Data    : 0..DATA_MAX;      -- 0..NCLEAR-1 clear slots, then one value per write command
  Meta    : 0..NCLEAR+MAXLEN-1; -- clear slot, or NCLEAR-1+len for a stored tile
  Epoch   : 0..MAXRESET;
  Op      : enum { OP_READ, OP_WRITE, OP_CLEAR };
  SlotState : enum { SLOT_FREE, SLOT_SENT, SLOT_WAIT, SLOT_ISSUED, SLOT_CLEAR, SLOT_DONE };

  Command : record
    valid : boolean;
    op    : Op;
    tile  : TileId;
    param : 0..MAXLEN;        -- write: length; clear: clear slot
    data  : Data;
    beat  : BeatId;
  end;

  Request : record
    valid : boolean;
    op    : Op;
    tile  : TileId;
    tag   : 0..NSLOT+NCLEAR;  -- read: palette slot; clear: clear slot
    beat  : BeatId;
    last  : boolean;
    meta  : Meta;
    data  : Data;
  end;

  Response : record
    valid : boolean;
    cleared : boolean;
    slot  : SlotId;
    beat  : BeatId;
    last  : boolean;
    data  : Data;
  end;

  Slot : record
    state    : SlotState;
    expected : Data;          -- latest write or clear granted before the read
    len      : Len;
    got      : 0..MAXLEN;
    words    : boolean;       -- holds decode staging room
  end;

  Slice : record
    issued  : 0..NCMD;
    cur     : Command;
    req     : Request;
    rsp     : Response;
    slots   : array [SlotId] of Slot;
    next    : SlotId;         -- next slot to allocate
    head    : SlotId;         -- next slot to expand to the RB
  end;

  L2Request : record
    write : boolean;
    tile  : TileId;
    beat  : BeatId;
    len   : Len;
    data  : Data;
    epoch : Epoch;
  end;

  L2Read : record
    len   : Len;
    sent  : 0..MAXLEN;
    data  : array [BeatId] of Data;
    epoch : Epoch;
  end;

  Outstanding : record
    slice : SliceId;
    slot  : SlotId;
    len   : Len;
    got   : 0..MAXLEN;
  end;

  Buffered : record
    slice : SliceId;
    slot  : SlotId;
    beat  : BeatId;
    last  : boolean;
    data  : Data;
  end;

  Waiting : record
    valid : boolean;
    tile  : TileId;
    slot  : SlotId;
    len   : Len;
  end;

  Burst : record
    valid : boolean;
    tile  : TileId;
  end;

  Update : record
    valid : boolean;
    word  : array [TileId] of Meta;
  end;

var
  slices     : array [SliceId] of Slice;

  -- top
  link_up    : boolean;
  meta       : array [TileId] of Meta;
  update     : Update;
  bursts     : array [SliceId] of Burst;
  waits      : array [SliceId] of Waiting;
  clears     : array [SliceId] of Response;
  decode     : array [SliceId] of 0..STAGING;
  req_credit : 0..REQ_CREDITS;
  rsp_owed   : 0..RSP_CREDITS;
  reads      : array [0..MAXREADS-1] of Outstanding;
  nreads     : 0..MAXREADS;
  buffer     : array [0..RSP_CREDITS-1] of Buffered;
  nbuffer    : 0..RSP_CREDITS;

  -- L2
  l2_up      : boolean;
  l2_owed    : 0..REQ_CREDITS;
  l2_credit  : 0..RSP_CREDITS;
  l2_in      : array [0..REQ_CREDITS-1] of L2Request;
  nl2_in     : 0..REQ_CREDITS;
  l2_reads   : array [0..MAXREADS-1] of L2Read;
  nl2_reads  : 0..MAXREADS;
  mem        : array [TileId] of array [BeatId] of Data;

  -- checker
  shadow     : array [TileId] of Data;
  epoch      : Epoch;
  resets     : 0..MAXRESET;


-- Helpers

function stored_len(m : Meta) : Len;
begin
  return m - NCLEAR + 1;
end;

function is_clear(m : Meta) : boolean;
begin
  return m < NCLEAR;
end;

function slot_after(s : SlotId) : SlotId;
begin
  return (s + 1) % NSLOT;
end;

-- Another slice holds the tile with a burst or a read waiting for credits
function tile_held(s : SliceId; t : TileId) : boolean;
begin
  for o : SliceId do
    if o != s & ((bursts[o].valid & bursts[o].tile = t) | (waits[o].valid & waits[o].tile = t)) then
      return true;
    end;
  end;
  return false;
end;

-- An earlier read of the slice has not gone to the L2 yet
function older_unissued(s : SliceId; slot : SlotId) : boolean;
var i : SlotId;
begin
  i := slices[s].head;
  while i != slot do
    if slices[s].slots[i].state = SLOT_SENT | slices[s].slots[i].state = SLOT_WAIT then
      return true;
    end;
    i := slot_after(i);
  end;
  return false;
end;

-- Oldest slot of the slice waiting for L2 data
function oldest_issued(s : SliceId; slot : SlotId) : boolean;
var i : SlotId;
begin
  i := slices[s].head;
  while i != slot do
    if slices[s].slots[i].state = SLOT_ISSUED then
      return false;
    end;
    i := slot_after(i);
  end;
  return true;
end;

procedure clear_request(var r : Request);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_response(var r : Response);
begin
  undefine r;
  r.valid := false;
end;

procedure send_l2(write : boolean; t : TileId; b : BeatId; l : Len; d : Data);
begin
  assert nl2_in < REQ_CREDITS "L2 request without a credit";
  assert req_credit > 0 "request sent without a request credit";
  req_credit := req_credit - 1;
  l2_in[nl2_in].write := write;
  l2_in[nl2_in].tile := t;
  l2_in[nl2_in].beat := b;
  l2_in[nl2_in].len := l;
  if write then
    l2_in[nl2_in].data := d;
  end;
  l2_in[nl2_in].epoch := epoch;
  nl2_in := nl2_in + 1;
end;

procedure issue_read(s : SliceId; t : TileId; slot : SlotId; l : Len);
begin
  assert !older_unissued(s, slot) "L2 reads of a slice out of slice order";
  assert decode[s] >= l "L2 read without decode room";
  decode[s] := decode[s] - l;
  send_l2(false, t, 0, l, 0);
  reads[nreads].slice := s;
  reads[nreads].slot := slot;
  reads[nreads].len := l;
  reads[nreads].got := 0;
  nreads := nreads + 1;
  slices[s].slots[slot].state := SLOT_ISSUED;
  slices[s].slots[slot].len := l;
  slices[s].slots[slot].words := true;
end;

-- Start the read-modify-write of the metadata word
procedure start_update(t : TileId; m : Meta);
begin
  assert !update.valid "two updates of one metadata word in flight";
  update.valid := true;
  for i : TileId do
    update.word[i] := meta[i];
  end;
  update.word[t] := m;
end;

procedure reset_slice(s : SliceId);
begin
  undefine slices[s].cur;
  slices[s].cur.valid := false;
  clear_request(slices[s].req);
  clear_response(slices[s].rsp);
  for i : SlotId do
    undefine slices[s].slots[i];
    slices[s].slots[i].state := SLOT_FREE;
  end;
  slices[s].next := 0;
  slices[s].head := 0;
end;

procedure reset_top();
begin
  link_up := false;
  for t : TileId do
    meta[t] := 0;
    shadow[t] := 0;
  end;
  undefine update;
  update.valid := false;
  for s : SliceId do
    undefine bursts[s];
    bursts[s].valid := false;
    undefine waits[s];
    waits[s].valid := false;
    clear_response(clears[s]);
    decode[s] := STAGING;
  end;
  req_credit := 0;
  rsp_owed := 0;
  undefine reads;
  nreads := 0;
  undefine buffer;
  nbuffer := 0;
end;

function staging_used(s : SliceId) : 0..NSLOT*MAXLEN;
var used : 0..NSLOT*MAXLEN;
begin
  used := 0;
  for i : SlotId do
    if slices[s].slots[i].state != SLOT_FREE then
      if slices[s].slots[i].words then
        used := used + slices[s].slots[i].len;
      end;
    end;
  end;
  return used;
end;

function buffered_for(s : SliceId) : boolean;
begin
  for i : 0..RSP_CREDITS-1 do
    if i < nbuffer then
      if buffer[i].slice = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function quiet() : boolean;
begin
  for s : SliceId do
    if slices[s].cur.valid | slices[s].req.valid | slices[s].rsp.valid then
      return false;
    end;
    for i : SlotId do
      if slices[s].slots[i].state != SLOT_FREE then
        return false;
      end;
    end;
    if waits[s].valid | bursts[s].valid | clears[s].valid then
      return false;
    end;
  end;
  return !update.valid & nreads = 0 & nbuffer = 0 & nl2_in = 0 & nl2_reads = 0;
end;


startstate "linked"
begin
  for s : SliceId do
    reset_slice(s);
    slices[s].issued := 0;
  end;
  reset_top();
  link_up := true;
  rsp_owed := RSP_CREDITS;
  l2_up := true;
  l2_owed := REQ_CREDITS;
  l2_credit := 0;
  undefine l2_in;
  nl2_in := 0;
  undefine l2_reads;
  nl2_reads := 0;
  for t : TileId do
    for b : BeatId do
      mem[t][b] := 0;
    end;
  end;
  epoch := 0;
  resets := 0;
end;


-- Slice: RB commands and requests

-- An RB command arrives when the slice can send its first request, which
-- leaves the order of requests as it is and saves a queue of commands.
function can_start(s : SliceId) : boolean;
begin
  return link_up & !slices[s].cur.valid & slices[s].issued < NCMD & !slices[s].req.valid;
end;

ruleset s : SliceId; t : TileId do
  alias sl : slices[s]; req : slices[s].req do
  rule "slice sends read"
    can_start(s) & sl.slots[sl.next].state = SLOT_FREE
  ==>
  begin
    req.valid := true;
    req.op := OP_READ;
    req.tile := t;
    req.tag := sl.next;
    req.last := true;
    sl.slots[sl.next].state := SLOT_SENT;
    sl.slots[sl.next].got := 0;
    sl.slots[sl.next].words := false;
    sl.next := slot_after(sl.next);
    sl.issued := sl.issued + 1;
  end;
  endalias;
end;

ruleset s : SliceId; t : TileId; c : 0..NCLEAR-1 do
  alias sl : slices[s]; req : slices[s].req do
  rule "slice sends clear"
    can_start(s)
  ==>
  begin
    req.valid := true;
    req.op := OP_CLEAR;
    req.tile := t;
    req.tag := c;
    req.last := true;
    sl.issued := sl.issued + 1;
  end;
  endalias;
end;

ruleset s : SliceId; t : TileId; l : Len do
  alias sl : slices[s]; req : slices[s].req do
  rule "slice sends first write beat"
    can_start(s)
  ==>
  begin
    req.valid := true;
    req.op := OP_WRITE;
    req.tile := t;
    req.beat := 0;
    req.last := l = 1;
    req.meta := NCLEAR - 1 + l;
    req.data := NCLEAR + s * NCMD + sl.issued;
    if l > 1 then
      sl.cur.valid := true;
      sl.cur.op := OP_WRITE;
      sl.cur.tile := t;
      sl.cur.param := l;
      sl.cur.data := req.data;
      sl.cur.beat := 1;
    end;
    sl.issued := sl.issued + 1;
  end;
  endalias;
end;

ruleset s : SliceId do
  alias sl : slices[s]; cur : slices[s].cur; req : slices[s].req do

  rule "slice sends write beat"
    cur.valid & !req.valid
  ==>
  begin
    req.valid := true;
    req.op := OP_WRITE;
    req.tile := cur.tile;
    req.beat := cur.beat;
    req.last := cur.beat = cur.param - 1;
    req.meta := NCLEAR - 1 + cur.param;
    req.data := cur.data;
    if req.last then
      undefine cur;
      cur.valid := false;
    else
      cur.beat := cur.beat + 1;
    end;
  end;


-- Slice: responses and decode

  rule "slice takes response"
    sl.rsp.valid
  ==>
  var slot : SlotId;
  begin
    slot := sl.rsp.slot;
    if sl.rsp.cleared then
      assert sl.slots[slot].state = SLOT_CLEAR "clear answer for a slot that expects none";
      assert sl.rsp.data = sl.slots[slot].expected "clear read returned stale data";
      sl.slots[slot].state := SLOT_DONE;
    else
      assert sl.slots[slot].state = SLOT_ISSUED "L2 beat for a slot that expects none";
      assert oldest_issued(s, slot) "L2 beats out of the slice's read order";
      assert sl.rsp.beat = sl.slots[slot].got "L2 beats of a tile out of order";
      assert sl.rsp.data = sl.slots[slot].expected "read returned data other than the latest granted write or clear";
      sl.slots[slot].got := sl.slots[slot].got + 1;
      assert sl.rsp.last = (sl.slots[slot].got = sl.slots[slot].len) "last flag on the wrong beat";
      if sl.rsp.last then
        sl.slots[slot].state := SLOT_DONE;
      end;
    end;
    clear_response(sl.rsp);
  end;

  rule "slice expands tile to rb"
    sl.slots[sl.head].state = SLOT_DONE
  ==>
  begin
    if sl.slots[sl.head].words then
      assert decode[s] + sl.slots[sl.head].len <= STAGING "decode credits overflow";
      decode[s] := decode[s] + sl.slots[sl.head].len;
    end;
    undefine sl.slots[sl.head];
    sl.slots[sl.head].state := SLOT_FREE;
    sl.head := slot_after(sl.head);
  end;

  endalias;
end;


-- Top: request arbiter and metadata

ruleset s : SliceId do
  alias req : slices[s].req do

  rule "grant read"
    link_up & req.valid & req.op = OP_READ & !waits[s].valid & !update.valid & !tile_held(s, req.tile)
    & (!is_clear(meta[req.tile]) | !clears[s].valid)
  ==>
  var m : Meta; slot : SlotId;
  begin
    m := meta[req.tile];
    slot := req.tag;
    assert slices[s].slots[slot].state = SLOT_SENT "read for a slot not in use";
    slices[s].slots[slot].expected := shadow[req.tile];
    if is_clear(m) then
      clears[s].valid := true;
      clears[s].cleared := true;
      clears[s].slot := slot;
      clears[s].data := m;
      slices[s].slots[slot].state := SLOT_CLEAR;
    elsif decode[s] >= stored_len(m) & req_credit > 0 then
      issue_read(s, req.tile, slot, stored_len(m));
    else
      waits[s].valid := true;
      waits[s].tile := req.tile;
      waits[s].slot := slot;
      waits[s].len := stored_len(m);
      slices[s].slots[slot].state := SLOT_WAIT;
    end;
    clear_request(req);
  end;

  rule "grant write beat"
    link_up & req.valid & req.op = OP_WRITE & !waits[s].valid & req_credit > 0
    & (req.beat != 0 | (!update.valid & !tile_held(s, req.tile)))
  ==>
  begin
    if req.beat = 0 then
      assert !bursts[s].valid "write burst started inside another";
      start_update(req.tile, req.meta);
      shadow[req.tile] := req.data;
      if !req.last then
        bursts[s].valid := true;
        bursts[s].tile := req.tile;
      end;
    else
      assert bursts[s].valid & bursts[s].tile = req.tile "write beat outside its burst";
      if req.last then
        undefine bursts[s];
        bursts[s].valid := false;
      end;
    end;
    send_l2(true, req.tile, req.beat, 1, req.data);
    clear_request(req);
  end;

  rule "grant clear"
    link_up & req.valid & req.op = OP_CLEAR & !waits[s].valid & !update.valid & !tile_held(s, req.tile)
  ==>
  begin
    assert !bursts[s].valid "clear inside a write burst";
    start_update(req.tile, req.tag);
    shadow[req.tile] := req.tag;
    clear_request(req);
  end;

  rule "issue waiting read"
    link_up & waits[s].valid & decode[s] >= waits[s].len & req_credit > 0
  ==>
  begin
    issue_read(s, waits[s].tile, waits[s].slot, waits[s].len);
    undefine waits[s];
    waits[s].valid := false;
  end;

  rule "send clear answer"
    link_up & clears[s].valid & !slices[s].rsp.valid
  ==>
  begin
    slices[s].rsp := clears[s];
    clear_response(clears[s]);
  end;

  rule "send buffered beat"
    link_up & !slices[s].rsp.valid & buffered_for(s)
  ==>
  var i : 0..RSP_CREDITS;
  begin
    i := 0;
    while buffer[i].slice != s do
      i := i + 1;
    end;
    slices[s].rsp.valid := true;
    slices[s].rsp.cleared := false;
    slices[s].rsp.slot := buffer[i].slot;
    slices[s].rsp.beat := buffer[i].beat;
    slices[s].rsp.last := buffer[i].last;
    slices[s].rsp.data := buffer[i].data;
    for j := i to RSP_CREDITS - 1 do
      if j + 1 < nbuffer then
        buffer[j] := buffer[j + 1];
      end;
    end;
    nbuffer := nbuffer - 1;
    undefine buffer[nbuffer];
    rsp_owed := rsp_owed + 1;
  end;

  endalias;
end;

rule "commit metadata update"
  update.valid
==>
begin
  for t : TileId do
    meta[t] := update.word[t];
  end;
  undefine update;
  update.valid := false;
end;


-- Top: link

-- Take one L2 beat into the response buffer, tagged with the oldest read
procedure take_beat(data : Data; e : Epoch);
begin
  assert e = epoch "response to a request made before the link came up";
  assert nreads > 0 "response beat with no read outstanding";
  assert nbuffer < RSP_CREDITS "response beat without a response credit";
  buffer[nbuffer].slice := reads[0].slice;
  buffer[nbuffer].slot := reads[0].slot;
  buffer[nbuffer].beat := reads[0].got;
  buffer[nbuffer].data := data;
  reads[0].got := reads[0].got + 1;
  buffer[nbuffer].last := reads[0].got = reads[0].len;
  nbuffer := nbuffer + 1;
  if reads[0].got = reads[0].len then
    for i := 0 to MAXREADS - 1 do
      if i + 1 < nreads then
        reads[i] := reads[i + 1];
      end;
    end;
    nreads := nreads - 1;
    undefine reads[nreads];
  end;
end;

-- Credit pulses and beats are moved in one step. Whatever is on the wires at
-- a reset reaches a receiver that ignores it, because link_up stays low for
-- longer than the link's round trip (the metadata initialization alone takes
-- hundreds of cycles).
rule "grant response credit"
  link_up & l2_up & rsp_owed > 0
==>
begin
  assert l2_credit < RSP_CREDITS "L2 holds more response credits than granted";
  rsp_owed := rsp_owed - 1;
  l2_credit := l2_credit + 1;
end;

rule "link up after metadata init"
  !link_up & !l2_up
==>
begin
  link_up := true;
  rsp_owed := RSP_CREDITS;
end;

ruleset s : SliceId do
  rule "core reset"
    resets < MAXRESET & slices[s].issued > 0
  ==>
  begin
    resets := resets + 1;
    epoch := epoch + 1;
    for i : SliceId do
      reset_slice(i);
    end;
    reset_top();
  end;
end;


-- L2

rule "l2 sees link level"
  l2_up != link_up
==>
begin
  l2_up := link_up;
  if !l2_up then
    undefine l2_in;
    nl2_in := 0;
    undefine l2_reads;
    nl2_reads := 0;
    l2_credit := 0;
    l2_owed := 0;
  else
    l2_owed := REQ_CREDITS;
  end;
end;

rule "l2 returns request credit"
  l2_up & l2_owed > 0
==>
begin
  l2_owed := l2_owed - 1;
  if link_up then
    assert req_credit < REQ_CREDITS "request credit overflow";
    req_credit := req_credit + 1;
  end;
end;

rule "l2 serves request"
  l2_up & nl2_in > 0
==>
begin
  assert !link_up | l2_in[0].epoch = epoch "L2 holds a request from before the link reset";
  if l2_in[0].write then
    mem[l2_in[0].tile][l2_in[0].beat] := l2_in[0].data;
  else
    l2_reads[nl2_reads].len := l2_in[0].len;
    l2_reads[nl2_reads].sent := 0;
    for b : BeatId do
      if b < l2_in[0].len then
        l2_reads[nl2_reads].data[b] := mem[l2_in[0].tile][b];
      end;
    end;
    l2_reads[nl2_reads].epoch := l2_in[0].epoch;
    nl2_reads := nl2_reads + 1;
  end;
  for i := 0 to REQ_CREDITS - 1 do
    if i + 1 < nl2_in then
      l2_in[i] := l2_in[i + 1];
    end;
  end;
  nl2_in := nl2_in - 1;
  undefine l2_in[nl2_in];
  l2_owed := l2_owed + 1;
end;

rule "l2 sends response beat"
  l2_up & nl2_reads > 0 & l2_credit > 0
==>
begin
  l2_credit := l2_credit - 1;
  if link_up then
    take_beat(l2_reads[0].data[l2_reads[0].sent], l2_reads[0].epoch);
  end;
  l2_reads[0].sent := l2_reads[0].sent + 1;
  if l2_reads[0].sent = l2_reads[0].len then
    for i := 0 to MAXREADS - 1 do
      if i + 1 < nl2_reads then
        l2_reads[i] := l2_reads[i + 1];
      end;
    end;
    nl2_reads := nl2_reads - 1;
    undefine l2_reads[nl2_reads];
  end;
end;

rule "all commands done"
  quiet() & slices[0].issued = NCMD & slices[1].issued = NCMD
==>
begin
end;


-- Properties

invariant "request credits conserved while linked"
  (link_up & l2_up) -> req_credit + nl2_in + l2_owed = REQ_CREDITS;

invariant "response credits conserved while linked"
  (link_up & l2_up) -> rsp_owed + l2_credit + nbuffer = RSP_CREDITS;

invariant "decode credits match staging use"
  forall s : SliceId do
    decode[s] + staging_used(s) = STAGING
  end;

invariant "waiting read holds its slot"
  forall s : SliceId do
    waits[s].valid -> slices[s].slots[waits[s].slot].state = SLOT_WAIT
  end;

invariant "one slice holds a tile"
  forall s : SliceId do forall o : SliceId do
    (s != o & bursts[s].valid & bursts[o].valid) -> bursts[s].tile != bursts[o].tile
  end end;

liveness "work drains"
  quiet();

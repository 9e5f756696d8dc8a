-- Phobos-DCC metadata pipeline

const
  NSLICE     : 2;
  NTILE      : 3;     -- tiles 0 and 1 share word 0, tile 2 is word 1 of the same bank
  NCMD       : 2;     -- requests (read, write burst or clear) per slice
  MAXLEN     : 2;     -- L2 beats of a stored tile
  STAGING    : 2;     -- decode staging room per slice, in L2 beats
  REQ_CREDITS: 2;
  NCLEAR     : 2;
  DATA_MAX   : NCLEAR + NSLICE * NCMD - 1;

type
  SliceId   : 0..NSLICE-1;
  Pick      : 0..NSLICE;          -- NSLICE means no slice
  TileId    : 0..NTILE-1;
  BeatId    : 0..MAXLEN-1;
  Len       : 1..MAXLEN;
  Data      : 0..DATA_MAX;        -- clear slots first, then one value per write
  Code      : 0..NCLEAR+MAXLEN-1; -- clear slot, or NCLEAR-1+len for a stored tile
  Op        : enum { OP_READ, OP_WRITE, OP_CLEAR };
  ReadState : enum { READ_IDLE, READ_LOOKUP, READ_WAIT, READ_CLEAR };
  States    : array [0..NSLICE-1] of ReadState;
  Flags     : array [0..NSLICE-1] of 0..1;

  Request : record
    valid : boolean;
    op    : Op;
    tile  : TileId;
    beat  : BeatId;
    last  : boolean;
    len   : Len;                  -- write: burst length
    slot  : 0..NCLEAR-1;          -- clear: clear slot
    data  : Data;                 -- write: value of the tile
  end;

  Stage : record
    valid  : boolean;
    update : boolean;
    slice  : SliceId;
    tile   : TileId;
    code   : Code;                -- update: the new code; read: the code looked up
    word   : array [0..1] of Code; -- S2: the word read in S1
  end;

  Slot : record
    valid : boolean;
    read  : boolean;
    slice : SliceId;
    len   : Len;
  end;

var
  -- slices
  pins       : array [SliceId] of Request;   -- req_* pins
  issued     : array [SliceId] of 0..NCMD;
  in_staging : array [SliceId] of 0..STAGING; -- staging words not yet freed

  -- arbiter
  head       : array [SliceId] of Request;
  ready      : array [SliceId] of boolean;
  ready_prev : array [SliceId] of boolean;
  granted    : array [SliceId] of Request;   -- checker: request the top acted on
  read_state : array [SliceId] of ReadState;
  lock_tile  : array [SliceId] of TileId;
  burst      : array [SliceId] of boolean;
  read_len   : array [SliceId] of Len;
  room       : array [SliceId] of boolean;

  -- metadata pipeline and tables
  s1, s2, s3, s4 : Stage;
  sram       : array [TileId] of Code;
  hold       : array [SliceId] of boolean;   -- clear answer held for the broadcast

  -- link
  credit_count : 0..REQ_CREDITS;
  slot1        : Slot;                       -- L2 slot used in the previous cycle
  l2_used      : 0..REQ_CREDITS;             -- credits the L2 still owes
  decode_free  : array [SliceId] of 0..STAGING;
  req_credit   : array [SliceId] of 0..1;

  -- checker
  shadow     : array [TileId] of Data;
  shadow_code: array [TileId] of Code;
  expected   : array [SliceId] of Data;
  expected_code : array [SliceId] of Code;
  l2_mem     : array [TileId] of array [BeatId] of Data;
  progress   : boolean;                      -- a grant, read issue or clear answer in the last cycle


-- Helpers

function word_of(t : TileId) : 0..1;
begin
  return t / 2;
end;

function nibble_of(t : TileId) : 0..1;
begin
  return t % 2;
end;

function uses_sram(r : Request) : boolean;
begin
  return r.op != OP_WRITE | r.beat = 0;
end;

function locked(s : SliceId; t : TileId) : boolean;
begin
  for o : SliceId do
    if o != s & (burst[o] | read_state[o] != READ_IDLE) & lock_tile[o] = t then
      return true;
    end;
  end;
  return false;
end;

function credit_ok() : boolean;
begin
  return credit_count - (slot1.valid ? 1 : 0) >= 1;
end;

function read_with_room() : boolean;
begin
  for o : SliceId do
    if read_state[o] = READ_WAIT & room[o] then
      return true;
    end;
  end;
  return false;
end;

function eligible(s : SliceId) : boolean;
var r : Request;
begin
  r := head[s];
  if !r.valid | ready[s] | ready_prev[s] | read_state[s] != READ_IDLE then
    return false;
  end;
  if r.op = OP_WRITE & r.beat != 0 then
    return credit_ok() & !read_with_room();
  end;
  if locked(s, r.tile) then
    return false;
  end;
  -- update in flight waits, no bypass
  if s1.valid & s1.update & word_of(s1.tile) = word_of(r.tile) then
    return false;
  end;
  if s2.valid & s2.update then
    return false;
  end;
  if r.op = OP_WRITE then
    return credit_ok() & !read_with_room();
  end;
  return true;
end;

function issuable(s : SliceId) : boolean;
begin
  return credit_ok() & read_state[s] = READ_WAIT & room[s];
end;

function any_eligible() : boolean;
begin
  return exists s : SliceId do eligible(s) end;
end;

function any_issuable() : boolean;
begin
  return exists s : SliceId do issuable(s) end;
end;

function quiet() : boolean;
begin
  return forall s : SliceId do
           !pins[s].valid & !head[s].valid & !ready[s] & !ready_prev[s]
           & read_state[s] = READ_IDLE & !burst[s] & !hold[s] & in_staging[s] = 0 & req_credit[s] = 0
         end
         & !s1.valid & !s2.valid & !s3.valid & !s4.valid & !slot1.valid & l2_used = 0;
end;

procedure clear_stage(var st : Stage);
begin
  undefine st;
  st.valid := false;
end;


startstate "after metadata init"
begin
  for s : SliceId do
    undefine pins[s];
    pins[s].valid := false;
    issued[s] := 0;
    in_staging[s] := 0;
    undefine head[s];
    head[s].valid := false;
    ready[s] := false;
    ready_prev[s] := false;
    undefine granted[s];
    read_state[s] := READ_IDLE;
    undefine lock_tile[s];
    burst[s] := false;
    undefine read_len[s];
    room[s] := false;
    hold[s] := false;
    decode_free[s] := STAGING;
    req_credit[s] := 0;
    undefine expected[s];
    undefine expected_code[s];
  end;
  clear_stage(s1);
  clear_stage(s2);
  clear_stage(s3);
  clear_stage(s4);
  for t : TileId do
    sram[t] := 0;
    shadow[t] := 0;
    shadow_code[t] := 0;
    for b : BeatId do
      l2_mem[t][b] := 0;
    end;
  end;
  credit_count := REQ_CREDITS;
  undefine slot1;
  slot1.valid := false;
  l2_used := 0;
  progress := false;
end;


-- RB commands

ruleset s : SliceId; t : TileId do
  rule "rb read"
    !pins[s].valid & issued[s] < NCMD
  ==>
  begin
    pins[s].valid := true;
    pins[s].op := OP_READ;
    pins[s].tile := t;
    pins[s].beat := 0;
    pins[s].last := true;
    issued[s] := issued[s] + 1;
  end;
end;

-- Tile 2 only checks the bank port against word 0, which its reads and
-- clears do, so it is not written.
ruleset s : SliceId; t : 0..1; l : Len do
  rule "rb write"
    !pins[s].valid & issued[s] < NCMD
  ==>
  begin
    pins[s].valid := true;
    pins[s].op := OP_WRITE;
    pins[s].tile := t;
    pins[s].beat := 0;
    pins[s].last := l = 1;
    pins[s].len := l;
    pins[s].data := NCLEAR + s * NCMD + issued[s];
    issued[s] := issued[s] + 1;
  end;
end;

-- Clears use slot 1, which differs from the reset value (slot 0).
ruleset s : SliceId; t : TileId do
  rule "rb clear"
    !pins[s].valid & issued[s] < NCMD
  ==>
  begin
    pins[s].valid := true;
    pins[s].op := OP_CLEAR;
    pins[s].tile := t;
    pins[s].beat := 0;
    pins[s].last := true;
    pins[s].slot := 1;
    issued[s] := issued[s] + 1;
  end;
end;


-- One clock cycle. The arbiter's picks (g, i) are any eligible slice, which
-- covers every round-robin pointer. The L2 credit (c) and the slices' freed
-- staging words (f0, f1) are inputs of the cycle. A held clear answer goes
-- out in the cycle after it is held.

ruleset g : Pick; i : Pick; c : 0..1; f0 : 0..1; f1 : 0..1 do
  rule "clock"
    (g = NSLICE ? !any_eligible() : eligible(g))
    & (i = NSLICE ? !any_issuable() : issuable(i))
    & (c = 0 | l2_used > 0)
    & (f0 = 0 | in_staging[0] > 0)
    & (f1 = 0 | in_staging[1] > 0)
  ==>
  var
    new_s1 : Stage;
    new_slot1 : Slot;
    old_state : States;
    old_pins : array [0..NSLICE-1] of Request;
    free : Flags;
    answer : Flags;
    new_room : array [0..NSLICE-1] of boolean;
    r : Request;
    w : 0..1;
    code : Code;
  begin
    free[0] := f0;
    free[1] := f1;
    progress := g != NSLICE | i != NSLICE;
    for s : SliceId do
      answer[s] := hold[s] ? 1 : 0;
    end;
    for s : SliceId do
      old_state[s] := read_state[s];
      old_pins[s] := pins[s];
      new_room[s] := false;
      if read_state[s] = READ_WAIT then
        new_room[s] := decode_free[s] >= read_len[s];
      end;
    end;
    undefine new_s1;
    new_s1.valid := false;
    undefine new_slot1;
    new_slot1.valid := false;

    -- check the one L2 slot of the cycle
    if i != NSLICE & g != NSLICE then
      assert !(head[g].op = OP_WRITE) "read issue and write beat in one L2 slot";
    end;

    -- issue a waiting read
    if i != NSLICE then
      for b : BeatId do
        if b < read_len[i] then
          assert l2_mem[lock_tile[i]][b] = expected[i] "L2 read overtaken by a later write, or behind an earlier one";
        end;
      end;
      new_slot1.valid := true;
      new_slot1.read := true;
      new_slot1.slice := i;
      new_slot1.len := read_len[i];
      read_state[i] := READ_IDLE;
      undefine read_len[i];
      undefine lock_tile[i];
      undefine expected[i];
    end;

    -- grant one slice request
    if g != NSLICE then
      r := head[g];
      granted[g] := r;
      switch r.op
      case OP_READ:
        read_state[g] := READ_LOOKUP;
        lock_tile[g] := r.tile;
        expected[g] := shadow[r.tile];
        expected_code[g] := shadow_code[r.tile];
      case OP_WRITE:
        burst[g] := !r.last;
        if r.last then
          undefine lock_tile[g];
        else
          lock_tile[g] := r.tile;
        end;
        if r.beat = 0 then
          shadow[r.tile] := r.data;
          shadow_code[r.tile] := NCLEAR - 1 + r.len;
        end;
        l2_mem[r.tile][r.beat] := r.data;
        new_slot1.valid := true;
        new_slot1.read := false;
        new_slot1.slice := g;
      case OP_CLEAR:
        shadow[r.tile] := r.slot;
        shadow_code[r.tile] := r.slot;
      end;
      if uses_sram(r) then
        new_s1.valid := true;
        new_s1.update := r.op != OP_READ;
        new_s1.slice := g;
        new_s1.tile := r.tile;
        if r.op = OP_WRITE then
          new_s1.code := NCLEAR - 1 + r.len;
        elsif r.op = OP_CLEAR then
          new_s1.code := r.slot;
        end;
      end;
    end;

    -- S3 clear-value read, S4 to the hold register
    if s4.valid then
      hold[s4.slice] := true;
    end;

    -- broadcast held clear answers
    for s : SliceId do
      if answer[s] = 1 then
        progress := true;
        assert old_state[s] = READ_CLEAR "clear answer for a slice with no clear read";
        hold[s] := false;
        read_state[s] := READ_IDLE;
        undefine lock_tile[s];
        undefine expected[s];
      end;
    end;

    -- S2 lookup result or merged word
    if s2.valid & !s2.update then
      code := s2.word[nibble_of(s2.tile)];
      assert code = expected_code[s2.slice] "lookup returned a code other than the latest granted";
      undefine expected_code[s2.slice];
      if code < NCLEAR then
        read_state[s2.slice] := READ_CLEAR;
      else
        read_state[s2.slice] := READ_WAIT;
        read_len[s2.slice] := code - NCLEAR + 1;
      end;
    end;

    -- S3 writes the merged word; every tile of the model is in one bank
    if s3.valid & s3.update then
      assert !s1.valid "metadata bank read and write in one cycle";
      for t : TileId do
        if word_of(t) = word_of(s3.tile) then
          sram[t] := s3.word[nibble_of(t)];
        end;
      end;
    end;

    -- advance the stages, clear reads on to the clear-value table
    if s3.valid & !s3.update & s3.code < NCLEAR then
      s4 := s3;
    else
      clear_stage(s4);
    end;
    s3 := s2;
    if s3.valid & s3.update then
      s3.word[nibble_of(s3.tile)] := s3.code;
    elsif s3.valid then
      s3.code := code;
    end;
    s2 := s1;
    if s1.valid then
      w := word_of(s1.tile);
      for t : TileId do
        if word_of(t) = w then
          s2.word[nibble_of(t)] := sram[t];
        end;
      end;
    end;
    s1 := new_s1;

    -- apply the L2 slot of the previous cycle
    if slot1.valid then
      assert credit_count > 0 "L2 request without a request credit";
      credit_count := credit_count - 1;
      l2_used := l2_used + 1;
      if slot1.read then
        assert decode_free[slot1.slice] >= slot1.len "L2 read without decode room";
        decode_free[slot1.slice] := decode_free[slot1.slice] - slot1.len;
        in_staging[slot1.slice] := in_staging[slot1.slice] + slot1.len;
      end;
    end;
    slot1 := new_slot1;

    -- request credits from the L2
    if c = 1 then
      l2_used := l2_used - 1;
      credit_count := credit_count + 1;
    end;

    -- decode credits, registered one cycle
    for s : SliceId do
      assert decode_free[s] + req_credit[s] <= STAGING "decode credits overflow";
      decode_free[s] := decode_free[s] + req_credit[s];
      req_credit[s] := free[s];
      in_staging[s] := in_staging[s] - free[s];
    end;

    for s : SliceId do
      room[s] := new_room[s];
    end;

    -- request handshake at the slice pins
    for s : SliceId do
      if pins[s].valid & ready[s] then
        assert pins[s].op = granted[s].op & pins[s].tile = granted[s].tile & pins[s].beat = granted[s].beat
          "top acted on a request other than the one transferred";
        undefine granted[s];
        if pins[s].op = OP_WRITE & !pins[s].last then
          pins[s].beat := pins[s].beat + 1;
          pins[s].last := pins[s].beat = pins[s].len - 1;
        else
          undefine pins[s];
          pins[s].valid := false;
        end;
      end;
    end;

    for s : SliceId do
      ready_prev[s] := ready[s];
      ready[s] := g = s;
    end;

    -- head lags the pins by one cycle
    for s : SliceId do
      head[s] := old_pins[s];
    end;
  end;
end;


-- Properties

invariant "metadata matches the granted order when no update is in flight"
  (!s1.valid | !s1.update) & (!s2.valid | !s2.update) & (!s3.valid | !s3.update)
  -> forall t : TileId do sram[t] = shadow_code[t] end;

invariant "request credits conserved"
  credit_count + l2_used = REQ_CREDITS;

invariant "decode credits conserved"
  forall s : SliceId do
    decode_free[s] + req_credit[s] + in_staging[s] = STAGING
  end;

-- Grants, issues and answers are finite in number, so reaching one of them
-- again and again from every state means every run can drain.
liveness "the pipeline always moves on"
  progress | quiet();

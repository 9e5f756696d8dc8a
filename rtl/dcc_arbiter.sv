// Request arbiter

module dcc_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             link_up,

  // slice request pins, index 0 to 3 for RB 0 to 3
  input  logic [3:0]       req_valid,
  output logic [3:0]       req_ready,
  input  logic [3:0][1:0]  req_op,
  input  logic [3:0][11:0] req_tile,
  input  logic [3:0][3:0]  req_tag,
  input  logic [3:0][3:0]  req_beat,
  input  logic [3:0][3:0]  req_meta,

  // metadata pipeline
  output logic             meta_valid,
  output logic [1:0]       meta_slice,
  output logic [1:0]       meta_op,
  output logic [11:0]      meta_tile,
  output logic [3:0]       meta_tag,
  output logic [3:0]       meta_code,
  input  logic             stage1_update,
  input  logic [8:0]       stage1_word,
  input  logic             stage2_update,
  input  logic             stage2_bank,
  input  logic             lookup_valid,
  input  logic [1:0]       lookup_slice,
  input  logic [3:0]       lookup_code,

  // clear answers handed to a slice
  input  logic [3:0]       clear_sent,

  // link
  input  logic             request_credit,
  input  logic [3:0][6:0]  decode_free,
  output logic             slot_valid,
  output logic             slot_write,
  output logic [1:0]       slot_slice,
  output logic [11:0]      slot_tile,
  output logic [3:0]       slot_tag,
  output logic [3:0]       slot_length,
  output logic             slot_raw,

  // beats transferred in the previous cycle, with their beat numbers
  output logic [3:0]       beat_taken,
  output logic [3:0][3:0]  beat_number
);

  import dcc_pkg::*;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_LOOKUP,
    READ_WAIT,
    READ_CLEAR
  } read_state_t;

  // round-robin pick starting at the pointer
  function automatic logic [3:0] pick_first(input logic [3:0] request, input logic [1:0] start);
    logic [3:0] grant;
    logic       found;
    logic [1:0] index;
    grant = '0;
    found = 1'b0;
    for (int i = 0; i < 4; i++) begin
      index = start + 2'(i);
      if (request[index] && !found) begin
        grant[index] = 1'b1;
        found = 1'b1;
      end
    end
    return grant;
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] onehot);
    logic [1:0] index;
    index = '0;
    for (int i = 0; i < 4; i++)
      if (onehot[i])
        index = 2'(i);
    return index;
  endfunction

  // register the request pins

  logic [3:0]       head_valid;
  logic [3:0][1:0]  head_op;
  logic [3:0][11:0] head_tile;
  logic [3:0][3:0]  head_tag;
  logic [3:0][3:0]  head_beat;
  logic [3:0][3:0]  head_meta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= '0;
    end else begin
      head_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    head_op <= req_op;
    head_tile <= req_tile;
    head_tag <= req_tag;
    head_beat <= req_beat;
    head_meta <= req_meta;
  end

  // per-slice state

  read_state_t            read_state [4];
  logic [3:0]             read_tag [4];
  logic [3:0]             read_length [4];
  logic [3:0]             read_raw;
  logic [3:0]             burst;
  logic [4:0]             burst_left [4];
  logic [11:0]            lock_tile [4];
  logic [3:0]             ready_previous;
  logic [1:0]             grant_pointer;
  logic [1:0]             issue_pointer;

  // check each slice's head request
  logic [3:0] lock_valid;
  logic [3:0] needs_meta;
  logic [3:0] tile_blocked;
  logic [3:0] word_blocked;
  logic [3:0] credit_blocked;
  logic [3:0] eligible;
  logic [3:0] issuable;
  logic [3:0] issue;
  logic       issue_any;
  logic [3:0] grant;
  logic       grant_any;

  always_comb begin
    for (int s = 0; s < 4; s++)
      lock_valid[s] = burst[s] || (read_state[s] != READ_IDLE);
  end

  // A read whose slice lacks decode room keeps the slice and its tile blocked
  // until it is issued, so the slice's L2 reads stay in its own order.
  // The room check is registered. It is one cycle old, which is safe because
  // only this read's own issue can lower the count while it waits.
  logic [3:0] decode_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_room <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        logic [5:0] words;
        words = read_raw[s] ? 6'd32 : ((read_length[s] == 4'd2) ? 6'd6 : 6'd4);
        decode_room[s] <= (read_state[s] == READ_WAIT) && (decode_free[s] >= {1'b0, words});
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++)
      issuable[s] = link_up && request_credit && (read_state[s] == READ_WAIT) && decode_room[s];
  end

  assign issue = pick_first(issuable, issue_pointer);
  assign issue_any = |issuable;

  // A waiting read with room takes the L2 slot ahead of a write beat. Without
  // a credit neither goes, so the credit is left out of this term.
  logic read_ready_any;

  always_comb begin
    read_ready_any = 1'b0;
    for (int s = 0; s < 4; s++)
      if ((read_state[s] == READ_WAIT) && decode_room[s])
        read_ready_any = 1'b1;
  end

  logic [8:0] head_word [4];

  for (genvar s = 0; s < 4; s++) begin : g_word
    assign head_word[s] = head_tile[s][11:3];
  end

  // Transfers are seen a cycle late, from the registered pins.
  assign beat_taken = ready_previous & head_valid;
  assign beat_number = head_beat;

  // Within a burst the next request is known to be the burst's next beat, so
  // a ready is given without waiting for the pins. A ready that meets no
  // valid beat costs an L2 slot, which the link cancels. Readies stop once
  // every beat not yet seen transferred has one in flight.
  // The count is compared ahead, in flags that say at least one, two or
  // three beats are left, to keep the subtraction off the grant path. A
  // slice that showed no valid beat in the last cycle gets no ready, so a
  // paused burst does not waste L2 slots.
  logic [3:0] burst_continue;
  logic [3:0] left_one;
  logic [3:0] left_two;
  logic [3:0] left_three;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (req_ready[s])
        burst_continue[s] = burst[s] && head_valid[s] && (beat_taken[s] ? left_three[s] : left_two[s]);
      else
        burst_continue[s] = burst[s] && head_valid[s] && (beat_taken[s] ? left_two[s] : left_one[s]);
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      needs_meta[s] = (head_op[s] == REQ_READ) || (head_op[s] == REQ_CLEAR)
                   || ((head_op[s] == REQ_WRITE) && (head_beat[s] == 4'd0));
      tile_blocked[s] = 1'b0;
      for (int t = 0; t < 4; t++)
        if ((t != s) && lock_valid[t] && (lock_tile[t] == head_tile[s]))
          tile_blocked[s] = 1'b1;
      word_blocked[s] = needs_meta[s]
                     && ((stage1_update && (stage1_word == head_word[s]))
                      || (stage2_update && (stage2_bank == head_word[s][0])));
      credit_blocked[s] = (burst[s] || (head_op[s] == REQ_WRITE)) && (!request_credit || read_ready_any);
      if (burst[s])
        eligible[s] = link_up && burst_continue[s] && !credit_blocked[s];
      else
        eligible[s] = link_up && head_valid[s] && !req_ready[s] && !ready_previous[s]
                   && (read_state[s] == READ_IDLE) && !tile_blocked[s]
                   && !word_blocked[s] && !credit_blocked[s];
    end
  end

  assign grant = pick_first(eligible, grant_pointer);
  assign grant_any = |eligible;

  logic [1:0] grant_slice;
  logic [1:0] issue_slice;

  assign grant_slice = encode(grant);
  assign issue_slice = encode(issue);

  // grant and pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= '0;
      ready_previous <= '0;
      grant_pointer <= '0;
      issue_pointer <= '0;
    end else begin
      req_ready <= grant;
      ready_previous <= req_ready;
      if (grant_any)
        grant_pointer <= grant_slice + 2'd1;
      if (issue_any)
        issue_pointer <= issue_slice + 2'd1;
    end
  end

  // track reads and write bursts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++)
        read_state[s] <= READ_IDLE;
      burst <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (grant[s] && (head_op[s] == REQ_READ))
          read_state[s] <= READ_LOOKUP;
        else if (lookup_valid && (lookup_slice == 2'(s)) && lookup_code[3])
          read_state[s] <= READ_WAIT;
        else if (lookup_valid && (lookup_slice == 2'(s)))
          read_state[s] <= READ_CLEAR;
        else if (issue[s] || clear_sent[s])
          read_state[s] <= READ_IDLE;

        if (grant[s] && !burst[s] && (head_op[s] == REQ_WRITE))
          burst[s] <= 1'b1;
        else if (burst[s] && !(beat_taken[s] ? left_two[s] : left_one[s]))
          burst[s] <= 1'b0;
      end
    end
  end

  // count a burst's beats from its first grant, 2, 3 or 16 by its code
  logic [4:0] burst_length [4];
  logic [4:0] burst_remaining [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      case (head_meta[s])
        META_COMP2: burst_length[s] = 5'd2;
        META_COMP3: burst_length[s] = 5'd3;
        default: burst_length[s] = 5'd16;
      endcase
      burst_remaining[s] = burst_left[s] - {4'd0, beat_taken[s]};
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (grant[s] && !burst[s]) begin
        lock_tile[s] <= head_tile[s];
        read_tag[s] <= head_tag[s];
        burst_left[s] <= burst_length[s];
        left_one[s] <= 1'b1;
        left_two[s] <= 1'b1;
        left_three[s] <= (burst_length[s] > 5'd2);
      end else begin
        burst_left[s] <= burst_remaining[s];
        left_one[s] <= (burst_remaining[s] > 5'd0);
        left_two[s] <= (burst_remaining[s] > 5'd1);
        left_three[s] <= (burst_remaining[s] > 5'd2);
      end
      if (lookup_valid && (lookup_slice == 2'(s))) begin
        case (lookup_code)
          META_COMP2: begin
            read_raw[s] <= 1'b0;
            read_length[s] <= 4'd1;
          end
          META_COMP3: begin
            read_raw[s] <= 1'b0;
            read_length[s] <= 4'd2;
          end
          default: begin
            read_raw[s] <= 1'b1;
            read_length[s] <= 4'd15;
          end
        endcase
      end
    end
  end

  // Metadata request of the granted slice, selected by the one-hot grant.
  // A burst's later readies must stay out: the registered pins can still show
  // the first beat then, and its update would pass the word check.
  always_comb begin
    meta_valid = |(grant & needs_meta & ~burst);
    meta_slice = grant_slice;
    meta_op = '0;
    meta_tile = '0;
    meta_tag = '0;
    meta_code = '0;
    for (int s = 0; s < 4; s++) begin
      if (grant[s]) begin
        meta_op = meta_op | head_op[s];
        meta_tile = meta_tile | head_tile[s];
        meta_tag = meta_tag | head_tag[s];
        meta_code = meta_code | head_meta[s];
      end
    end
  end

  // L2 request slot: an issued read or a granted write beat, never both
  logic [3:0] grant_write;

  always_comb begin
    for (int s = 0; s < 4; s++)
      grant_write[s] = grant[s] && (burst[s] || (head_op[s] == REQ_WRITE));
  end

  always_comb begin
    slot_valid = issue_any || (|grant_write);
    slot_write = !issue_any;
    slot_slice = issue_any ? issue_slice : grant_slice;
    slot_tile = '0;
    slot_tag = '0;
    slot_length = '0;
    slot_raw = 1'b0;
    for (int s = 0; s < 4; s++) begin
      if (issue[s]) begin
        slot_tile = slot_tile | lock_tile[s];
        slot_tag = slot_tag | read_tag[s];
        slot_length = slot_length | read_length[s];
        slot_raw = slot_raw | read_raw[s];
      end
      if (grant_write[s] && burst[s])
        slot_tile = slot_tile | lock_tile[s];
      if (grant_write[s] && !burst[s])
        slot_tile = slot_tile | head_tile[s];
    end
  end

endmodule

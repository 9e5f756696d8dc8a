// Slice decoder

module dcc_decoder #(
  parameter int NUM_PLANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [3:0]   rsp_slot,
  input  logic [1:0]   rsp_kind,
  input  logic [3:0]   rsp_beat,
  input  logic         rsp_last,
  input  logic [511:0] rsp_data,
  output logic         rb_rdata_valid,
  input  logic         rb_rdata_ready,
  output logic [191:0] rb_rdata_data,
  output logic [1:0]   req_credit,
  output logic         read_slot_free,
  input  logic         read_issued,
  output logic         tile_read_done
);

  import dcc_pkg::*;

  typedef enum logic [1:0] {
    DECODE_IDLE,
    DECODE_LOAD,
    DECODE_RUN
  } decode_state_t;

  // intake register
  logic         in_valid;
  logic [3:0]   in_slot;
  logic [1:0]   in_kind;
  logic [3:0]   in_beat;
  logic         in_last;
  logic [511:0] in_data;
  logic         in_done;
  logic         capture_clk;

  // intake progress within a beat
  logic [2:0]   entries_written;
  logic         low_word_done;
  logic         high_word_done;
  logic [1:0]   words_staged;
  logic [3:0]   intake_count;
  logic         intake_bypassed;
  logic [31:0]  entry_seven_low;

  // slot table
  logic [15:0]  slot_arrived;
  logic         current_arrived;
  logic [1:0]   slot_mode [16];
  logic [3:0]   slot_count [16];
  logic [7:0]   slot_kinds [16];

  // decode state
  decode_state_t decode_state;
  logic [3:0]   decode_slot;
  logic [1:0]   decode_mode;
  logic [8*NUM_PLANES-1:0] decode_planes;
  logic [3:0]   decode_count;
  logic [4:0]   decode_beat;
  logic [4:0]   word_byte;
  logic [5:0]   words_taken;
  logic [2:0]   load_entry;
  logic         load_landing;
  logic [2:0]   landing_entry;

  // word window
  logic [255:0] window_low;
  logic [255:0] window_high;
  logic         window_low_valid;
  logic         window_high_valid;
  logic         staging_read_pending;

  // palette registers
  logic [191:0]            entry_values;
  logic [64*NUM_PLANES-1:0] planes;
  logic [35*NUM_PLANES-1:0] beat_bases;

  // staging FIFO
  logic [5:0]   staging_write_pointer;
  logic [5:0]   staging_read_pointer;
  logic [6:0]   staging_used;
  logic         staging_read;
  logic         read_request;
  logic         staging_write;
  logic [255:0] staging_write_data;
  logic [255:0] staging_read_data;

  // palette SRAM port
  logic         palette_read;
  logic         palette_write;
  logic [6:0]   palette_address;
  logic [63:0]  palette_write_data;
  logic [63:0]  palette_read_data;

  // expansion pipeline
  logic         advance;
  logic         stage0_valid;
  logic         stage0_last;
  logic [4:0]   stage0_beat;
  logic [63:0]  stage0_select;
  logic         stage1_valid;
  logic         stage1_last;
  logic [191:0] stage2_depth;
  logic         output_last;
  logic         skid_valid;
  logic         skid_last;
  logic [191:0] skid_data;

  // credits and slots
  logic [6:0]   credit_owed;
  logic [4:0]   reads_outstanding;
  logic         ready_sampled;
  logic         last_offered;

  // intake register

  // Capture the response pins whenever ready is up, which keeps logic off
  // the path from each pin to its flop.
  dcc_clock_gate u_capture_gate (
    .clk      (clk),
    .enable   (rsp_ready),
    .scan_en  (scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    in_slot <= rsp_slot;
    in_kind <= rsp_kind;
    in_beat <= rsp_beat;
    in_last <= rsp_last;
    in_data <= rsp_data;
  end

  // The valid pin is sampled plainly. Only the ready flop sees it through a
  // gate, because ready must fall after a transfer and rise again no sooner.
  logic valid_sampled;
  logic captured;
  logic in_held;

  always_ff @(posedge clk) begin
    valid_sampled <= rsp_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured <= 1'b0;
      in_held <= 1'b0;
      rsp_ready <= 1'b0;
    end else begin
      captured <= rsp_ready;
      in_held <= in_valid && !in_done;
      if (rsp_ready)
        rsp_ready <= !rsp_valid;
      else
        rsp_ready <= !(in_valid && !in_done);
    end
  end

  assign in_valid = (valid_sampled && captured) || in_held;

  // intake decisions

  logic       in_clear;
  logic       in_compressed;
  logic       in_raw;
  logic [3:0] tile_count;
  logic [2:0] first_word;
  logic [4:0] low_word;
  logic [4:0] high_word;
  logic       low_needed;
  logic       high_needed;
  logic       low_remaining;
  logic       high_remaining;
  logic       in_started;
  logic [2:0] entry_total;
  logic       entries_remaining;
  logic [2:0] entry_number;

  assign in_clear = in_kind == RSP_CLEAR;
  assign in_compressed = in_kind == RSP_COMPRESSED;
  assign in_raw = !in_clear && !in_compressed;
  assign tile_count = (in_beat == 4'd0) ? in_data[3:0] : intake_count;

  // first index-bearing 256-bit word of the string
  always_comb begin
    if (tile_count[3])
      first_word = 3'd2;
    else if (tile_count[2])
      first_word = 3'd1;
    else
      first_word = 3'd0;
  end

  assign low_word = {in_beat, 1'b0};
  assign high_word = {in_beat, 1'b1};
  assign low_needed = in_raw || (in_compressed && (low_word >= {2'b00, first_word}) && (low_word <= {2'b00, first_word} + 5'd3));
  assign high_needed = in_raw || (in_compressed && (high_word >= {2'b00, first_word}) && (high_word <= {2'b00, first_word} + 5'd3));
  assign low_remaining = low_needed && !low_word_done;
  assign high_remaining = high_needed && !high_word_done;
  assign in_started = (entries_written != 3'd0) || low_word_done || high_word_done;

  // palette entries this beat writes when its tile is queued
  always_comb begin
    entry_total = 3'd0;
    if (in_clear)
      entry_total = 3'd1;
    else if (in_compressed && (in_beat == 4'd0))
      entry_total = tile_count[3] ? 3'd7 : tile_count[2:0];
    else if (in_compressed && (in_beat == 4'd1) && tile_count[3] && !intake_bypassed)
      entry_total = 3'd1;
  end

  assign entries_remaining = entries_written < entry_total;
  assign entry_number = (in_beat == 4'd1) ? 3'd7 : entries_written;

  // An idle decoder takes a beat for its next slot straight from the
  // intake register, so the first expanded beat needs no SRAM cycle.
  logic decoder_waiting;
  logic bypass;
  logic bypass_clear;
  logic bypass_compressed;
  logic bypass_raw;

  assign decoder_waiting = (decode_state == DECODE_IDLE) && (!stage0_valid || advance) && !current_arrived;
  assign bypass = in_valid && (in_beat == 4'd0) && !in_started && decoder_waiting && (in_slot == decode_slot)
                  && (in_clear || (staging_used == 7'd0));
  assign bypass_clear = bypass && in_clear;
  assign bypass_compressed = bypass && in_compressed;
  assign bypass_raw = bypass && in_raw;

  // word window control

  logic       decode_run;
  logic       mode_clear;
  logic       mode_compressed;
  logic       mode_raw;
  logic       compressed_issue;
  logic       incoming_issue;
  logic       clear_issue;
  logic       raw_issue;
  logic       index_issue;
  logic       byte_carry;
  logic [4:0] byte_next;
  logic       window_shift;
  logic       low_after_valid;
  logic       high_after_valid;
  logic       window_empty_after;
  logic       on_tile;
  logic       direct_load;
  logic       direct_two;
  logic       direct_high_ready;
  logic       direct_high;
  logic [1:0] direct_words;
  logic       tile_end;
  logic [5:0] words_needed;
  logic       want_read;

  assign decode_run = decode_state == DECODE_RUN;
  assign mode_clear = decode_mode == RSP_CLEAR;
  assign mode_compressed = decode_mode == RSP_COMPRESSED;
  assign mode_raw = !mode_clear && !mode_compressed;

  // A compressed beat is issued only when the next beat's bits will be in
  // the window as well, so the RB stream has no gap while the L2 beats of a
  // tile arrive at the intake's pace. The first beat waits at most two
  // cycles for this, the spacing of response beats to one slice, because
  // the decode latency bound runs from the first L2 beat.
  logic start_waiting;
  logic start_waited;

  assign {byte_carry, byte_next} = {1'b0, word_byte} + 6'd3;
  assign compressed_issue = advance && decode_run && mode_compressed && window_low_valid
                            && ((word_byte <= 5'd26) || window_high_valid || direct_high_ready
                                || ((word_byte <= 5'd29) && start_waited && (decode_beat == 5'd0)));

  // count the start wait
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_waiting <= 1'b0;
      start_waited <= 1'b0;
    end else begin
      start_waiting <= decode_run && (decode_beat == 5'd0) && !tile_end;
      start_waited <= start_waiting && decode_run && (decode_beat == 5'd0) && !tile_end;
    end
  end

  assign clear_issue = advance && decode_run && mode_clear;
  assign raw_issue = advance && decode_run && mode_raw && window_low_valid && !stage0_valid;
  assign window_shift = (compressed_issue && byte_carry) || raw_issue;

  // window state once this cycle's beat has left it
  assign low_after_valid = window_shift ? window_high_valid : window_low_valid;
  assign high_after_valid = window_shift ? 1'b0 : window_high_valid;
  assign window_empty_after = !low_after_valid && !high_after_valid;

  // Words go straight into the window only when nothing older waits in
  // staging, so the window always holds the oldest words in order.
  assign on_tile = (decode_run && (in_slot == decode_slot) && !in_clear) || bypass_compressed || bypass_raw;
  assign direct_load = in_valid && on_tile && (low_remaining || high_remaining) && window_empty_after
                       && (staging_used == 7'd0) && !staging_read_pending;
  assign direct_two = direct_load && low_remaining && high_remaining;

  // One word can also go straight into the high half behind a valid low
  // half. The check uses the window as it stands, which is its state after
  // this cycle whenever no word leaves it.
  assign direct_high_ready = in_valid && on_tile && mode_compressed && (low_remaining || high_remaining)
                             && window_low_valid && !window_high_valid
                             && (staging_used == 7'd0) && !staging_read_pending;
  assign direct_high = direct_high_ready && !window_shift;
  assign direct_words = {1'b0, direct_load} + {1'b0, direct_two} + {1'b0, direct_high};

  // The first index of a tile that arrives with its words is taken from
  // the intake register, which saves a cycle when the palette fills beat 0.
  assign incoming_issue = advance && decode_run && mode_compressed && (decode_beat == 5'd0) && !window_low_valid
                          && direct_two;
  assign index_issue = compressed_issue || incoming_issue || clear_issue;
  assign tile_end = (compressed_issue || clear_issue || raw_issue) && (decode_beat == 5'd31);

  // The staging read is requested a cycle ahead, which keeps the port
  // arbitration off the window logic. A request is made only when the
  // window has room for the word even if nothing is consumed meanwhile.
  logic [2:0] window_words;

  assign words_needed = mode_raw ? 6'd32 : 6'd4;
  assign window_words = {2'd0, low_after_valid} + {2'd0, high_after_valid} + {2'd0, staging_read_pending}
                        + {1'd0, direct_words} + {2'd0, read_request};
  assign want_read = decode_run && !mode_clear && ((words_taken + {5'd0, read_request}) < words_needed)
                     && (staging_used > {6'd0, read_request}) && (window_words <= 3'd1) && !tile_end;
  assign staging_read = read_request;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_request <= 1'b0;
    else
      read_request <= want_read;
  end

  // intake actions

  logic stage_low;
  logic stage_high;
  logic entry_write;
  logic entries_done;
  logic words_done;
  logic [1:0] beat_staged;

  assign stage_low = in_valid && !direct_load && !direct_high && !bypass_clear && low_remaining && !staging_read;
  assign stage_high = in_valid && !direct_load && !direct_high && !bypass_clear && !low_remaining && high_remaining
                      && !staging_read;
  assign staging_write = stage_low || stage_high;
  assign staging_write_data = low_remaining ? in_data[255:0] : in_data[511:256];

  assign entry_write = in_valid && !bypass && entries_remaining && !palette_read;
  assign entries_done = bypass || !entries_remaining || (entry_write && (entries_written + 3'd1 == entry_total));
  assign words_done = direct_load
                      || (direct_high && !(low_remaining && high_remaining))
                      || (!low_remaining && !high_remaining)
                      || (stage_low && !high_remaining)
                      || stage_high;
  assign in_done = in_valid && (bypass || (entries_done && words_done));
  assign beat_staged = words_staged + {1'b0, staging_write};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries_written <= '0;
      low_word_done <= 1'b0;
      high_word_done <= 1'b0;
      words_staged <= '0;
      intake_count <= '0;
      intake_bypassed <= 1'b0;
    end else if (in_done) begin
      entries_written <= '0;
      low_word_done <= 1'b0;
      high_word_done <= 1'b0;
      words_staged <= '0;
      if (in_compressed && (in_beat == 4'd0))
        intake_count <= in_data[3:0];
      if (in_last && !in_clear)
        intake_bypassed <= 1'b0;
      else if (bypass_compressed)
        intake_bypassed <= 1'b1;
    end else if (in_valid) begin
      if (entry_write)
        entries_written <= entries_written + 3'd1;
      if (stage_low || ((direct_load || direct_high) && low_remaining))
        low_word_done <= 1'b1;
      if (stage_high || direct_two || ((direct_load || direct_high) && !low_remaining))
        high_word_done <= 1'b1;
      words_staged <= beat_staged;
    end
  end

  // keep the low half of entry 7, which straddles beats 0 and 1
  always_ff @(posedge clk) begin
    if (in_valid && in_compressed && (in_beat == 4'd0))
      entry_seven_low <= in_data[511:480];
  end

  // slot table

  logic slot_record;
  logic slot_complete;
  logic decode_start;

  assign slot_record = in_done && !bypass && (in_beat == 4'd0);
  assign slot_complete = in_done && !bypass
                         && (in_clear || (in_raw && (in_beat == 4'd0)) || (in_compressed && (in_beat == 4'd0) && !tile_count[3])
                             || (in_compressed && (in_beat == 4'd1) && tile_count[3] && !intake_bypassed));

  // register the table update
  logic       slot_write;
  logic       slot_write_complete;
  logic [3:0] slot_write_index;
  logic [1:0] slot_write_mode;
  logic [3:0] slot_write_count;
  logic [7:0] slot_write_kinds;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_write <= 1'b0;
      slot_write_complete <= 1'b0;
    end else begin
      slot_write <= slot_record;
      slot_write_complete <= slot_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (in_done) begin
      slot_write_index <= in_slot;
      slot_write_mode <= in_kind;
      slot_write_count <= in_clear ? 4'd1 : in_data[3:0];
      slot_write_kinds <= in_clear ? 8'd0 : in_data[11:4];
    end
  end

  always_ff @(posedge clk) begin
    if (slot_write) begin
      slot_mode[slot_write_index] <= slot_write_mode;
      slot_count[slot_write_index] <= slot_write_count;
      slot_kinds[slot_write_index] <= slot_write_kinds;
    end
  end

  // keep the current slot's flag in its own register
  logic [15:0] arrived_next;
  logic [3:0]  next_slot;

  always_comb begin
    arrived_next = slot_arrived;
    if (slot_write_complete)
      arrived_next[slot_write_index] = 1'b1;
    if (decode_start)
      arrived_next[decode_slot] = 1'b0;
  end

  assign next_slot = decode_slot + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_arrived <= '0;
      current_arrived <= 1'b0;
    end else begin
      slot_arrived <= arrived_next;
      current_arrived <= tile_end ? arrived_next[next_slot] : arrived_next[decode_slot];
    end
  end

  // palette sram

  logic [3:0] load_total;
  logic       load_last;

  assign load_total = ((decode_count > 4'd8) || (decode_count == 4'd0)) ? 4'd8 : decode_count;
  assign palette_read = (decode_state == DECODE_LOAD) && ({1'b0, load_entry} < load_total) && !load_last;
  assign palette_write = entry_write;
  assign palette_address = palette_read ? {decode_slot, load_entry} : {in_slot, entry_number};

  logic [63:0] beat_entry;

  always_comb begin
    beat_entry = '0;
    for (int e = 0; e < 7; e++)
      beat_entry = beat_entry | (in_data[32 + 64 * e +: 64] & {64{entries_written == 3'(e)}});
  end

  always_comb begin
    if (in_clear)
      palette_write_data = {40'd0, in_data[23:0]};
    else if (in_beat == 4'd1)
      palette_write_data = {in_data[31:0], entry_seven_low};
    else
      palette_write_data = beat_entry;
  end

  dcc_sram_128x64 u_palette (
    .clk  (clk),
    .ce   (palette_read || palette_write),
    .we   (palette_write),
    .addr (palette_address),
    .wdata(palette_write_data),
    .rdata(palette_read_data)
  );

  // decode staging

  dcc_sram_64x256 u_decode_staging (
    .clk  (clk),
    .ce   (staging_read || staging_write),
    .we   (staging_write),
    .addr (staging_write ? staging_write_pointer : staging_read_pointer),
    .wdata(staging_write_data),
    .rdata(staging_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_write_pointer <= '0;
      staging_read_pointer <= '0;
      staging_used <= '0;
      staging_read_pending <= 1'b0;
    end else begin
      if (staging_write)
        staging_write_pointer <= staging_write_pointer + 6'd1;
      if (staging_read)
        staging_read_pointer <= staging_read_pointer + 6'd1;
      staging_used <= staging_used + {6'd0, staging_write} - {6'd0, staging_read};
      staging_read_pending <= staging_read;
    end
  end

  // decode control

  // Pick the first NUM_PLANES plane entries of a tile, each as a one-hot
  // entry mask. Further plane entries are not evaluated, because the
  // encoder only keys samples to planes below NUM_PLANES, so a tile holds
  // no more plane entries than that.
  function automatic logic [8*NUM_PLANES-1:0] pick_planes(input logic [7:0] kinds);
    logic [8*NUM_PLANES-1:0] picked;
    logic [7:0]              left;
    picked = '0;
    left = kinds;
    for (int k = 0; k < NUM_PLANES; k++) begin
      picked[8 * k +: 8] = left & (~left + 8'd1);
      left = left & ~picked[8 * k +: 8];
    end
    return picked;
  endfunction

  logic [1:0] start_mode;
  logic [4:0] start_byte;

  assign decode_start = (decode_state == DECODE_IDLE) && current_arrived && !stage0_valid;
  assign start_mode = slot_mode[decode_slot];
  assign start_byte = bypass ? {in_data[1:0], 3'd4} : {slot_count[decode_slot][1:0], 3'd4};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_state <= DECODE_IDLE;
      decode_slot <= '0;
      decode_mode <= RSP_CLEAR;
      decode_planes <= '0;
      decode_count <= '0;
      decode_beat <= '0;
      word_byte <= '0;
      words_taken <= '0;
      load_entry <= '0;
      load_landing <= 1'b0;
      landing_entry <= '0;
    end else begin
      load_landing <= palette_read;
      landing_entry <= load_entry;
      case (decode_state)
        DECODE_IDLE: begin
          decode_beat <= '0;
          load_entry <= '0;
          if (bypass) begin
            decode_state <= DECODE_RUN;
            decode_mode <= in_kind;
            decode_planes <= pick_planes(in_clear ? 8'd0 : in_data[11:4]);
            word_byte <= start_byte;
            words_taken <= {4'd0, direct_words};
          end else if (decode_start) begin
            if (start_mode == RSP_RAW)
              decode_state <= DECODE_RUN;
            else
              decode_state <= DECODE_LOAD;
            decode_mode <= start_mode;
            decode_planes <= pick_planes(slot_kinds[decode_slot]);
            decode_count <= slot_count[decode_slot];
            word_byte <= start_byte;
            words_taken <= '0;
          end
        end
        DECODE_LOAD: begin
          if (palette_read)
            load_entry <= load_entry + 3'd1;
          if (load_landing && ({1'b0, landing_entry} + 4'd1 == load_total))
            decode_state <= DECODE_RUN;
        end
        default: begin
          if (index_issue || raw_issue)
            decode_beat <= decode_beat + 5'd1;
          if (compressed_issue || incoming_issue)
            word_byte <= byte_next;
          words_taken <= words_taken + {5'd0, staging_read} + {4'd0, direct_words};
          if (tile_end) begin
            decode_state <= DECODE_IDLE;
            decode_slot <= decode_slot + 4'd1;
          end
        end
      endcase
    end
  end

  // Stop issuing palette reads once the last one is out.
  assign load_last = load_landing && ({1'b0, landing_entry} + 4'd1 == load_total);

  // word window

  logic         low_load;
  logic         high_load;
  logic [255:0] low_next;
  logic [255:0] high_next;
  logic         low_from_read;
  logic         low_clk;
  logic         high_clk;

  assign low_from_read = staging_read_pending && !low_after_valid;
  assign low_load = window_shift || low_from_read || direct_load;
  assign high_load = (staging_read_pending && low_after_valid) || direct_two || direct_high;

  // Data selects use shallow terms and the deep decisions only reach the
  // clock-gate enables, which keeps the wide muxes off the intake path.
  always_comb begin
    if (window_shift && window_high_valid)
      low_next = window_high;
    else if (staging_read_pending)
      low_next = staging_read_data;
    else if (low_remaining)
      low_next = in_data[255:0];
    else
      low_next = in_data[511:256];
  end

  always_comb begin
    if (staging_read_pending)
      high_next = staging_read_data;
    else if (low_after_valid && low_remaining)
      high_next = in_data[255:0];
    else
      high_next = in_data[511:256];
  end

  dcc_clock_gate u_low_gate (
    .clk      (clk),
    .enable   (low_load),
    .scan_en  (scan_en),
    .gated_clk(low_clk)
  );

  dcc_clock_gate u_high_gate (
    .clk      (clk),
    .enable   (high_load),
    .scan_en  (scan_en),
    .gated_clk(high_clk)
  );

  always_ff @(posedge low_clk) begin
    window_low <= low_next;
  end

  always_ff @(posedge high_clk) begin
    window_high <= high_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || tile_end) begin
      window_low_valid <= 1'b0;
      window_high_valid <= 1'b0;
    end else begin
      window_low_valid <= low_after_valid || low_from_read || direct_load;
      window_high_valid <= (high_after_valid && !low_from_read) || high_load;
    end
  end

  // palette registers

  logic [7:0] entry_load;

  genvar e;
  generate
    for (e = 0; e < 8; e++) begin : g_entry
      logic        value_clk;
      logic [23:0] value_next;
      logic [23:0] value;

      assign entry_load[e] = bypass_compressed || (bypass_clear && (e == 0)) || (load_landing && (landing_entry == e));

      if (e == 0) begin : g_first
        assign value_next = load_landing ? palette_read_data[23:0] : in_clear ? in_data[23:0] : in_data[55:32];
      end else begin : g_other
        assign value_next = load_landing ? palette_read_data[23:0] : in_data[32 + 64 * e +: 24];
      end

      dcc_clock_gate u_value_gate (
        .clk      (clk),
        .enable   (entry_load[e]),
        .scan_en  (scan_en),
        .gated_clk(value_clk)
      );

      always_ff @(posedge value_clk) begin
        value <= value_next;
      end

      assign entry_values[24 * e +: 24] = value;
    end
  endgenerate

  // plane registers

  // A bypassed tile picks its planes from the header in the intake register.
  logic [8*NUM_PLANES-1:0] bypass_planes;
  logic                    seven_high_bypass;

  assign bypass_planes = pick_planes(in_data[11:4]);

  // The high half of entry 7 comes with beat 1 when the tile was bypassed.
  assign seven_high_bypass = in_valid && in_compressed && intake_bypassed && (in_beat == 4'd1);

  genvar k;
  generate
    for (k = 0; k < NUM_PLANES; k++) begin : g_plane
      logic        low_load_plane;
      logic        high_load_plane;
      logic        low_clk_plane;
      logic        high_clk_plane;
      logic [63:0] bypass_entry;
      logic [31:0] low_next_plane;
      logic [31:0] high_next_plane;
      logic [31:0] plane_low;
      logic [31:0] plane_high;
      logic [7:0]  landing_mask;

      // select the picked entry of beat 0
      always_comb begin
        bypass_entry = '0;
        for (int number = 0; number < 7; number++)
          bypass_entry = bypass_entry | (in_data[32 + 64 * number +: 64] & {64{bypass_planes[8 * k + number]}});
        bypass_entry[31:0] = bypass_entry[31:0] | (in_data[511:480] & {32{bypass_planes[8 * k + 7]}});
      end

      assign landing_mask = 8'd1 << landing_entry;
      assign low_load_plane = bypass_compressed || (load_landing && |(landing_mask & decode_planes[8 * k +: 8]));
      assign high_load_plane = low_load_plane || (seven_high_bypass && decode_planes[8 * k + 7]);
      assign low_next_plane = load_landing ? palette_read_data[31:0] : bypass_entry[31:0];
      assign high_next_plane = load_landing ? palette_read_data[63:32] : in_beat[0] ? in_data[31:0] : bypass_entry[63:32];

      dcc_clock_gate u_low_gate (
        .clk      (clk),
        .enable   (low_load_plane),
        .scan_en  (scan_en),
        .gated_clk(low_clk_plane)
      );

      dcc_clock_gate u_high_gate (
        .clk      (clk),
        .enable   (high_load_plane),
        .scan_en  (scan_en),
        .gated_clk(high_clk_plane)
      );

      always_ff @(posedge low_clk_plane) begin
        plane_low <= low_next_plane;
      end

      always_ff @(posedge high_clk_plane) begin
        plane_high <= high_next_plane;
      end

      assign planes[64 * k +: 64] = {plane_high, plane_low};
    end
  endgenerate

  // stage 0: index extraction and decode

  logic [279:0] window_bytes;
  logic [23:0]  window_index;
  logic [23:0]  incoming_index;

  // An index that runs past the low half can take its last bytes from the
  // word waiting in the intake register.
  logic [23:0] next_word_bytes;

  assign next_word_bytes = low_remaining ? in_data[23:0] : in_data[279:256];
  assign window_bytes = {window_high_valid ? window_high[23:0] : next_word_bytes, window_low};
  always_comb begin
    window_index = '0;
    for (int b = 0; b < 32; b++)
      window_index = window_index | (window_bytes[8 * b +: 24] & {24{word_byte == 5'(b)}});
  end
  assign incoming_index = in_data[64 * word_byte[4:3] + 32 +: 24];

  // decode each lane's index to a one-hot entry select
  logic [23:0] issue_index;
  logic [63:0] issue_select;

  always_comb begin
    if (mode_clear)
      issue_index = '0;
    else if (window_low_valid)
      issue_index = window_index;
    else
      issue_index = incoming_index;
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++)
      for (int number = 0; number < 8; number++)
        issue_select[8 * lane + number] = issue_index[3 * lane +: 3] == 3'(number);
  end

  logic stage0_clk;

  dcc_clock_gate u_stage0_gate (
    .clk      (clk),
    .enable   (advance),
    .scan_en  (scan_en),
    .gated_clk(stage0_clk)
  );

  always_ff @(posedge stage0_clk) begin
    stage0_last <= decode_beat == 5'd31;
    stage0_beat <= decode_beat;
    stage0_select <= issue_select;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage0_valid <= 1'b0;
    else if (advance)
      stage0_valid <= index_issue;
  end

  // stages 1 and 2: lanes

  logic stage_clk;

  dcc_clock_gate u_stage_gate (
    .clk      (clk),
    .enable   (advance),
    .scan_en  (scan_en),
    .gated_clk(stage_clk)
  );

  // Sample X and Y of lane 0 step by 16 and 8 with the beat, so every lane
  // of a beat shares z0 plus the beat's slope terms, computed once here.
  logic [32*NUM_PLANES-1:0] plane_slopes;
  logic [5:0]               beat_x;
  logic [5:0]               beat_y;

  assign beat_x = {stage0_beat[1:0], 4'd0};
  assign beat_y = {stage0_beat[4:2], 3'd0};

  always_ff @(posedge stage_clk) begin
    for (int p = 0; p < NUM_PLANES; p++)
      beat_bases[35 * p +: 35] <= $signed({3'b000, planes[64 * p + 32 +: 32]})
                                  + 35'($signed(planes[64 * p + 16 +: 16]) * $signed({1'b0, beat_x}))
                                  + 35'($signed(planes[64 * p +: 16]) * $signed({1'b0, beat_y}));
  end

  always_comb begin
    for (int p = 0; p < NUM_PLANES; p++)
      plane_slopes[32 * p +: 32] = planes[64 * p +: 32];
  end

  genvar l;
  generate
    for (l = 0; l < 8; l++) begin : g_lane
      dcc_decoder_lane #(
        .LANE      (l),
        .NUM_PLANES(NUM_PLANES)
      ) u_lane (
        .stage_clk    (stage_clk),
        .select       (stage0_select[8 * l +: 8]),
        .values       (entry_values),
        .plane_slopes (plane_slopes),
        .plane_entries(decode_planes),
        .beat_bases   (beat_bases),
        .raw          (raw_issue),
        .raw_depth    (window_low[32 * l +: 24]),
        .depth        (stage2_depth[24 * l +: 24])
      );
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_last <= 1'b0;
    end else if (advance) begin
      stage1_valid <= stage0_valid || raw_issue;
      stage1_last <= raw_issue ? (decode_beat == 5'd31) : stage0_last;
    end
  end

  // output and skid registers

  logic output_clk;
  logic skid_clk;

  assign advance = !skid_valid;

  dcc_clock_gate u_output_gate (
    .clk      (clk),
    .enable   (rb_rdata_ready || !rb_rdata_valid),
    .scan_en  (scan_en),
    .gated_clk(output_clk)
  );

  dcc_clock_gate u_skid_gate (
    .clk      (clk),
    .enable   (!skid_valid),
    .scan_en  (scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge output_clk) begin
    rb_rdata_data <= skid_valid ? skid_data : stage2_depth;
    output_last <= skid_valid ? skid_last : stage1_last;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= stage2_depth;
    skid_last <= stage1_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_rdata_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (rb_rdata_ready || !rb_rdata_valid)
        rb_rdata_valid <= skid_valid || stage1_valid;
      if (skid_valid)
        skid_valid <= !rb_rdata_ready;
      else
        skid_valid <= stage1_valid && rb_rdata_valid && !rb_rdata_ready;
    end
  end

  // tile completion, slots and credits

  // Detect the last beat's transfer from registered copies, which keeps the
  // ready pin on the register enables alone.
  always_ff @(posedge clk) begin
    ready_sampled <= rb_rdata_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_offered <= 1'b0;
    else
      last_offered <= rb_rdata_valid && output_last;
  end

  assign tile_read_done = ready_sampled && last_offered;

  logic [4:0] outstanding_next;

  assign outstanding_next = reads_outstanding + {4'd0, read_issued} - {4'd0, tile_read_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_outstanding <= '0;
      read_slot_free <= 1'b0;
    end else begin
      reads_outstanding <= outstanding_next;
      read_slot_free <= outstanding_next < 5'd16;
    end
  end

  // Return every reserved word that never reached staging when its beat is
  // done, and every staged word when it is read. The events are registered
  // first to keep the intake decision off the counter path.
  logic [1:0] beat_credit;
  logic       read_credit;
  logic [7:0] credit_total;
  logic [1:0] credit_give;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_credit <= '0;
      read_credit <= 1'b0;
    end else begin
      beat_credit <= (in_done && !in_clear) ? (2'd2 - beat_staged) : 2'd0;
      read_credit <= staging_read;
    end
  end

  assign credit_total = {1'b0, credit_owed} + {6'd0, beat_credit} + {7'd0, read_credit};
  assign credit_give = (credit_total >= 8'd2) ? 2'd2 : credit_total[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_owed <= '0;
      req_credit <= '0;
    end else begin
      credit_owed <= credit_total[6:0] - {5'd0, credit_give};
      req_credit <= credit_give;
    end
  end

endmodule

// Index packer

module dcc_packer #(
  parameter int NUM_PLANES = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        fin_valid,
  input  logic                        fin_raw,
  input  logic [3:0]                  fin_count,
  input  logic [7:0]                  fin_kind,
  input  logic [15:0]                 fin_plane,
  input  logic [191:0]                fin_value,
  input  logic [64*NUM_PLANES-1:0]    fin_planes,
  input  logic [1:0]                  fin_slot,
  output logic                        fin_release,
  output logic                        slot_release,

  output logic                        read_request,
  output logic                        read_buffer,
  output logic [5:0]                  read_address,
  input  logic [255:0]                read_data_a,
  input  logic [255:0]                read_data_b,

  output logic                        pack_valid,
  input  logic                        pack_ready,
  output logic [511:0]                pack_data,
  output logic [3:0]                  pack_beat,
  output logic                        pack_last,
  output logic [3:0]                  pack_meta,
  output logic                        tile_compressed,
  output logic                        tile_raw
);

  import dcc_pkg::*;

  // read the finished tile's 32 words in order
  logic       read_busy;
  logic       read_started;
  logic [1:0] read_slot;
  logic [4:0] read_word;
  logic       read_pending;
  logic       read_pending_buffer;
  logic [1:0] slot_now;
  logic [4:0] word_now;
  logic       read_want;
  logic       read_room;
  logic [1:0] data_count;
  logic       step;

  assign read_want = read_busy || (fin_valid && !read_started);
  assign slot_now = read_busy ? read_slot : fin_slot;
  assign word_now = read_busy ? read_word : 5'd0;
  assign read_room = (3'(data_count) + 3'(read_pending) - 3'(step)) <= 3'd1;
  assign read_request = read_want && read_room;
  assign read_buffer = slot_now[0];
  assign read_address = {slot_now[1], word_now};
  assign slot_release = read_request && (word_now == 5'd31);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      read_started <= 1'b0;
      read_slot <= 2'd0;
      read_word <= 5'd0;
      read_pending <= 1'b0;
      read_pending_buffer <= 1'b0;
    end else begin
      read_pending <= read_request;
      if (read_request) begin
        read_pending_buffer <= slot_now[0];
        read_slot <= slot_now;
        read_word <= word_now + 5'd1;
        read_busy <= (word_now != 5'd31);
      end
      if (fin_release)
        read_started <= 1'b0;
      else if (read_request && !read_busy)
        read_started <= 1'b1;
    end
  end

  // register staging words next to the SRAMs, two deep
  logic [215:0] data_entry [2];
  logic         data_read;
  logic         data_write;
  logic [215:0] word_in;
  logic [255:0] word_raw;

  assign word_raw = read_pending_buffer ? read_data_b : read_data_a;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      word_in[24*l +: 24] = word_raw[32*l +: 24];
      word_in[192 + 3*l +: 3] = word_raw[32*l+24 +: 3];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_count <= 2'd0;
      data_read <= 1'b0;
      data_write <= 1'b0;
    end else begin
      data_count <= data_count + 2'(read_pending) - 2'(step);
      if (read_pending)
        data_write <= !data_write;
      if (step)
        data_read <= !data_read;
    end
  end

  for (genvar d = 0; d < 2; d++) begin : g_entry
    logic entry_clk;

    dcc_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (read_pending && (data_write == 1'(d))),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    logic [215:0] stored;

    always_ff @(posedge entry_clk)
      stored <= word_in;

    assign data_entry[d] = stored;
  end

  // step one word, an index chunk or a raw half beat
  logic [215:0] head;
  logic         head_valid;
  logic [4:0]   step_word;
  logic [5:0]   step_pointer;
  logic         step_raw;
  logic [3:0]   step_beat;
  logic [3:0]   step_meta;
  logic [511:0] assembly;
  logic         first;
  logic         last_word;
  logic         raw_now;
  logic         full_palette;
  logic [5:0]   pointer_now;
  logic         emit;
  logic [3:0]   meta_first;
  logic         beat_room;
  logic [3:0]   emit_beat;
  logic         emit_last;
  logic [3:0]   emit_meta;
  logic [511:0] emit_data;

  assign head = data_entry[data_read];
  assign head_valid = data_count != 2'd0;
  assign first = (step_word == 5'd0);
  assign last_word = (step_word == 5'd31);
  assign raw_now = first ? fin_raw : step_raw;
  assign full_palette = fin_count[3];
  assign pointer_now = first ? {fin_count[2:0], 3'b100} : step_pointer;
  assign meta_first = fin_raw ? META_RAW : ((fin_count <= 4'd3) ? META_COMP2 : META_COMP3);

  always_comb begin
    if (raw_now)
      emit = step_word[0];
    else
      emit = (first && full_palette) || (pointer_now >= 6'd61) || last_word;
  end

  assign step = head_valid && (!emit || beat_room);
  assign fin_release = step && first;

  assign emit_last = last_word;
  assign emit_beat = first ? 4'd0 : step_beat;
  assign emit_meta = first ? meta_first : step_meta;
  assign tile_compressed = step && emit && last_word && !raw_now;
  assign tile_raw = step && emit && last_word && raw_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_word <= 5'd0;
    end else if (step) begin
      step_word <= step_word + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      step_pointer <= pointer_now + 6'd3;
      step_beat <= emit_beat + 4'(emit);
      if (first) begin
        step_raw <= fin_raw;
        step_meta <= meta_first;
      end
    end
  end

  // build the header and palette image
  logic [63:0]  entry_image [8];
  logic [511:0] palette_image;
  logic [511:0] spill_image;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      entry_image[e] = {40'd0, fin_value[24*e +: 24]};
      for (int k = 0; k < NUM_PLANES; k++) begin
        if (fin_kind[e] && fin_plane[2*e +: 2] == 2'(k))
          entry_image[e] = fin_planes[64*k +: 64];
      end
    end
    palette_image[31:0] = {16'd0, HEADER_FORMAT, fin_kind, fin_count};
    for (int e = 0; e < 7; e++)
      palette_image[32 + 64*e +: 64] = entry_image[e];
    palette_image[480 +: 32] = entry_image[7][31:0];
    spill_image = {480'd0, entry_image[7][63:32]};
  end

  // place the three index bytes at the byte pointer
  logic [23:0]  chunk;
  logic [511:0] base;
  logic [511:0] merged;
  logic [511:0] compressed_out;
  logic [511:0] compressed_next;
  logic [255:0] raw_words;
  logic [63:0]  at_pointer;
  logic         wrap_0;
  logic         wrap_1;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      chunk[3*l +: 3] = head[192 + 3*l +: 3];
      raw_words[32*l +: 32] = {8'd0, head[24*l +: 24]};
    end
  end

  always_comb begin
    if (!first)
      base = assembly;
    else if (full_palette)
      base = spill_image;
    else
      base = palette_image;
  end

  always_comb begin
    for (int a = 0; a < 64; a++)
      at_pointer[a] = (pointer_now == 6'(a));
  end

  assign wrap_0 = pointer_now >= 6'd62;
  assign wrap_1 = pointer_now == 6'd63;

  always_comb begin
    for (int a = 0; a < 64; a++) begin
      if (at_pointer[a])
        merged[8*a +: 8] = chunk[7:0];
      else if (at_pointer[(a + 63) % 64])
        merged[8*a +: 8] = chunk[15:8];
      else if (at_pointer[(a + 62) % 64])
        merged[8*a +: 8] = chunk[23:16];
      else
        merged[8*a +: 8] = base[8*a +: 8];
    end
  end

  // move wrapped bytes to the next beat
  always_comb begin
    compressed_out = merged;
    if (wrap_0)
      compressed_out[7:0] = base[7:0];
    if (wrap_1)
      compressed_out[15:8] = base[15:8];
    if (first && full_palette)
      compressed_out = palette_image;

    compressed_next = merged;
    if (emit && !(first && full_palette)) begin
      compressed_next = '0;
      if (wrap_0)
        compressed_next[7:0] = merged[7:0];
      if (wrap_1)
        compressed_next[15:8] = merged[15:8];
    end
  end

  assign emit_data = raw_now ? {raw_words, assembly[255:0]} : compressed_out;

  logic assembly_clk;

  dcc_clock_gate u_assembly_gate (
    .clk      (clk),
    .enable   (step),
    .scan_en  (scan_en),
    .gated_clk(assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    if (raw_now)
      assembly[255:0] <= raw_words;
    else
      assembly <= compressed_next;
  end

  // hold each finished beat for the request port
  // Park the beat here so that the staging reads go on while earlier commands
  // or the arbiter hold the request port. The merge loop's staging hold has no
  // spare cycle, so every packer cycle lost would reach the RB as a held cycle.
  logic         beat_valid;
  logic         beat_push;
  logic         beat_clk;
  logic [520:0] beat_stored;

  assign beat_push = step && emit;
  assign beat_room = !beat_valid || pack_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else if (beat_push)
      beat_valid <= 1'b1;
    else if (pack_ready)
      beat_valid <= 1'b0;
  end

  dcc_clock_gate u_beat_gate (
    .clk      (clk),
    .enable   (beat_push),
    .scan_en  (scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk)
    beat_stored <= {emit_last, emit_beat, emit_meta, emit_data};

  assign pack_valid = beat_valid;
  assign {pack_last, pack_beat, pack_meta, pack_data} = beat_stored;

endmodule

// Phobos-DCC subsystem top

module phobos_dcc (
  // clocks, resets and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // render backend 0
  input  logic         rb0_cmd_valid,
  output logic         rb0_cmd_ready,
  input  logic [31:0]  rb0_cmd_data,
  input  logic         rb0_wdata_valid,
  output logic         rb0_wdata_ready,
  input  logic [255:0] rb0_wdata_data,
  output logic         rb0_rdata_valid,
  input  logic         rb0_rdata_ready,
  output logic [255:0] rb0_rdata_data,

  // render backend 1
  input  logic         rb1_cmd_valid,
  output logic         rb1_cmd_ready,
  input  logic [31:0]  rb1_cmd_data,
  input  logic         rb1_wdata_valid,
  output logic         rb1_wdata_ready,
  input  logic [255:0] rb1_wdata_data,
  output logic         rb1_rdata_valid,
  input  logic         rb1_rdata_ready,
  output logic [255:0] rb1_rdata_data,

  // render backend 2
  input  logic         rb2_cmd_valid,
  output logic         rb2_cmd_ready,
  input  logic [31:0]  rb2_cmd_data,
  input  logic         rb2_wdata_valid,
  output logic         rb2_wdata_ready,
  input  logic [255:0] rb2_wdata_data,
  output logic         rb2_rdata_valid,
  input  logic         rb2_rdata_ready,
  output logic [255:0] rb2_rdata_data,

  // render backend 3
  input  logic         rb3_cmd_valid,
  output logic         rb3_cmd_ready,
  input  logic [31:0]  rb3_cmd_data,
  input  logic         rb3_wdata_valid,
  output logic         rb3_wdata_ready,
  input  logic [255:0] rb3_wdata_data,
  output logic         rb3_rdata_valid,
  input  logic         rb3_rdata_ready,
  output logic [255:0] rb3_rdata_data,

  // L2 link
  output logic         l2_req_valid,
  output logic         l2_req_write,
  output logic [39:0]  l2_req_addr,
  output logic [3:0]   l2_req_beats,
  output logic [511:0] l2_req_data,
  input  logic         l2_req_credit,
  output logic         l2_req_link_up,
  input  logic         l2_rsp_valid,
  input  logic [511:0] l2_rsp_data,
  output logic         l2_rsp_credit,

  // register ring
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data
);

  // synchronize the resets
  logic core_reset_n;
  logic ring_reset_n;
  logic top_rst_n;
  logic top_ring_rst_n;

  dcc_reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_in_n (rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_reset_n)
  );

  dcc_reset_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .rst_in_n (ring_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(ring_reset_n)
  );

  // Register the resets once for the top's own logic, as every slice does.
  always_ff @(posedge clk) begin
    top_rst_n <= core_reset_n;
  end

  always_ff @(posedge ring_clk) begin
    top_ring_rst_n <= ring_reset_n;
  end

  // slice signals, index 0 to 3 for RB 0 to 3
  logic [3:0]         rb_cmd_valid;
  logic [3:0]         rb_cmd_ready;
  logic [3:0][31:0]   rb_cmd_data;
  logic [3:0]         rb_wdata_valid;
  logic [3:0]         rb_wdata_ready;
  logic [3:0][191:0]  rb_wdata_data;
  logic [3:0]         rb_rdata_valid;
  logic [3:0]         rb_rdata_ready;
  logic [3:0][191:0]  rb_rdata_data;
  logic [3:0]         req_valid;
  logic [3:0]         req_ready;
  logic [3:0][1:0]    req_op;
  logic [3:0][11:0]   req_tile;
  logic [3:0][3:0]    req_tag;
  logic [3:0][3:0]    req_beat;
  // The burst length comes from req_meta, so req_last is not read.
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0]         req_last;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0][3:0]    req_meta;
  logic [3:0][511:0]  req_data;
  logic [3:0][1:0]    req_credit;
  logic [3:0]         rsp_valid;
  logic [3:0]         rsp_ready;
  logic [3:0]         rsp_slot;
  logic [1:0]         rsp_kind;
  logic [3:0]         rsp_beat;
  logic               rsp_last;
  logic [511:0]       rsp_data;

  // render backend pins
  assign rb_cmd_valid = {rb3_cmd_valid, rb2_cmd_valid, rb1_cmd_valid, rb0_cmd_valid};
  assign rb_cmd_data = {rb3_cmd_data, rb2_cmd_data, rb1_cmd_data, rb0_cmd_data};
  assign rb_wdata_valid = {rb3_wdata_valid, rb2_wdata_valid, rb1_wdata_valid, rb0_wdata_valid};
  assign rb_rdata_ready = {rb3_rdata_ready, rb2_rdata_ready, rb1_rdata_ready, rb0_rdata_ready};
  assign rb0_cmd_ready = rb_cmd_ready[0];
  assign rb0_wdata_ready = rb_wdata_ready[0];
  assign rb0_rdata_valid = rb_rdata_valid[0];
  assign rb1_cmd_ready = rb_cmd_ready[1];
  assign rb1_wdata_ready = rb_wdata_ready[1];
  assign rb1_rdata_valid = rb_rdata_valid[1];
  assign rb2_cmd_ready = rb_cmd_ready[2];
  assign rb2_wdata_ready = rb_wdata_ready[2];
  assign rb2_rdata_valid = rb_rdata_valid[2];
  assign rb3_cmd_ready = rb_cmd_ready[3];
  assign rb3_wdata_ready = rb_wdata_ready[3];
  assign rb3_rdata_valid = rb_rdata_valid[3];

  // Drop the X8 byte of every sample on the way in and return it as zero.
  logic [3:0][255:0] rb_wdata_wide;
  logic [3:0][255:0] rb_rdata_wide;

  assign rb_wdata_wide = {rb3_wdata_data, rb2_wdata_data, rb1_wdata_data, rb0_wdata_data};

  for (genvar n = 0; n < 4; n++) begin : g_rb
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      assign rb_wdata_data[n][24*lane +: 24] = rb_wdata_wide[n][32*lane +: 24];
      assign rb_rdata_wide[n][32*lane +: 32] = {8'd0, rb_rdata_data[n][24*lane +: 24]};
    end
  end

  assign rb0_rdata_data = rb_rdata_wide[0];
  assign rb1_rdata_data = rb_rdata_wide[1];
  assign rb2_rdata_data = rb_rdata_wide[2];
  assign rb3_rdata_data = rb_rdata_wide[3];

  // ring and scan links between the nodes
  logic        top_ring_valid;
  logic [47:0] top_ring_data;
  logic [3:0]        slice_ring_valid;
  logic [3:0][47:0]  slice_ring_data;
  logic [3:0][3:0]   slice_scan_out;

  // north-west slice, RB 0
  dcc_slice u_slice_nw (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_reset_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (slice_scan_out[0]),
    .rb_cmd_valid  (rb_cmd_valid[0]),
    .rb_cmd_ready  (rb_cmd_ready[0]),
    .rb_cmd_data   (rb_cmd_data[0]),
    .rb_wdata_valid(rb_wdata_valid[0]),
    .rb_wdata_ready(rb_wdata_ready[0]),
    .rb_wdata_data (rb_wdata_data[0]),
    .rb_rdata_valid(rb_rdata_valid[0]),
    .rb_rdata_ready(rb_rdata_ready[0]),
    .rb_rdata_data (rb_rdata_data[0]),
    .req_valid     (req_valid[0]),
    .req_ready     (req_ready[0]),
    .req_op        (req_op[0]),
    .req_tile      (req_tile[0]),
    .req_tag       (req_tag[0]),
    .req_beat      (req_beat[0]),
    .req_last      (req_last[0]),
    .req_meta      (req_meta[0]),
    .req_data      (req_data[0]),
    .req_credit    (req_credit[0]),
    .rsp_valid     (rsp_valid[0]),
    .rsp_ready     (rsp_ready[0]),
    .rsp_slot      (rsp_slot),
    .rsp_kind      (rsp_kind),
    .rsp_beat      (rsp_beat),
    .rsp_last      (rsp_last),
    .rsp_data      (rsp_data),
    .ring_in_valid (top_ring_valid),
    .ring_in_data  (top_ring_data),
    .ring_out_valid(slice_ring_valid[0]),
    .ring_out_data (slice_ring_data[0])
  );

  // south-west slice, RB 1
  dcc_slice u_slice_sw (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_reset_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (slice_scan_out[0]),
    .scan_out      (slice_scan_out[1]),
    .rb_cmd_valid  (rb_cmd_valid[1]),
    .rb_cmd_ready  (rb_cmd_ready[1]),
    .rb_cmd_data   (rb_cmd_data[1]),
    .rb_wdata_valid(rb_wdata_valid[1]),
    .rb_wdata_ready(rb_wdata_ready[1]),
    .rb_wdata_data (rb_wdata_data[1]),
    .rb_rdata_valid(rb_rdata_valid[1]),
    .rb_rdata_ready(rb_rdata_ready[1]),
    .rb_rdata_data (rb_rdata_data[1]),
    .req_valid     (req_valid[1]),
    .req_ready     (req_ready[1]),
    .req_op        (req_op[1]),
    .req_tile      (req_tile[1]),
    .req_tag       (req_tag[1]),
    .req_beat      (req_beat[1]),
    .req_last      (req_last[1]),
    .req_meta      (req_meta[1]),
    .req_data      (req_data[1]),
    .req_credit    (req_credit[1]),
    .rsp_valid     (rsp_valid[1]),
    .rsp_ready     (rsp_ready[1]),
    .rsp_slot      (rsp_slot),
    .rsp_kind      (rsp_kind),
    .rsp_beat      (rsp_beat),
    .rsp_last      (rsp_last),
    .rsp_data      (rsp_data),
    .ring_in_valid (slice_ring_valid[0]),
    .ring_in_data  (slice_ring_data[0]),
    .ring_out_valid(slice_ring_valid[1]),
    .ring_out_data (slice_ring_data[1])
  );

  // south-east slice, RB 3
  dcc_slice u_slice_se (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_reset_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (slice_scan_out[1]),
    .scan_out      (slice_scan_out[3]),
    .rb_cmd_valid  (rb_cmd_valid[3]),
    .rb_cmd_ready  (rb_cmd_ready[3]),
    .rb_cmd_data   (rb_cmd_data[3]),
    .rb_wdata_valid(rb_wdata_valid[3]),
    .rb_wdata_ready(rb_wdata_ready[3]),
    .rb_wdata_data (rb_wdata_data[3]),
    .rb_rdata_valid(rb_rdata_valid[3]),
    .rb_rdata_ready(rb_rdata_ready[3]),
    .rb_rdata_data (rb_rdata_data[3]),
    .req_valid     (req_valid[3]),
    .req_ready     (req_ready[3]),
    .req_op        (req_op[3]),
    .req_tile      (req_tile[3]),
    .req_tag       (req_tag[3]),
    .req_beat      (req_beat[3]),
    .req_last      (req_last[3]),
    .req_meta      (req_meta[3]),
    .req_data      (req_data[3]),
    .req_credit    (req_credit[3]),
    .rsp_valid     (rsp_valid[3]),
    .rsp_ready     (rsp_ready[3]),
    .rsp_slot      (rsp_slot),
    .rsp_kind      (rsp_kind),
    .rsp_beat      (rsp_beat),
    .rsp_last      (rsp_last),
    .rsp_data      (rsp_data),
    .ring_in_valid (slice_ring_valid[1]),
    .ring_in_data  (slice_ring_data[1]),
    .ring_out_valid(slice_ring_valid[3]),
    .ring_out_data (slice_ring_data[3])
  );

  // north-east slice, RB 2
  dcc_slice u_slice_ne (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_reset_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (slice_scan_out[3]),
    .scan_out      (slice_scan_out[2]),
    .rb_cmd_valid  (rb_cmd_valid[2]),
    .rb_cmd_ready  (rb_cmd_ready[2]),
    .rb_cmd_data   (rb_cmd_data[2]),
    .rb_wdata_valid(rb_wdata_valid[2]),
    .rb_wdata_ready(rb_wdata_ready[2]),
    .rb_wdata_data (rb_wdata_data[2]),
    .rb_rdata_valid(rb_rdata_valid[2]),
    .rb_rdata_ready(rb_rdata_ready[2]),
    .rb_rdata_data (rb_rdata_data[2]),
    .req_valid     (req_valid[2]),
    .req_ready     (req_ready[2]),
    .req_op        (req_op[2]),
    .req_tile      (req_tile[2]),
    .req_tag       (req_tag[2]),
    .req_beat      (req_beat[2]),
    .req_last      (req_last[2]),
    .req_meta      (req_meta[2]),
    .req_data      (req_data[2]),
    .req_credit    (req_credit[2]),
    .rsp_valid     (rsp_valid[2]),
    .rsp_ready     (rsp_ready[2]),
    .rsp_slot      (rsp_slot),
    .rsp_kind      (rsp_kind),
    .rsp_beat      (rsp_beat),
    .rsp_last      (rsp_last),
    .rsp_data      (rsp_data),
    .ring_in_valid (slice_ring_valid[3]),
    .ring_in_data  (slice_ring_data[3]),
    .ring_out_valid(slice_ring_valid[2]),
    .ring_out_data (slice_ring_data[2])
  );

  // ring leaves after the north-east slice, scan chains too
  assign ring_out_valid = slice_ring_valid[2];
  assign ring_out_data = slice_ring_data[2];
  assign scan_out = slice_scan_out[2];

  // top ring node and registers
  logic        init_done;
  logic        init_active;
  logic [5:0]  init_entry;
  logic        link_up;
  logic        core_ready;
  logic        reg_valid;
  logic        reg_write;
  logic [8:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic [29:0] l2_base;
  logic        clear_access_valid;
  logic        clear_access_write;
  logic [5:0]  clear_access_entry;
  logic [23:0] clear_access_wdata;
  logic        clear_access_done;
  logic [27:0] clear_access_rdata;

  // Registers open only once the metadata is initialized.
  assign core_ready = init_done;

  dcc_ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (top_ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(top_ring_valid),
    .ring_out_data (top_ring_data),
    .clk           (clk),
    .rst_n         (top_rst_n),
    .core_ready    (core_ready),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_done      (reg_done),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error)
  );

  dcc_top_regs u_regs (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .reg_valid         (reg_valid),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_done          (reg_done),
    .reg_rdata         (reg_rdata),
    .reg_error         (reg_error),
    .init_done         (init_done),
    .link_up           (link_up),
    .l2_base           (l2_base),
    .clear_access_valid(clear_access_valid),
    .clear_access_write(clear_access_write),
    .clear_access_entry(clear_access_entry),
    .clear_access_wdata(clear_access_wdata),
    .clear_access_done (clear_access_done),
    .clear_access_rdata(clear_access_rdata)
  );

  // request arbiter and metadata
  logic        meta_valid;
  logic [1:0]  meta_slice;
  logic [1:0]  meta_op;
  logic [11:0] meta_tile;
  logic [3:0]  meta_tag;
  logic [3:0]  meta_code;
  logic        stage1_update;
  logic [8:0]  stage1_word;
  logic        stage2_update;
  logic        stage2_bank;
  logic        lookup_valid;
  logic [1:0]  lookup_slice;
  logic [3:0]  lookup_code;
  logic        clear_valid;
  logic [1:0]  clear_slice;
  logic [3:0]  clear_slot;
  logic [5:0]  clear_entry;
  logic [3:0]  clear_sent;
  logic        request_credit;
  logic [3:0][6:0] decode_free;
  logic        slot_valid;
  logic        slot_write;
  logic [1:0]  slot_slice;
  logic [11:0] slot_tile;
  logic [3:0]  beat_taken;
  logic [3:0][3:0] beat_number_taken;
  logic [3:0]  slot_tag;
  logic [3:0]  slot_length;
  logic        slot_raw;

  dcc_arbiter u_arbiter (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .link_up       (link_up),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_op        (req_op),
    .req_tile      (req_tile),
    .req_tag       (req_tag),
    .req_beat      (req_beat),
    .req_meta      (req_meta),
    .meta_valid    (meta_valid),
    .meta_slice    (meta_slice),
    .meta_op       (meta_op),
    .meta_tile     (meta_tile),
    .meta_tag      (meta_tag),
    .meta_code     (meta_code),
    .stage1_update (stage1_update),
    .stage1_word   (stage1_word),
    .stage2_update (stage2_update),
    .stage2_bank   (stage2_bank),
    .lookup_valid  (lookup_valid),
    .lookup_slice  (lookup_slice),
    .lookup_code   (lookup_code),
    .clear_sent    (clear_sent),
    .request_credit(request_credit),
    .decode_free   (decode_free),
    .slot_valid    (slot_valid),
    .slot_write    (slot_write),
    .slot_slice    (slot_slice),
    .slot_tile     (slot_tile),
    .slot_tag      (slot_tag),
    .slot_length   (slot_length),
    .slot_raw      (slot_raw),
    .beat_taken    (beat_taken),
    .beat_number   (beat_number_taken)
  );

  dcc_meta_cache u_meta_cache (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .init_done    (init_done),
    .init_active  (init_active),
    .init_entry   (init_entry),
    .request_valid(meta_valid),
    .request_slice(meta_slice),
    .request_op   (meta_op),
    .request_tile (meta_tile),
    .request_tag  (meta_tag),
    .request_code (meta_code),
    .stage1_update(stage1_update),
    .stage1_word  (stage1_word),
    .stage2_update(stage2_update),
    .stage2_bank  (stage2_bank),
    .lookup_valid (lookup_valid),
    .lookup_slice (lookup_slice),
    .lookup_code  (lookup_code),
    .clear_valid  (clear_valid),
    .clear_slice  (clear_slice),
    .clear_slot   (clear_slot),
    .clear_entry  (clear_entry)
  );

  // clear values
  logic        answer_valid;
  logic [1:0]  answer_slice;
  logic [3:0]  answer_slot;
  logic [23:0] answer_depth;

  dcc_clear_table u_clear_table (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .init_active (init_active),
    .init_entry  (init_entry),
    .lookup_valid(clear_valid),
    .lookup_slice(clear_slice),
    .lookup_slot (clear_slot),
    .lookup_entry(clear_entry),
    .answer_valid(answer_valid),
    .answer_slice(answer_slice),
    .answer_slot (answer_slot),
    .answer_depth(answer_depth),
    .access_valid(clear_access_valid),
    .access_write(clear_access_write),
    .access_entry(clear_access_entry),
    .access_wdata(clear_access_wdata),
    .access_done (clear_access_done),
    .access_rdata(clear_access_rdata)
  );

  // write data, combined beside each pair of slices
  logic [511:0] west_data;
  logic [511:0] east_data;

  dcc_top_combine u_combine_west (
    .clk        (clk),
    .select     (req_ready[1:0]),
    .first_data (req_data[0]),
    .second_data(req_data[1]),
    .data       (west_data)
  );

  dcc_top_combine u_combine_east (
    .clk        (clk),
    .select     (req_ready[3:2]),
    .first_data (req_data[2]),
    .second_data(req_data[3]),
    .data       (east_data)
  );

  // L2 link and responses
  logic       beat_valid;
  logic [1:0] beat_slice;
  logic [3:0] beat_slot;
  logic [1:0] beat_kind;
  logic [3:0] beat_number;
  logic       beat_last;
  logic       entry_freed;
  logic       read_issued;
  logic [1:0] issued_slice;

  dcc_link u_link (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .init_done     (init_done),
    .link_up       (link_up),
    .l2_base       (l2_base),
    .slot_valid    (slot_valid),
    .slot_write    (slot_write),
    .slot_slice    (slot_slice),
    .slot_tile     (slot_tile),
    .slot_tag      (slot_tag),
    .slot_length   (slot_length),
    .slot_raw      (slot_raw),
    .request_credit(request_credit),
    .beat_taken    (beat_taken),
    .beat_number_taken(beat_number_taken),
    .slice_credit  (req_credit),
    .decode_free   (decode_free),
    .west_data     (west_data),
    .east_data     (east_data),
    .l2_req_valid  (l2_req_valid),
    .l2_req_write  (l2_req_write),
    .l2_req_addr   (l2_req_addr),
    .l2_req_beats  (l2_req_beats),
    .l2_req_data   (l2_req_data),
    .l2_req_credit (l2_req_credit),
    .l2_req_link_up(l2_req_link_up),
    .l2_rsp_valid  (l2_rsp_valid),
    .l2_rsp_credit (l2_rsp_credit),
    .beat_valid    (beat_valid),
    .beat_slice    (beat_slice),
    .beat_slot     (beat_slot),
    .beat_kind     (beat_kind),
    .beat_number   (beat_number),
    .beat_last     (beat_last),
    .entry_freed   (entry_freed),
    .read_issued   (read_issued),
    .issued_slice  (issued_slice)
  );

  dcc_top_response u_response (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_data   (l2_rsp_data),
    .beat_slice  (beat_slice),
    .beat_slot   (beat_slot),
    .beat_kind   (beat_kind),
    .beat_number (beat_number),
    .beat_last   (beat_last),
    .entry_freed (entry_freed),
    .answer_valid(answer_valid),
    .answer_slice(answer_slice),
    .answer_slot (answer_slot),
    .answer_depth(answer_depth),
    .clear_sent  (clear_sent),
    .read_issued (read_issued),
    .issued_slice(issued_slice),
    .rsp_ready   (rsp_ready),
    .rsp_valid   (rsp_valid),
    .rsp_slot    (rsp_slot),
    .rsp_kind    (rsp_kind),
    .rsp_beat    (rsp_beat),
    .rsp_last    (rsp_last),
    .rsp_data    (rsp_data)
  );

endmodule

// Phobos-DCC slice

module dcc_slice #(
  parameter int NUM_PLANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  input  logic         rb_cmd_valid,
  output logic         rb_cmd_ready,
  input  logic [31:0]  rb_cmd_data,
  input  logic         rb_wdata_valid,
  output logic         rb_wdata_ready,
  input  logic [191:0] rb_wdata_data,
  output logic         rb_rdata_valid,
  input  logic         rb_rdata_ready,
  output logic [191:0] rb_rdata_data,

  output logic         req_valid,
  input  logic         req_ready,
  output logic [1:0]   req_op,
  output logic [11:0]  req_tile,
  output logic [3:0]   req_tag,
  output logic [3:0]   req_beat,
  output logic         req_last,
  output logic [3:0]   req_meta,
  output logic [511:0] req_data,
  output logic [1:0]   req_credit,

  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [3:0]   rsp_slot,
  input  logic [1:0]   rsp_kind,
  input  logic [3:0]   rsp_beat,
  input  logic         rsp_last,
  input  logic [511:0] rsp_data,

  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data
);

  // Scan chains are stitched by the flow, which drives scan_out and reads scan_in.
  assign scan_out = 4'b0000;

  // register the resets once, transparent in scan mode
  logic core_reset_reg;
  logic ring_reset_reg;
  logic core_rst_n;
  logic ring_core_rst_n;

  always_ff @(posedge clk)
    core_reset_reg <= rst_n;

  always_ff @(posedge ring_clk)
    ring_reset_reg <= ring_rst_n;

  assign core_rst_n = scan_mode ? rst_n : core_reset_reg;
  assign ring_core_rst_n = scan_mode ? ring_rst_n : ring_reset_reg;

  // open the registers once the core is out of reset
  logic core_ready;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      core_ready <= 1'b0;
    else
      core_ready <= 1'b1;
  end

  // ingest
  logic                     compress;
  logic                     order_valid;
  logic [1:0]               order_op;
  logic [11:0]              order_tile;
  logic [2:0]               order_slot;
  logic                     order_pop;
  logic                     next_valid;
  logic [64*NUM_PLANES-1:0] next_planes;
  logic [2:0]               next_count;
  logic                     pend_ready;
  logic                     pend_soon;
  logic [64*NUM_PLANES-1:0] head_planes;
  logic                     head_compress;
  logic                     advance;
  logic                     beat_pop;
  logic [191:0]             beat_data;
  logic [4:0]               beat_index;
  logic                     beat_first;
  logic                     beat_last;
  logic                     staging_free;

  dcc_ingest #(.NUM_PLANES(NUM_PLANES)) u_ingest (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .rb_cmd_valid  (rb_cmd_valid),
    .rb_cmd_ready  (rb_cmd_ready),
    .rb_cmd_data   (rb_cmd_data),
    .rb_wdata_valid(rb_wdata_valid),
    .rb_wdata_ready(rb_wdata_ready),
    .rb_wdata_data (rb_wdata_data),
    .compress      (compress),
    .order_valid   (order_valid),
    .order_op      (order_op),
    .order_tile    (order_tile),
    .order_slot    (order_slot),
    .order_pop     (order_pop),
    .next_valid    (next_valid),
    .next_planes   (next_planes),
    .next_count    (next_count),
    .pend_ready    (pend_ready),
    .pend_soon     (pend_soon),
    .head_planes   (head_planes),
    .head_compress (head_compress),
    .staging_free  (staging_free),
    .advance       (advance),
    .beat_pop      (beat_pop),
    .beat_data     (beat_data),
    .beat_index    (beat_index),
    .beat_first    (beat_first),
    .beat_last     (beat_last)
  );

  // plane evaluator
  logic                     eval_valid;
  logic                     eval_first;
  logic                     eval_last;
  logic [4:0]               eval_index;
  logic [191:0]             eval_data;
  logic [8*NUM_PLANES-1:0]  eval_flags;

  dcc_plane_eval #(.NUM_PLANES(NUM_PLANES)) u_plane_eval (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .next_valid (next_valid),
    .next_planes(next_planes),
    .next_count (next_count),
    .pend_ready (pend_ready),
    .pend_soon  (pend_soon),
    .advance    (advance),
    .beat_pop   (beat_pop),
    .beat_data  (beat_data),
    .beat_index (beat_index),
    .beat_first (beat_first),
    .beat_last  (beat_last),
    .out_valid  (eval_valid),
    .out_first  (eval_first),
    .out_last   (eval_last),
    .out_index  (eval_index),
    .out_data   (eval_data),
    .out_flags  (eval_flags)
  );

  // palette merge loop and encode staging
  logic                     fin_valid;
  logic                     fin_raw;
  logic [3:0]               fin_count;
  logic [7:0]               fin_kind;
  logic [15:0]              fin_plane;
  logic [191:0]             fin_value;
  logic [64*NUM_PLANES-1:0] fin_planes;
  logic [1:0]               fin_slot;
  logic                     fin_release;
  logic                     slot_release;
  logic                     read_request;
  logic                     read_buffer;
  logic [5:0]               read_address;
  logic [255:0]             read_data_a;
  logic [255:0]             read_data_b;

  dcc_merge #(.NUM_PLANES(NUM_PLANES)) u_merge (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .in_valid     (eval_valid),
    .in_first     (eval_first),
    .in_last      (eval_last),
    .in_index     (eval_index),
    .in_data      (eval_data),
    .in_flags     (eval_flags),
    .head_planes  (head_planes),
    .head_compress(head_compress),
    .advance      (advance),
    .staging_free (staging_free),
    .fin_valid    (fin_valid),
    .fin_raw      (fin_raw),
    .fin_count    (fin_count),
    .fin_kind     (fin_kind),
    .fin_plane    (fin_plane),
    .fin_value    (fin_value),
    .fin_planes   (fin_planes),
    .fin_slot     (fin_slot),
    .fin_release  (fin_release),
    .slot_release (slot_release),
    .read_request (read_request),
    .read_buffer  (read_buffer),
    .read_address (read_address),
    .read_data_a  (read_data_a),
    .read_data_b  (read_data_b)
  );

  // index packer
  logic         pack_valid;
  logic         pack_ready;
  logic [511:0] pack_data;
  logic [3:0]   pack_beat;
  logic         pack_last;
  logic [3:0]   pack_meta;
  logic         tile_compressed;
  logic         tile_raw;

  dcc_packer #(.NUM_PLANES(NUM_PLANES)) u_packer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .fin_valid      (fin_valid),
    .fin_raw        (fin_raw),
    .fin_count      (fin_count),
    .fin_kind       (fin_kind),
    .fin_plane      (fin_plane),
    .fin_value      (fin_value),
    .fin_planes     (fin_planes),
    .fin_slot       (fin_slot),
    .fin_release    (fin_release),
    .slot_release   (slot_release),
    .read_request   (read_request),
    .read_buffer    (read_buffer),
    .read_address   (read_address),
    .read_data_a    (read_data_a),
    .read_data_b    (read_data_b),
    .pack_valid     (pack_valid),
    .pack_ready     (pack_ready),
    .pack_data      (pack_data),
    .pack_beat      (pack_beat),
    .pack_last      (pack_last),
    .pack_meta      (pack_meta),
    .tile_compressed(tile_compressed),
    .tile_raw       (tile_raw)
  );

  // request sequencer
  logic read_slot_free;
  logic read_issued;

  dcc_request u_request (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .order_valid   (order_valid),
    .order_op      (order_op),
    .order_tile    (order_tile),
    .order_slot    (order_slot),
    .order_pop     (order_pop),
    .pack_valid    (pack_valid),
    .pack_ready    (pack_ready),
    .pack_data     (pack_data),
    .pack_beat     (pack_beat),
    .pack_last     (pack_last),
    .pack_meta     (pack_meta),
    .read_slot_free(read_slot_free),
    .read_issued   (read_issued),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_op        (req_op),
    .req_tile      (req_tile),
    .req_tag       (req_tag),
    .req_beat      (req_beat),
    .req_last      (req_last),
    .req_meta      (req_meta),
    .req_data      (req_data)
  );

  // decoder
  logic tile_read_done;

  dcc_decoder #(.NUM_PLANES(NUM_PLANES)) u_decoder (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_slot      (rsp_slot),
    .rsp_kind      (rsp_kind),
    .rsp_beat      (rsp_beat),
    .rsp_last      (rsp_last),
    .rsp_data      (rsp_data),
    .rb_rdata_valid(rb_rdata_valid),
    .rb_rdata_ready(rb_rdata_ready),
    .rb_rdata_data (rb_rdata_data),
    .req_credit    (req_credit),
    .read_slot_free(read_slot_free),
    .read_issued   (read_issued),
    .tile_read_done(tile_read_done)
  );

  // ring node and registers
  logic        reg_valid;
  logic        reg_write;
  logic [8:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic        reg_error;

  dcc_ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_core_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .core_ready    (core_ready),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_done      (reg_done),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error)
  );

  dcc_slice_regs u_slice_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_done       (reg_done),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error),
    .compress       (compress),
    .tile_compressed(tile_compressed),
    .tile_raw       (tile_raw),
    .tile_read      (tile_read_done)
  );

endmodule

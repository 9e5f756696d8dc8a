// Request sequencer and request port

module dcc_request (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         order_valid,
  input  logic [1:0]   order_op,
  input  logic [11:0]  order_tile,
  input  logic [2:0]   order_slot,
  output logic         order_pop,

  input  logic         pack_valid,
  output logic         pack_ready,
  input  logic [511:0] pack_data,
  input  logic [3:0]   pack_beat,
  input  logic         pack_last,
  input  logic [3:0]   pack_meta,

  input  logic         read_slot_free,
  output logic         read_issued,

  output logic         req_valid,
  input  logic         req_ready,
  output logic [1:0]   req_op,
  output logic [11:0]  req_tile,
  output logic [3:0]   req_tag,
  output logic [3:0]   req_beat,
  output logic         req_last,
  output logic [3:0]   req_meta,
  output logic [511:0] req_data
);

  import dcc_pkg::*;

  // group the request fields
  typedef struct packed {
    logic [1:0]  op;
    logic [11:0] tile;
    logic [3:0]  tag;
    logic [3:0]  beat;
    logic        last;
    logic [3:0]  meta;
  } fields_t;

  logic    skid_valid;
  fields_t skid_fields;
  logic [511:0] skid_data;
  fields_t out_fields;
  logic [3:0] read_tag;

  // Take the next command only into an empty command register, so that the
  // queue never waits for the late end of a request.
  logic        command_valid;
  logic [1:0]  command_op;
  logic [11:0] command_tile;
  logic [2:0]  command_slot;
  logic        command_done;

  assign order_pop = order_valid && !command_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      command_valid <= 1'b0;
    else if (order_pop)
      command_valid <= 1'b1;
    else if (command_done)
      command_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (order_pop) begin
      command_op <= order_op;
      command_tile <= order_tile;
      command_slot <= order_slot;
    end
  end

  // form the next request in RB command order
  logic    head_write;
  logic    head_read;
  logic    up_valid;
  logic    up_write;
  fields_t up_fields;
  logic    up_move;

  assign head_write = command_valid && (command_op == CMD_WRITE);
  assign head_read = command_valid && (command_op == CMD_READ);
  assign pack_ready = head_write && !skid_valid;

  always_comb begin
    up_fields.tile = command_tile;
    up_fields.tag = 4'd0;
    up_fields.beat = 4'd0;
    up_fields.last = 1'b1;
    up_fields.meta = 4'd0;
    if (head_write) begin
      up_valid = pack_valid;
      up_fields.op = REQ_WRITE;
      up_fields.beat = pack_beat;
      up_fields.last = pack_last;
      up_fields.meta = pack_meta;
    end else if (head_read) begin
      up_valid = read_slot_free;
      up_fields.op = REQ_READ;
      up_fields.tag = read_tag;
    end else begin
      up_valid = command_valid;
      up_fields.op = REQ_CLEAR;
      up_fields.tag = {1'b0, command_slot};
    end
  end

  assign up_write = head_write;
  assign up_move = up_valid && !skid_valid;
  assign command_done = up_move && (!head_write || pack_last);

  // Count a read as it enters the output stage rather than at its transfer,
  // which keeps req_ready off this path. Each such read transfers exactly once
  // and nothing leaves the output stage untransferred, so the decoder sees
  // every read exactly once, no later than its transfer.
  assign read_issued = up_move && head_read;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_tag <= 4'd0;
    else if (read_issued)
      read_tag <= read_tag + 4'd1;
  end

  // drive the output and skid registers from req_ready
  logic out_load;
  logic skid_load;
  logic out_data_load;
  logic skid_data_load;
  logic skid_write;

  assign out_load = !req_valid || req_ready;
  assign skid_load = !skid_valid && up_move && req_valid && !req_ready;
  assign out_data_load = out_load && (skid_valid ? skid_write : (up_move && up_write));
  assign skid_data_load = skid_load && up_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_load)
        req_valid <= skid_valid || up_move;
      if (skid_load)
        skid_valid <= 1'b1;
      else if (out_load)
        skid_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_fields <= '0;
    else if (out_load && (skid_valid || up_move))
      out_fields <= skid_valid ? skid_fields : up_fields;
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_fields <= up_fields;
      skid_write <= up_write;
    end
  end

  logic out_clk;
  logic skid_clk;

  dcc_clock_gate u_out_gate (
    .clk      (clk),
    .enable   (out_data_load),
    .scan_en  (scan_en),
    .gated_clk(out_clk)
  );

  dcc_clock_gate u_skid_gate (
    .clk      (clk),
    .enable   (skid_data_load),
    .scan_en  (scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge out_clk)
    req_data <= skid_valid ? skid_data : pack_data;

  always_ff @(posedge skid_clk)
    skid_data <= pack_data;

  assign req_op = out_fields.op;
  assign req_tile = out_fields.tile;
  assign req_tag = out_fields.tag;
  assign req_beat = out_fields.beat;
  assign req_last = out_fields.last;
  assign req_meta = out_fields.meta;

endmodule

// Tile ingest

module dcc_ingest #(
  parameter int NUM_PLANES = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        rb_cmd_valid,
  output logic                        rb_cmd_ready,
  input  logic [31:0]                 rb_cmd_data,
  input  logic                        rb_wdata_valid,
  output logic                        rb_wdata_ready,
  input  logic [191:0]                rb_wdata_data,

  input  logic                        compress,

  output logic                        order_valid,
  output logic [1:0]                  order_op,
  output logic [11:0]                 order_tile,
  output logic [2:0]                  order_slot,
  input  logic                        order_pop,

  output logic                        next_valid,
  output logic [64*NUM_PLANES-1:0]    next_planes,
  output logic [2:0]                  next_count,
  input  logic                        pend_ready,
  input  logic                        pend_soon,

  output logic [64*NUM_PLANES-1:0]    head_planes,
  output logic                        head_compress,

  input  logic                        staging_free,
  input  logic                        advance,
  output logic                        beat_pop,
  output logic [191:0]                beat_data,
  output logic [4:0]                  beat_index,
  output logic                        beat_first,
  output logic                        beat_last
);

  import dcc_pkg::*;

  localparam int ORDER_DEPTH = 8;

  // Size the write-data buffer for the held cycles of the previous tile's
  // last beats, at most seven, which the merge loop can still owe when the
  // next tile's first beat arrives. The registered ready needs two entries
  // more.
  localparam int DATA_DEPTH = 9;
  localparam int COUNT_BITS = $clog2(DATA_DEPTH + 1);
  localparam int POINTER_BITS = $clog2(DATA_DEPTH);

  // capture the command pins
  logic        cmd_pin_valid;
  logic [31:0] cmd_pin_data;
  logic        cmd_ready_last;
  logic        cmd_arrived;

  // The pin flops take no reset, so nothing sits between pin and flop. The
  // reset copy of the ready masks them instead.
  always_ff @(posedge clk) begin
    cmd_pin_valid <= rb_cmd_valid;
    cmd_pin_data <= rb_cmd_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cmd_ready_last <= 1'b0;
    else
      cmd_ready_last <= rb_cmd_ready;
  end

  assign cmd_arrived = cmd_pin_valid && cmd_ready_last;

  // buffer commands, bypassed when empty
  logic [31:0] cmd_buffer [2];
  logic [1:0]  cmd_count;
  logic        cmd_read;
  logic        cmd_write;
  logic        cmd_head_valid;
  logic [31:0] cmd_head;
  logic        cmd_take;
  logic        cmd_push;
  logic        cmd_pop;
  logic [1:0]  cmd_count_next;

  assign cmd_head_valid = (cmd_count != 2'd0) || cmd_arrived;
  assign cmd_head = (cmd_count != 2'd0) ? cmd_buffer[cmd_read] : cmd_pin_data;
  assign cmd_push = cmd_arrived && !((cmd_count == 2'd0) && cmd_take);
  assign cmd_pop = cmd_take && (cmd_count != 2'd0);
  assign cmd_count_next = cmd_count + 2'(cmd_push) - 2'(cmd_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_count <= 2'd0;
      cmd_read <= 1'b0;
      cmd_write <= 1'b0;
      rb_cmd_ready <= 1'b0;
    end else begin
      cmd_count <= cmd_count_next;
      if (cmd_pop)
        cmd_read <= !cmd_read;
      if (cmd_push)
        cmd_write <= !cmd_write;
      rb_cmd_ready <= (cmd_count_next == 2'd0) || ((cmd_count_next == 2'd1) && !rb_cmd_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_push)
      cmd_buffer[cmd_write] <= cmd_pin_data;
  end

  // queue commands for the request sequencer
  logic [16:0] order_entry [ORDER_DEPTH];
  logic [2:0]  order_read;
  logic [2:0]  order_write;
  logic [3:0]  order_count;
  logic        order_room;
  logic        order_push;

  assign order_room = !order_count[3];
  assign order_valid = order_count != 4'd0;
  assign {order_op, order_tile, order_slot} = order_entry[order_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_read <= 3'd0;
      order_write <= 3'd0;
      order_count <= 4'd0;
    end else begin
      if (order_push)
        order_write <= order_write + 3'd1;
      if (order_pop)
        order_read <= order_read + 3'd1;
      order_count <= order_count + 4'(order_push) - 4'(order_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (order_push)
      order_entry[order_write] <= {cmd_head[1:0], cmd_head[13:2], cmd_head[16:14]};
  end

  // hold each write's planes, plane count and compress bit
  logic [64*NUM_PLANES-1:0] desc_planes [2];
  logic [2:0]  desc_count [2];
  logic [1:0]  desc_compress;
  logic [1:0]  desc_used;
  logic [1:0]  desc_ready;
  logic        desc_fill;
  logic        desc_head;
  logic        desc_room;

  // parse command and plane beats
  logic        in_planes;
  logic [3:0]  plane_beat;
  logic [3:0]  plane_beats;
  logic [3:0]  used_beats;
  logic        used_done;
  logic [1:0]  op;
  logic [2:0]  planes_field;
  logic        is_write;
  logic        write_start;
  logic        plane_write;
  logic        plane_done;
  logic [2:0]  plane_number;
  logic [2:0]  count_field;

  assign op = cmd_head[1:0];
  assign planes_field = cmd_head[19:17];
  assign is_write = (op == CMD_WRITE);
  assign count_field = (32'(planes_field) > NUM_PLANES) ? 3'(NUM_PLANES) : planes_field;
  assign desc_room = !desc_used[desc_fill];

  always_comb begin
    cmd_take = 1'b0;
    order_push = 1'b0;
    write_start = 1'b0;
    if (cmd_head_valid) begin
      if (in_planes) begin
        cmd_take = 1'b1;
      end else if (op == CMD_NOP) begin
        cmd_take = 1'b1;
      end else if (order_room && (!is_write || desc_room)) begin
        cmd_take = 1'b1;
        order_push = 1'b1;
        write_start = is_write;
      end
    end
  end

  assign plane_number = plane_beat[3:1];
  assign plane_write = cmd_take && in_planes && (32'(plane_number) < NUM_PLANES);
  assign plane_done = cmd_take && in_planes && (plane_beat == plane_beats);

  // Complete the descriptor at the last plane beat that is kept, so that
  // unused planes do not delay the tile.
  assign used_done = cmd_take && in_planes && (plane_beat == used_beats);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_planes <= 1'b0;
      plane_beat <= 4'd0;
      plane_beats <= 4'd0;
      used_beats <= 4'd0;
    end else if (write_start && (planes_field != 3'd0)) begin
      in_planes <= 1'b1;
      plane_beat <= 4'd0;
      plane_beats <= {planes_field, 1'b0} - 4'd1;
      used_beats <= {count_field, 1'b0} - 4'd1;
    end else if (plane_done) begin
      in_planes <= 1'b0;
    end else if (cmd_take && in_planes) begin
      plane_beat <= plane_beat + 4'd1;
    end
  end

  // fill and release descriptors
  logic       desc_complete;
  logic       tile_end;

  assign desc_complete = (write_start && (planes_field == 3'd0)) || used_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_used <= 2'b00;
      desc_ready <= 2'b00;
      desc_fill <= 1'b0;
      desc_head <= 1'b0;
    end else begin
      if (write_start)
        desc_used[desc_fill] <= 1'b1;
      if (desc_complete) begin
        desc_ready[desc_fill] <= 1'b1;
        desc_fill <= !desc_fill;
      end
      if (tile_end) begin
        desc_used[desc_head] <= 1'b0;
        desc_ready[desc_head] <= 1'b0;
        desc_head <= !desc_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_start) begin
      desc_count[desc_fill] <= count_field;
      desc_compress[desc_fill] <= compress;
    end
  end

  for (genvar d = 0; d < 2; d++) begin : g_desc
    logic desc_clk;

    dcc_clock_gate u_desc_gate (
      .clk      (clk),
      .enable   (plane_write && (desc_fill == 1'(d))),
      .scan_en  (scan_en),
      .gated_clk(desc_clk)
    );

    logic [64*NUM_PLANES-1:0] stored;

    always_ff @(posedge desc_clk) begin
      for (int k = 0; k < NUM_PLANES; k++) begin
        if (plane_number == 3'(k)) begin
          if (plane_beat[0])
            stored[64*k +: 32] <= cmd_head;
          else
            stored[64*k+32 +: 32] <= cmd_head;
        end
      end
    end

    assign desc_planes[d] = stored;
  end

  // capture the write-data pins
  logic         data_pin_valid;
  logic         data_ready_last;
  logic [191:0] data_pin;
  logic         data_arrived;
  logic         data_pin_clk;

  always_ff @(posedge clk)
    data_pin_valid <= rb_wdata_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      data_ready_last <= 1'b0;
    else
      data_ready_last <= rb_wdata_ready;
  end

  dcc_clock_gate u_data_pin_gate (
    .clk      (clk),
    .enable   (rb_wdata_ready),
    .scan_en  (scan_en),
    .gated_clk(data_pin_clk)
  );

  always_ff @(posedge data_pin_clk)
    data_pin <= rb_wdata_data;

  assign data_arrived = data_pin_valid && data_ready_last;

  // buffer write data, bypassed when empty
  logic [191:0]            data_buffer [DATA_DEPTH];
  logic [COUNT_BITS-1:0]   data_count;
  logic [POINTER_BITS-1:0] data_read;
  logic [POINTER_BITS-1:0] data_write;
  logic                    data_head_valid;
  logic                    data_push;
  logic                    data_pop;
  logic [COUNT_BITS-1:0]   data_count_next;
  logic [4:0]              beat_count;
  logic                    head_ready;

  assign data_head_valid = (data_count != '0) || data_arrived;
  assign beat_data = (data_count != '0) ? data_buffer[data_read] : data_pin;
  assign head_ready = desc_ready[desc_head] && (!beat_first || pend_ready);
  assign beat_pop = advance && data_head_valid && head_ready;
  assign data_push = data_arrived && !((data_count == '0) && beat_pop);
  assign data_pop = beat_pop && (data_count != '0);
  assign data_count_next = data_count + COUNT_BITS'(data_push) - COUNT_BITS'(data_pop);

  // count the beats taken at the pins
  logic [4:0] arrived_count;
  logic [4:0] arrived_known;
  logic       first_possible;
  logic       tile_open;

  always_ff @(posedge clk) begin
    if (!rst_n)
      arrived_count <= 5'd0;
    else if (data_arrived)
      arrived_count <= arrived_count + 5'd1;
  end

  // The next beat may be a tile's first when the beat in flight under a high
  // ready would close a tile, or when every beat taken so far closes a tile
  // and the ready is low. A high ready with every earlier beat taken was
  // decided by the tile gate, which therefore decides once per tile: the
  // ready stays open for the tile's first beat, whenever it comes, and for
  // the beat after it.
  assign arrived_known = arrived_count + 5'(data_arrived);
  assign first_possible = rb_wdata_ready ? (arrived_known == 5'd31) : (arrived_known == 5'd0);

  // Take a tile's first beat only when the tile can stream at full rate: at
  // most two beats of the tile before it are left for the merge loop,
  // counting the beat in flight, its descriptor and plane start values are
  // ready, and a staging place is free for it. The beat arrives two cycles
  // after the ready rises, when the earlier tile's beats have drained and the
  // merge loop owes no more than that tile's held cycles. While the earlier
  // tile still has beats to pass, the start values count as ready once they
  // are computed, since they load with its last beat.
  assign tile_open = ((32'(data_count_next) + 32'(rb_wdata_ready)) <= 2)
                  && next_valid && (beat_first ? pend_ready : pend_soon) && staging_free;

  // The ready is a register output, so keep room for the beat in flight and
  // the next one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_count <= '0;
      data_read <= '0;
      data_write <= '0;
      rb_wdata_ready <= 1'b0;
    end else begin
      data_count <= data_count_next;
      if (data_pop)
        data_read <= (data_read == POINTER_BITS'(DATA_DEPTH - 1)) ? '0 : data_read + 1'b1;
      if (data_push)
        data_write <= (data_write == POINTER_BITS'(DATA_DEPTH - 1)) ? '0 : data_write + 1'b1;
      rb_wdata_ready <= ((32'(data_count_next) + 32'(rb_wdata_ready)) <= DATA_DEPTH - 1)
                     && (!first_possible || tile_open);
    end
  end

  for (genvar d = 0; d < DATA_DEPTH; d++) begin : g_data
    logic buffer_clk;

    dcc_clock_gate u_buffer_gate (
      .clk      (clk),
      .enable   (data_push && (data_write == POINTER_BITS'(d))),
      .scan_en  (scan_en),
      .gated_clk(buffer_clk)
    );

    logic [191:0] stored;

    always_ff @(posedge buffer_clk)
      stored <= data_pin;

    assign data_buffer[d] = stored;
  end

  // count beats within the tile
  assign beat_index = beat_count;
  assign beat_last = (beat_count == 5'd31);
  assign tile_end = beat_pop && beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 5'd0;
      beat_first <= 1'b1;
    end else if (beat_pop) begin
      beat_count <= beat_count + 5'd1;
      beat_first <= beat_last;
    end
  end

  // select the next and the streaming descriptor
  logic next_slot;

  // The next tile's descriptor changes only when a tile starts, because the
  // head moves on at the same beat that the count returns to the first.
  always_ff @(posedge clk) begin
    if (!rst_n)
      next_slot <= 1'b0;
    else if (beat_pop && beat_first)
      next_slot <= !next_slot;
  end
  assign next_valid = desc_ready[next_slot];
  assign next_planes = desc_planes[next_slot];
  assign next_count = desc_count[next_slot];
  assign head_planes = desc_planes[desc_head];
  assign head_compress = desc_compress[desc_head];

endmodule

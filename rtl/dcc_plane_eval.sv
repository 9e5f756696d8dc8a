// Plane evaluator

module dcc_plane_eval #(
  parameter int NUM_PLANES = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        next_valid,
  input  logic [64*NUM_PLANES-1:0]    next_planes,
  input  logic [2:0]                  next_count,
  output logic                        pend_ready,
  output logic                        pend_soon,

  input  logic                        advance,
  input  logic                        beat_pop,
  input  logic [191:0]                beat_data,
  input  logic [4:0]                  beat_index,
  input  logic                        beat_first,
  input  logic                        beat_last,

  output logic                        out_valid,
  output logic                        out_first,
  output logic                        out_last,
  output logic [4:0]                  out_index,
  output logic [191:0]                out_data,
  output logic [8*NUM_PLANES-1:0]     out_flags
);

  // Lane l of a beat reads accumulator P[l % 4], plus 8*dzdx for lanes 4 to 7.
  // P[s] starts at z0 + dzdx*SX[s] + dzdy*SY[s] and steps by 16*dzdx within a
  // row of four beats and by 8*dzdy - 48*dzdx after the fourth.

  // clamp bits 34:8 of an accumulator to a depth
  function automatic logic [23:0] clamp_depth(input logic [26:0] value);
    if (value[26])
      return 24'd0;
    else if (value[25:24] != 2'b00)
      return 24'hFFFFFF;
    else
      return value[23:0];
  endfunction

  // add three vectors without carry propagation, returning {carry, sum}
  function automatic logic [69:0] carry_save(input logic [34:0] a,
                                             input logic [34:0] b,
                                             input logic [34:0] c,
                                             input logic        carry_in);
    logic [34:0] sum;
    logic [33:0] majority;
    sum = a ^ b ^ c;
    majority = (a[33:0] & b[33:0]) | (a[33:0] & c[33:0]) | (b[33:0] & c[33:0]);
    return {majority, carry_in, sum};
  endfunction

  // Compress the next tile's five start values at once when its descriptor
  // is ready, and hold them as sum and carry until the accumulators load.
  logic partial_valid;
  logic compress;

  assign compress = next_valid && !partial_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      partial_valid <= 1'b0;
    else if (beat_pop && beat_first)
      partial_valid <= 1'b0;
    else if (compress)
      partial_valid <= 1'b1;
  end

  logic compress_clk;

  dcc_clock_gate u_compress_gate (
    .clk      (clk),
    .enable   (compress),
    .scan_en  (scan_en),
    .gated_clk(compress_clk)
  );

  logic signed [34:0] pend_start [NUM_PLANES][4];
  logic signed [23:0] pend_turn [NUM_PLANES];
  logic signed [15:0] pend_dx [NUM_PLANES];

  for (genvar k = 0; k < NUM_PLANES; k++) begin : g_pend
    logic signed [34:0] z0;
    logic signed [34:0] dx;
    logic signed [34:0] dy;

    assign z0 = $signed({3'b000, next_planes[64*k+32 +: 32]});
    assign dx = 35'(signed'(next_planes[64*k+16 +: 16]));
    assign dy = 35'(signed'(next_planes[64*k +: 16]));

    // one tree for each lane start value and for the row turn
    for (genvar v = 0; v < 5; v++) begin : g_value
      logic signed [34:0] term_z;
      logic signed [34:0] term_a;
      logic signed [34:0] term_b;
      logic signed [34:0] term_c;
      logic signed [34:0] term_d;
      logic [1:0]         carry;
      logic [69:0]        level_1;
      logic [69:0]        level_2;
      logic [69:0]        level_3;
      logic [34:0]        partial_sum;
      logic [34:0]        partial_carry;
      logic signed [34:0] value;

      // select shifted terms, negative ones as complement and carry
      always_comb begin
        term_z = z0;
        term_a = '0;
        term_b = dx;
        term_c = '0;
        term_d = dy;
        carry = 2'd0;
        case (v)
          0: begin
            term_a = dx <<< 1;
          end
          1: begin
            term_a = dx <<< 3;
            term_b = ~dx;
            term_c = dy <<< 1;
            carry = 2'd1;
          end
          2: begin
            term_b = dx;
            term_c = dy <<< 2;
          end
          3: begin
            term_a = dx <<< 2;
            term_c = dy <<< 3;
            term_d = ~dy;
            carry = 2'd1;
          end
          default: begin
            term_z = '0;
            term_a = ~(dx <<< 5);
            term_b = ~(dx <<< 4);
            term_c = dy <<< 3;
            term_d = '0;
            carry = 2'd2;
          end
        endcase
      end

      // compress five terms and the carry to two vectors
      assign level_1 = carry_save(term_z, term_a, term_b, carry != 2'd0);
      assign level_2 = carry_save(term_c, term_d, level_1[34:0], carry[1]);
      assign level_3 = carry_save(level_2[34:0], level_1[69:35], level_2[69:35], 1'b0);

      always_ff @(posedge compress_clk) begin
        partial_sum <= level_3[34:0];
        partial_carry <= level_3[69:35];
      end

      // add them in front of the accumulator load
      assign value = $signed(partial_sum + partial_carry);

      if (v < 4) begin : g_start
        assign pend_start[k][v] = value;
      end else begin : g_turn
        assign pend_turn[k] = value[23:0];
      end
    end

    assign pend_dx[k] = next_planes[64*k+16 +: 16];
  end

  // Load the accumulators with the next tile's start values at the last beat
  // of a tile, or as soon as they are ready, so that no select sits in front
  // of the per-beat adders. The select comes from the beat count alone and
  // only the clock enable depends on the pop.
  logic loaded;
  logic late_load;
  logic load_select;
  logic no_planes;

  assign late_load = beat_first && !loaded && partial_valid && !beat_pop;
  assign load_select = beat_last || (beat_first && !loaded);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      no_planes <= 1'b0;
    end else begin
      no_planes <= next_valid && (next_count == 3'd0);
      if (late_load || (beat_pop && beat_last && partial_valid))
        loaded <= 1'b1;
      else if (beat_pop && beat_first)
        loaded <= 1'b0;
    end
  end

  assign pend_ready = loaded || no_planes;

  // Tell ingest that the accumulators will load no later than the last beat
  // of the tile ahead
  assign pend_soon = partial_valid;

  // step the accumulators once per beat
  logic beat_clk;
  logic row_clk;

  dcc_clock_gate u_beat_gate (
    .clk      (clk),
    .enable   (beat_pop),
    .scan_en  (scan_en),
    .gated_clk(beat_clk)
  );

  dcc_clock_gate u_row_gate (
    .clk      (clk),
    .enable   (beat_pop || late_load),
    .scan_en  (scan_en),
    .gated_clk(row_clk)
  );

  logic signed [34:0] row [NUM_PLANES][4];
  logic signed [23:0] turn [NUM_PLANES];
  logic signed [15:0] step_dx [NUM_PLANES];
  logic [NUM_PLANES-1:0] plane_mask;
  logic [2:0]         tile_count;
  logic [7:0][NUM_PLANES-1:0][23:0] lane_depth;

  for (genvar k = 0; k < NUM_PLANES; k++) begin : g_plane
    logic signed [34:0] delta;
    logic signed [34:0] half;

    assign half = 35'(step_dx[k]) <<< 3;

    for (genvar s = 0; s < 4; s++) begin : g_lane
      logic [26:0] shifted;

      assign shifted = 27'((row[k][s] + half) >>> 8);
      assign lane_depth[s][k] = clamp_depth(row[k][s][34:8]);
      assign lane_depth[s+4][k] = clamp_depth(shifted);

      always_ff @(posedge row_clk) begin
        if (load_select)
          row[k][s] <= pend_start[k][s];
        else
          row[k][s] <= row[k][s] + delta;
      end
    end

    // prepare the next beat's step
    always_ff @(posedge row_clk) begin
      if (load_select) begin
        turn[k] <= pend_turn[k];
        step_dx[k] <= pend_dx[k];
        delta <= 35'(pend_dx[k]) <<< 4;
      end else if (beat_index[1:0] == 2'd2) begin
        delta <= 35'(turn[k]);
      end else begin
        delta <= 35'(step_dx[k]) <<< 4;
      end
    end
  end

  always_ff @(posedge beat_clk) begin
    if (beat_first)
      tile_count <= next_count;
  end

  always_comb begin
    for (int k = 0; k < NUM_PLANES; k++)
      plane_mask[k] = 3'(k) < (beat_first ? next_count : tile_count);
  end

  // register plane depths
  logic                  s1_valid;
  logic                  s1_first;
  logic                  s1_last;
  logic [4:0]            s1_index;
  logic [191:0]          s1_data;
  logic [NUM_PLANES-1:0] s1_mask;
  logic [7:0][NUM_PLANES-1:0][23:0] s1_depth;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else if (advance)
      s1_valid <= beat_pop;
  end

  always_ff @(posedge beat_clk) begin
    s1_first <= beat_first;
    s1_last <= beat_last;
    s1_index <= beat_index;
    s1_data <= beat_data;
    s1_mask <= plane_mask;
    s1_depth <= lane_depth;
  end

  // register equality flags
  logic stage2_clk;

  dcc_clock_gate u_stage2_gate (
    .clk      (clk),
    .enable   (advance && s1_valid),
    .scan_en  (scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (advance)
      out_valid <= s1_valid;
  end

  logic [8*NUM_PLANES-1:0] flags;

  for (genvar l = 0; l < 8; l++) begin : g_flag
    for (genvar k = 0; k < NUM_PLANES; k++) begin : g_match
      assign flags[l*NUM_PLANES + k] = s1_mask[k] && (s1_depth[l][k] == s1_data[24*l +: 24]);
    end
  end

  always_ff @(posedge stage2_clk) begin
    out_first <= s1_first;
    out_last <= s1_last;
    out_index <= s1_index;
    out_data <= s1_data;
    out_flags <= flags;
  end

endmodule

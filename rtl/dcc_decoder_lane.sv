// Decoder lane

module dcc_decoder_lane #(
  parameter int LANE = 0,
  parameter int NUM_PLANES = 1
) (
  input  logic                         stage_clk,
  input  logic [7:0]                   select,
  input  logic [191:0]                 values,
  input  logic [32*NUM_PLANES-1:0]     plane_slopes,
  input  logic [8*NUM_PLANES-1:0]      plane_entries,
  input  logic [35*NUM_PLANES-1:0]     beat_bases,
  input  logic                         raw,
  input  logic [23:0]                  raw_depth,
  output logic [23:0]                  depth
);

  // Each beat's shared base holds z0 and the beat's slope terms, so a lane
  // adds only the slope terms of its own position within the beat.
  localparam logic [5:0] LANE_X = dcc_pkg::sample_x(8'(LANE));
  localparam logic [5:0] LANE_Y = dcc_pkg::sample_y(8'(LANE));

  // select the value entry
  logic [23:0] value;

  always_comb begin
    value = '0;
    for (int e = 0; e < 8; e++)
      value = value | (values[24 * e +: 24] & {24{select[e]}});
  end

  // stage 1: value, plane hits and lane offsets
  logic        [23:0]           value_q;
  logic        [NUM_PLANES-1:0] hit_q;
  logic signed [22:0]           offset_q [NUM_PLANES];

  always_ff @(posedge stage_clk) begin
    value_q <= raw ? raw_depth : value;
    for (int k = 0; k < NUM_PLANES; k++) begin
      hit_q[k] <= |(plane_entries[8 * k +: 8] & select) && !raw;
      offset_q[k] <= 23'($signed(plane_slopes[32 * k + 16 +: 16]) * $signed({1'b0, LANE_X}))
                     + 23'($signed(plane_slopes[32 * k +: 16]) * $signed({1'b0, LANE_Y}));
    end
  end

  // stage 2: sum, clamp and select
  logic [23:0] plane_depth [NUM_PLANES];

  genvar k;
  generate
    for (k = 0; k < NUM_PLANES; k++) begin : g_plane
      // The fraction bits of the sum are dropped by the format.
      /* verilator lint_off UNUSEDSIGNAL */
      logic signed [34:0] sum;
      /* verilator lint_on UNUSEDSIGNAL */

      assign sum = $signed(beat_bases[35 * k +: 35]) + 35'(offset_q[k]);

      always_comb begin
        if (sum[34])
          plane_depth[k] = 24'd0;
        else if (sum[33:32] != 2'b00)
          plane_depth[k] = 24'hFFFFFF;
        else
          plane_depth[k] = sum[31:8];
      end
    end
  endgenerate

  always_comb begin
    depth = (hit_q == '0) ? value_q : 24'd0;
    for (int p = 0; p < NUM_PLANES; p++)
      depth = depth | (plane_depth[p] & {24{hit_q[p]}});
  end

endmodule

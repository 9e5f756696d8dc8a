// Decoder lane

module dcc_decoder_lane #(
  parameter int LANE = 0
) (
  input  logic         stage_clk,
  input  logic [7:0]   select,
  input  logic [4:0]   beat,
  input  logic [511:0] entries,
  input  logic [7:0]   plane_kinds,
  input  logic         raw,
  input  logic [23:0]  raw_depth,
  output logic [23:0]  depth
);

  // select the entry
  logic [63:0] entry;
  logic        entry_plane;

  always_comb begin
    entry = '0;
    for (int e = 0; e < 8; e++)
      entry = entry | (entries[64 * e +: 64] & {64{select[e]}});
  end

  assign entry_plane = |(plane_kinds & select) && !raw;

  // sample position
  logic [7:0] sample;
  logic [5:0] position_x;
  logic [5:0] position_y;

  assign sample = {beat, LANE[2:0]};
  assign position_x = dcc_pkg::sample_x(sample);
  assign position_y = dcc_pkg::sample_y(sample);

  // stage 1: products and base
  logic               plane_q;
  logic        [31:0] base_q;
  logic signed [21:0] product_x_q;
  logic signed [21:0] product_y_q;
  logic        [31:0] base;

  always_comb begin
    if (raw)
      base = {8'd0, raw_depth};
    else if (entry_plane)
      base = entry[63:32];
    else
      base = {8'd0, entry[23:0]};
  end

  always_ff @(posedge stage_clk) begin
    plane_q <= entry_plane;
    base_q <= base;
    product_x_q <= $signed(entry[31:16]) * $signed({1'b0, position_x});
    product_y_q <= $signed(entry[15:0]) * $signed({1'b0, position_y});
  end

  // stage 2: sum and clamp
  // The fraction bits of the sum are dropped by the format.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [34:0] sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sum = $signed({3'b000, base_q}) + 35'(product_x_q) + 35'(product_y_q);

  always_comb begin
    if (!plane_q)
      depth = base_q[23:0];
    else if (sum[34])
      depth = 24'd0;
    else if (sum[33:32] != 2'b00)
      depth = 24'hFFFFFF;
    else
      depth = sum[31:8];
  end

endmodule

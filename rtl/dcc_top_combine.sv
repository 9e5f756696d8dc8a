// Request data pair stage

module dcc_top_combine (
  input  logic         clk,
  input  logic [1:0]   select,
  input  logic [511:0] first_data,
  input  logic [511:0] second_data,
  output logic [511:0] data
);

  // The selects are the request readies, so only a beat in transfer passes.
  always_ff @(posedge clk) begin
    data <= ({512{select[0]}} & first_data) | ({512{select[1]}} & second_data);
  end

endmodule

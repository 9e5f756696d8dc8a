// Reset synchronizer

module dcc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic sync_first;
  logic sync_second;

  // Sample the reset like data because the scan flops have no asynchronous reset.
  always_ff @(posedge clk) begin
    sync_first <= rst_in_n;
    sync_second <= sync_first;
  end

  // bypass in test mode
  assign rst_out_n = scan_mode ? rst_in_n : sync_second;

endmodule

// Slice ring registers

module dcc_slice_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [8:0]  reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_done,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  output logic        compress,
  input  logic        tile_compressed,
  input  logic        tile_raw,
  input  logic        tile_read
);

  localparam logic [31:0] SLICE_ID = 32'h0DCC_0001;

  logic [31:0] tiles_compressed;
  logic [31:0] tiles_raw;
  logic [31:0] tiles_read;

  // write CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n)
      compress <= 1'b1;
    else if (reg_valid && reg_write && reg_addr == 9'h001)
      compress <= reg_wdata[0];
  end

  // count tiles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tiles_compressed <= '0;
      tiles_raw <= '0;
      tiles_read <= '0;
    end else begin
      if (tile_compressed)
        tiles_compressed <= tiles_compressed + 32'd1;
      if (tile_raw)
        tiles_raw <= tiles_raw + 32'd1;
      if (tile_read)
        tiles_read <= tiles_read + 32'd1;
    end
  end

  // answer each access one cycle later
  logic [31:0] read_value;
  logic        known;

  always_comb begin
    known = 1'b1;
    case (reg_addr)
      9'h000: read_value = SLICE_ID;
      9'h001: read_value = {31'd0, compress};
      9'h002: read_value = tiles_compressed;
      9'h003: read_value = tiles_raw;
      9'h004: read_value = tiles_read;
      default: begin
        read_value = '0;
        known = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_done <= 1'b0;
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end else begin
      reg_done <= reg_valid;
      if (reg_valid) begin
        reg_rdata <= reg_write ? 32'd0 : read_value;
        reg_error <= !known;
      end
    end
  end

endmodule

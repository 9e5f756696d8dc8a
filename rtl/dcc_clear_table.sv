// Clear-value table

module dcc_clear_table (
  input  logic        clk,
  input  logic        rst_n,

  // initialization after reset
  input  logic        init_active,
  input  logic [5:0]  init_entry,

  // clear tile lookup
  input  logic        lookup_valid,
  input  logic [1:0]  lookup_slice,
  input  logic [3:0]  lookup_slot,
  input  logic [5:0]  lookup_entry,
  output logic        answer_valid,
  output logic [1:0]  answer_slice,
  output logic [3:0]  answer_slot,
  output logic [23:0] answer_depth,

  // register access
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [5:0]  access_entry,
  input  logic [23:0] access_wdata,
  output logic        access_done,
  output logic [27:0] access_rdata
);

  import dcc_pkg::*;

  // hold a register access until the port is free
  logic        access_pending;
  logic        pending_write;
  logic [5:0]  pending_entry;
  logic [27:0] pending_wdata;
  logic        access_start;

  // Lookups own the port, so an access waits for a cycle without one.
  assign access_start = access_pending && !lookup_valid && !init_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      access_done <= 1'b0;
    end else begin
      if (access_valid)
        access_pending <= 1'b1;
      else if (access_start)
        access_pending <= 1'b0;
      access_done <= access_start;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      pending_write <= access_write;
      pending_entry <= access_entry;
      pending_wdata <= {clear_parity(access_wdata), access_wdata};
    end
  end

  // single port: initialization, lookup, register access
  logic        ram_ce;
  logic        ram_we;
  logic [5:0]  ram_addr;
  logic [27:0] ram_wdata;
  logic [27:0] ram_rdata;

  always_comb begin
    ram_ce = 1'b0;
    ram_we = 1'b0;
    ram_addr = pending_entry;
    ram_wdata = pending_wdata;
    if (init_active) begin
      ram_ce = 1'b1;
      ram_we = 1'b1;
      ram_addr = init_entry;
      ram_wdata = '0;
    end else if (lookup_valid) begin
      ram_ce = 1'b1;
      ram_addr = lookup_entry;
    end else if (access_start) begin
      ram_ce = 1'b1;
      ram_we = pending_write;
    end
  end

  dcc_sram_64x28 u_clear_values (
    .clk  (clk),
    .ce   (ram_ce),
    .we   (ram_we),
    .addr (ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata)
  );

  // answer one cycle after the lookup
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      answer_slice <= lookup_slice;
      answer_slot <= lookup_slot;
    end
  end

  assign answer_depth = ram_rdata[23:0];
  assign access_rdata = ram_rdata;

endmodule

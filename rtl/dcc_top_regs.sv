// Top ring registers

module dcc_top_regs (
  input  logic        clk,
  input  logic        rst_n,

  // ring node access
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [8:0]  reg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        reg_done,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  // status and configuration
  input  logic        init_done,
  input  logic        link_up,
  output logic [29:0] l2_base,

  // clear-value window
  output logic        clear_access_valid,
  output logic        clear_access_write,
  output logic [5:0]  clear_access_entry,
  output logic [23:0] clear_access_wdata,
  input  logic        clear_access_done,
  input  logic [27:0] clear_access_rdata
);

  localparam logic [31:0] TOP_ID = 32'h0DCC1001;
  localparam logic [8:0]  ADDR_ID = 9'h000;
  localparam logic [8:0]  ADDR_L2_BASE = 9'h001;
  localparam logic [8:0]  ADDR_STATUS = 9'h002;

  // decode the address
  logic clear_window;

  assign clear_window = (reg_addr[8:6] == 3'b001);

  assign clear_access_valid = reg_valid && clear_window;
  assign clear_access_write = reg_write;
  assign clear_access_entry = reg_addr[5:0];
  assign clear_access_wdata = reg_wdata[23:0];

  // answer the plain registers one cycle later
  logic        local_done;
  logic [31:0] local_rdata;
  logic        local_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_done <= 1'b0;
      local_rdata <= '0;
      local_error <= 1'b0;
      l2_base <= '0;
    end else begin
      local_done <= reg_valid && !clear_window;
      local_rdata <= '0;
      local_error <= 1'b0;
      if (reg_valid && !clear_window) begin
        case (reg_addr)
          ADDR_ID: begin
            local_rdata <= TOP_ID;
          end
          ADDR_L2_BASE: begin
            local_rdata <= {2'b00, l2_base};
            if (reg_write)
              l2_base <= reg_wdata[29:0];
          end
          ADDR_STATUS: begin
            local_rdata <= {30'd0, link_up, init_done};
          end
          default: begin
            local_error <= 1'b1;
          end
        endcase
      end
    end
  end

  assign reg_done = local_done || clear_access_done;
  assign reg_rdata = clear_access_done ? {4'd0, clear_access_rdata} : local_rdata;
  assign reg_error = local_error;

endmodule

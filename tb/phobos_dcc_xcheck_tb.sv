// Phobos-DCC four-state reset check

`timescale 1ns/1ps

module phobos_dcc_xcheck_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [3:0] scan_out;

  logic         cmd_valid [4];
  logic         cmd_ready [4];
  logic [31:0]  cmd_data [4];
  logic         wdata_valid [4];
  logic         wdata_ready [4];
  logic [255:0] wdata_data [4];
  logic         rdata_valid [4];
  logic         rdata_ready [4];
  logic [255:0] rdata_data [4];

  logic         l2_req_valid;
  logic         l2_req_write;
  logic [39:0]  l2_req_addr;
  logic [3:0]   l2_req_beats;
  logic [511:0] l2_req_data;
  logic         l2_req_credit = 1'b0;
  logic         l2_req_link_up;
  logic         l2_rsp_valid = 1'b0;
  logic         l2_rsp_credit;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;

  integer cycle = 0;
  integer unknown = 0;
  integer read_beats = 0;
  integer ring_words = 0;
  integer credits_given = 0;

  always #0.5 clk = ~clk;

  // Run the ring clock at 4 ns with an odd phase
  initial begin
    #1.37;
    forever #2.0 ring_clk = ~ring_clk;
  end

  phobos_dcc dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (4'b0000),
    .scan_out         (scan_out),
    .rb0_cmd_valid    (cmd_valid[0]),
    .rb0_cmd_ready    (cmd_ready[0]),
    .rb0_cmd_data     (cmd_data[0]),
    .rb0_wdata_valid  (wdata_valid[0]),
    .rb0_wdata_ready  (wdata_ready[0]),
    .rb0_wdata_data   (wdata_data[0]),
    .rb0_rdata_valid  (rdata_valid[0]),
    .rb0_rdata_ready  (rdata_ready[0]),
    .rb0_rdata_data   (rdata_data[0]),
    .rb1_cmd_valid    (cmd_valid[1]),
    .rb1_cmd_ready    (cmd_ready[1]),
    .rb1_cmd_data     (cmd_data[1]),
    .rb1_wdata_valid  (wdata_valid[1]),
    .rb1_wdata_ready  (wdata_ready[1]),
    .rb1_wdata_data   (wdata_data[1]),
    .rb1_rdata_valid  (rdata_valid[1]),
    .rb1_rdata_ready  (rdata_ready[1]),
    .rb1_rdata_data   (rdata_data[1]),
    .rb2_cmd_valid    (cmd_valid[2]),
    .rb2_cmd_ready    (cmd_ready[2]),
    .rb2_cmd_data     (cmd_data[2]),
    .rb2_wdata_valid  (wdata_valid[2]),
    .rb2_wdata_ready  (wdata_ready[2]),
    .rb2_wdata_data   (wdata_data[2]),
    .rb2_rdata_valid  (rdata_valid[2]),
    .rb2_rdata_ready  (rdata_ready[2]),
    .rb2_rdata_data   (rdata_data[2]),
    .rb3_cmd_valid    (cmd_valid[3]),
    .rb3_cmd_ready    (cmd_ready[3]),
    .rb3_cmd_data     (cmd_data[3]),
    .rb3_wdata_valid  (wdata_valid[3]),
    .rb3_wdata_ready  (wdata_ready[3]),
    .rb3_wdata_data   (wdata_data[3]),
    .rb3_rdata_valid  (rdata_valid[3]),
    .rb3_rdata_ready  (rdata_ready[3]),
    .rb3_rdata_data   (rdata_data[3]),
    .l2_req_valid     (l2_req_valid),
    .l2_req_write     (l2_req_write),
    .l2_req_addr      (l2_req_addr),
    .l2_req_beats     (l2_req_beats),
    .l2_req_data      (l2_req_data),
    .l2_req_credit    (l2_req_credit),
    .l2_req_link_up   (l2_req_link_up),
    .l2_rsp_valid     (l2_rsp_valid),
    .l2_rsp_data      (512'b0),
    .l2_rsp_credit    (l2_rsp_credit),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data)
  );

  // Check every control output once reset has acted
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > 40) begin
      if (^{cmd_ready[0], cmd_ready[1], cmd_ready[2], cmd_ready[3],
            wdata_ready[0], wdata_ready[1], wdata_ready[2], wdata_ready[3],
            rdata_valid[0], rdata_valid[1], rdata_valid[2], rdata_valid[3],
            l2_req_valid, l2_req_link_up, l2_rsp_credit, ring_out_valid, scan_out} === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("ERROR: cycle %0d: unknown control output: cmd_ready %b%b%b%b wdata_ready %b%b%b%b rdata_valid %b%b%b%b l2_req_valid %b link_up %b rsp_credit %b ring_out_valid %b scan_out %b",
                   cycle, cmd_ready[0], cmd_ready[1], cmd_ready[2], cmd_ready[3],
                   wdata_ready[0], wdata_ready[1], wdata_ready[2], wdata_ready[3],
                   rdata_valid[0], rdata_valid[1], rdata_valid[2], rdata_valid[3],
                   l2_req_valid, l2_req_link_up, l2_rsp_credit, ring_out_valid, scan_out);
      end
      if (l2_req_valid === 1'b1 && l2_req_write === 1'bx)
        $display("ERROR: cycle %0d: l2_req_write unknown on a request beat", cycle);
    end

    // return request credits once the link is up
    if (l2_req_link_up === 1'b1 && credits_given < 8) begin
      l2_req_credit <= 1'b1;
      credits_given = credits_given + 1;
    end else begin
      l2_req_credit <= 1'b0;
    end
    if (rdata_valid[0] === 1'b1 && rdata_ready[0] === 1'b1)
      read_beats = read_beats + 1;
  end

  always @(posedge ring_clk)
    if (ring_out_valid === 1'b1)
      ring_words = ring_words + 1;

  integer r;
  integer b;

  initial begin
    for (r = 0; r < 4; r = r + 1) begin
      cmd_valid[r] = 1'b0;
      cmd_data[r] = 32'b0;
      wdata_valid[r] = 1'b0;
      wdata_data[r] = 256'b0;
      rdata_ready[r] = 1'b1;
    end

    // Hold both resets for twelve ring cycles
    #48.3;
    ring_rst_n = 1'b1;
    #5.4;
    rst_n = 1'b1;
    $display("resets released");
    wait (l2_req_link_up === 1'b1);
    $display("link up at cycle %0d", cycle);

    // Clear tile 5 on RB0, read it back, write a flat tile on RB1
    @(posedge clk);
    cmd_data[0] <= {12'b0, 3'b0, 3'd2, 12'd5, 2'd3};
    cmd_valid[0] <= 1'b1;
    @(posedge clk);
    while (cmd_ready[0] !== 1'b1)
      @(posedge clk);
    cmd_data[0] <= {12'b0, 3'b0, 3'd0, 12'd5, 2'd2};
    @(posedge clk);
    while (cmd_ready[0] !== 1'b1)
      @(posedge clk);
    cmd_valid[0] <= 1'b0;
    cmd_data[1] <= {12'b0, 3'b0, 3'd0, 12'd9, 2'd1};
    cmd_valid[1] <= 1'b1;
    wdata_data[1] <= {8{32'h0012_3456}};
    wdata_valid[1] <= 1'b1;
    b = 0;
    while (b < 32) begin
      @(posedge clk);
      if (cmd_ready[1] === 1'b1)
        cmd_valid[1] <= 1'b0;
      if (wdata_ready[1] === 1'b1)
        b = b + 1;
    end
    wdata_valid[1] <= 1'b0;

    // Read the top's ID through the ring
    @(posedge ring_clk);
    ring_in_data <= {2'b01, 3'd0, 2'b00, 9'h000, 32'h0};
    ring_in_valid <= 1'b1;
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    repeat (400)
      @(posedge clk);

    $display("%0d read beats on RB0, %0d ring words out, %0d unknown samples", read_beats, ring_words, unknown);
    if (unknown == 0 && read_beats == 32 && ring_words == 1)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

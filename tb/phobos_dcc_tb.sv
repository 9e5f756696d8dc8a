// Phobos-DCC top-level testbench

`timescale 1ns/1ps

module phobos_dcc_tb;

  import phobos_dcc_tb_pkg::*;

  // Expected answer to one RB read command
  class read_c;
    int          id;
    logic [11:0] tile;
    bit          either;
    logic [3:0]  meta0;
    logic [3:0]  meta1;
    tile_c       image0;
    tile_c       image1;
  endclass

  // Expected L2 write burst of one RB write command
  class write_c;
    logic [11:0] tile;
    encoding_c   code;
    tile_c       image;
  endclass

  // Encode time of one written tile
  class span_c;
    logic [11:0] tile;
    bit          compressed;
    bit          double_entry;
    longint      first_cyc;
    longint      command_cyc;
    bit          command_seen;
    bit          started;
    int          plane_field;
    int          kept_planes;
    bit          data_at_command;
    int          cycles;
    bit          judged;
    bit          steady;
    bit          after_idle;
    bit          after_raw;
    bit          after_double;
  endclass

  // L2 read answer in flight
  class answer_c;
    int           id;
    int           beats;
    longint       due;
    logic [511:0] data [16];
  endclass

  localparam int MAX_ERRORS = 25;
  localparam int TILE_LIMIT = 40;
  localparam int TILE_LIMIT_NO_DOUBLE = 32;
  localparam int TILE_START_GAP = 3;
  localparam int FIRST_BEAT_NO_PLANE = 4;
  localparam int FIRST_BEAT_ONE_PLANE = 7;
  localparam int HOP_OF_RB [4] = '{1, 2, 4, 3};

  // ---------------------------------------------------------------
  // Clocks, resets, run control
  // ---------------------------------------------------------------

  real period_ns = 1.0;
  real ring_period_ns = 4.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  longint cyc = 0;
  longint ring_cyc = 0;
  int errors = 0;
  int watchdog_cycles = 200000;
  bit verbose = 1'b0;
  logic [31:0] rng_state = 32'h1234_5678;
  string test_name = "workload";

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Start the ring clock at an odd phase to the core clock. A run can move that phase by
  // stretching one half period through ring_stretch_ns.
  real ring_stretch_ns = 0.0;

  initial begin
    real half;
    if (!$value$plusargs("ring_period_ns=%f", ring_period_ns))
      ring_period_ns = 4.0;
    #(1.37);
    forever begin
      half = ring_period_ns / 2.0 + ring_stretch_ns;
      ring_stretch_ns = 0.0;
      #(half) ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk)
    cyc <= cyc + 1;

  always @(posedge ring_clk)
    ring_cyc <= ring_cyc + 1;

  // ---------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------

  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [3:0]   scan_in = 4'b0;
  logic [3:0]   scan_out;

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
  logic [511:0] l2_rsp_data = '0;
  logic         l2_rsp_credit;

  logic         ring_in_valid;
  logic [47:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;

  phobos_dcc dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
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
    .l2_rsp_data      (l2_rsp_data),
    .l2_rsp_credit    (l2_rsp_credit),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data)
  );

  // ---------------------------------------------------------------
  // Reporting and random numbers
  // ---------------------------------------------------------------

  // ---------------------------------------------------------------
  // Expected state of tiles and registers
  // ---------------------------------------------------------------

  logic [3:0]   tile_meta [4096];
  tile_c        tile_image [int];
  logic [23:0]  clear_value [64];
  logic [29:0]  l2_base = '0;
  logic         compress [4];
  int           count_compressed [4];
  int           count_raw [4];
  int           count_read [4];

  // Last burst seen at the L2 for each tile
  tile_c        l2_last_image [int];
  logic [3:0]   l2_last_meta [int];
  int           l2_last_rb [int];

  // ---------------------------------------------------------------
  // RB agents
  // ---------------------------------------------------------------

  logic         cmd_valid_q [4];
  logic [31:0]  cmd_data_q [4];
  logic         wdata_valid_q [4];
  logic [255:0] wdata_data_q [4];
  logic         rdata_ready_q [4];

  logic [31:0]  cmd_queue [4][$];
  logic [255:0] data_queue [4][$];
  read_c        read_queue [4][$];
  write_c       write_queue [4][$];
  int           l2_read_ids [4][$];
  longint       first_beat_cyc [4][$];
  int           beat_budget [4][$];
  span_c        span_queue [4][$];
  span_c        span_now [4];
  longint       span_last_cyc [4];
  bit           span_last_double [4];
  bit           span_last_raw [4];
  span_c        span_command_queue [4][$];

  // Plane beats still due on each command channel
  int           plane_beats_due [4];

  int           cmd_gap [4];
  int           data_gap [4];
  int           ready_pct [4];
  bit           check_stream [4];
  int           data_beats [4];
  int           read_beat [4];
  logic [1:0]   read_match [4];
  bit           read_reported [4];
  bit           read_seen [4];
  longint       read_first_cyc [4];
  longint       read_last_cyc [4];
  int           read_gap_beat [4];
  longint       last_done_cyc [4];
  longint       ready_low_cyc [4];
  bit           junk_fields = 1'b0;
  int           next_read_id = 1;

  // Read bookkeeping by id
  logic [11:0]  id_tile [int];
  logic [3:0]   id_meta0 [int];
  logic [3:0]   id_meta1 [int];
  bit           id_either [int];
  longint       answer_first_cyc [int];
  longint       answer_index_cyc [int];
  int           answer_index_beat [int];
  bit           answer_idle [int];
  int           id_latency [int];

  // Encode time of single tiles
  int           encode_judged = 0;
  int           encode_excluded = 0;
  int           encode_over = 0;
  int           encode_longest = -1;
  int           encode_longest_no_double = -1;

  // Decode latency
  int           latency_max = -1;
  int           latency_count = 0;
  int           stream_count = 0;

  initial begin
    /* verilator unroll_disable */
    for (int r = 0; r < 4; r++) begin
      cmd_valid_q[r] = 1'b0;
      cmd_data_q[r] = '0;
      wdata_valid_q[r] = 1'b0;
      wdata_data_q[r] = '0;
      rdata_ready_q[r] = 1'b0;
      cmd_gap[r] = 0;
      data_gap[r] = 0;
      ready_pct[r] = 100;
      check_stream[r] = 1'b0;
      data_beats[r] = 0;
      read_beat[r] = 0;
      read_match[r] = 2'b11;
      read_reported[r] = 1'b0;
      read_seen[r] = 1'b0;
      read_first_cyc[r] = 0;
      read_last_cyc[r] = 0;
      read_gap_beat[r] = -1;
      last_done_cyc[r] = 0;
      ready_low_cyc[r] = 0;
      span_now[r] = null;
      span_last_cyc[r] = -2;
      span_last_double[r] = 1'b0;
      span_last_raw[r] = 1'b0;
      plane_beats_due[r] = 0;
    end
    bench.reset_model();
  end

  for (genvar r = 0; r < 4; r++) begin : g_rb

    // Drop every valid and ready at once while the core reset is asserted
    assign cmd_valid[r] = cmd_valid_q[r] & rst_n;
    assign cmd_data[r] = cmd_data_q[r];
    assign wdata_valid[r] = wdata_valid_q[r] & rst_n;
    assign wdata_data[r] = wdata_data_q[r];
    assign rdata_ready[r] = rdata_ready_q[r] & rst_n;

    // Command channel
    always @(posedge clk) begin
      logic valid;
      if (!rst_n) begin
        cmd_valid_q[r] <= 1'b0;
        bench.drop_rb_state(r);
      end else begin
        valid = cmd_valid_q[r];
        if (valid && cmd_ready[r]) begin
          bench.command_beat(r, cmd_data_q[r]);
          valid = 1'b0;
        end
        if (!valid && cmd_queue[r].size() > 0 && bench.rnd_below(100) >= cmd_gap[r]) begin
          cmd_data_q[r] <= cmd_queue[r].pop_front();
          valid = 1'b1;
        end
        cmd_valid_q[r] <= valid;
      end
    end

    // Write data channel
    always @(posedge clk) begin
      logic valid;
      if (!rst_n) begin
        wdata_valid_q[r] <= 1'b0;
      end else begin
        // Drop the tile in progress from the encode-time check on any cycle that its RB or the L2 stalls
        if (span_now[r] != null && !(wdata_valid[r] && bench.serviced(r)))
          span_now[r].steady = 1'b0;

        valid = wdata_valid_q[r];
        if (valid && wdata_ready[r]) begin
          if (data_beats[r] % 32 == 0) begin
            first_beat_cyc[r].push_back(cyc);
            bench.span_start(r);
          end
          data_beats[r]++;
          if (data_beats[r] % 32 == 0)
            bench.span_end(r);
          valid = 1'b0;
        end
        if (!valid && data_queue[r].size() > 0 && bench.rnd_below(100) >= data_gap[r]) begin
          wdata_data_q[r] <= data_queue[r].pop_front();
          valid = 1'b1;
        end
        wdata_valid_q[r] <= valid;
      end
    end

    // Read data channel and its checks
    logic         last_valid = 1'b0;
    logic         last_ready = 1'b0;
    logic [255:0] last_data = '0;

    always @(posedge clk) begin
      if (!rst_n) begin
        rdata_ready_q[r] <= 1'b0;
        last_valid <= 1'b0;
      end else begin
        if (!rdata_ready[r])
          ready_low_cyc[r] = cyc;

        // valid held and payload stable until the transfer
        if (last_valid && !last_ready) begin
          if (!rdata_valid[r])
            bench.err($sformatf("RB%0d rdata_valid dropped before the transfer", r));
          else if (rdata_data[r] != last_data)
            bench.err($sformatf("RB%0d rdata_data changed before the transfer", r));
        end
        last_valid <= rdata_valid[r];
        last_ready <= rdata_ready[r];
        last_data <= rdata_data[r];

        // decode latency at the first valid beat of a tile
        if (rdata_valid[r] && read_queue[r].size() > 0 && read_beat[r] == 0 && !read_seen[r]) begin
          int id;
          read_seen[r] = 1'b1;
          read_first_cyc[r] = cyc;
          id = read_queue[r][0].id;
          if (answer_index_cyc.exists(id) && answer_idle[id] && ready_low_cyc[r] < answer_first_cyc[id]) begin
            int latency;
            latency = int'(cyc - answer_index_cyc[id]);
            id_latency[id] = latency;
            latency_count++;
            if (latency > latency_max)
              latency_max = latency;
            if (verbose)
              bench.note($sformatf("RB%0d tile %0d (meta %b, index beat %0d) decode latency %0d",
                                   r, read_queue[r][0].tile, read_queue[r][0].meta0, answer_index_beat[id], latency));
            if (latency > 12)
              bench.err($sformatf("RB%0d tile %0d (meta %b) decode latency %0d cycles, above 12; L2 beat 0 at cycle %0d, index beat %0d at cycle %0d, previous read done at %0d",
                                  r, read_queue[r][0].tile, read_queue[r][0].meta0, latency, answer_first_cyc[id],
                                  answer_index_beat[id], answer_index_cyc[id], last_done_cyc[r]));
          end
        end

        if (rdata_valid[r] && rdata_ready[r]) begin
          if (read_queue[r].size() == 0)
            bench.err($sformatf("RB%0d read beat with no read outstanding", r));
          else
            bench.check_read_beat(r, rdata_data[r]);
        end

        rdata_ready_q[r] <= bench.rnd_below(100) < ready_pct[r];
      end
    end

  end

  // ---------------------------------------------------------------
  // Reset rules at the ports
  // ---------------------------------------------------------------

  int core_reset_edges = 0;
  int ring_reset_edges = 0;
  bit reset_acted = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      core_reset_edges++;
    else
      core_reset_edges = 0;
    if (core_reset_edges >= 6) begin
      reset_acted = 1'b1;
      /* verilator unroll_disable */
      for (int r = 0; r < 4; r++)
        if (cmd_ready[r] || wdata_ready[r] || rdata_valid[r])
          bench.err($sformatf("RB%0d ready or rdata_valid high in core reset", r));
      if (l2_req_valid || l2_req_link_up || l2_rsp_credit)
        bench.err("L2 request, link up or response credit in core reset");
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_reset_edges++;
    else
      ring_reset_edges = 0;
    // The ring registers take their reset values at the fourth edge, so
    // the value sampled at the fifth is the first one that must be low.
    if (ring_reset_edges >= 5 && ring_out_valid)
      bench.err("ring_out_valid high in ring reset");
  end

  // ---------------------------------------------------------------
  // L2 model
  // ---------------------------------------------------------------

  int           l2_credits = 8;
  int           l2_credit_delay = 2;
  int           l2_credit_jitter = 0;
  int           l2_answer_delay = 16;
  int           l2_answer_gap = 0;
  int           l2_second_beat_delay = 0;

  logic [511:0] l2_memory [longint];
  answer_c      answers [$];
  longint       credit_due [$];
  int           credits_to_grant = 0;
  int           request_credits = 0;
  int           response_credits = 0;
  int           answer_sent = 0;
  longint       answer_start_cyc = 0;
  bit           inflight = 1'b0;
  int           inflight_id = 0;
  int           inflight_beat = 0;
  int           inflight_index_beat = 0;
  bit           link_seen_up = 1'b0;
  int           l2_write_beats = 0;
  int           l2_read_requests = 0;
  int           l2_reads_of [int];

  // Write bursts in progress, by tile
  logic [3:0]   burst_mask [int];
  int           burst_next [int];

  // Judge the link only once the core reset has acted
  always @(posedge clk) begin
    if (!l2_req_link_up || !reset_acted) begin
      if (l2_req_valid && reset_acted)
        bench.err("L2 request beat while the link is down");
      if (l2_rsp_credit && reset_acted)
        bench.err("L2 response credit while the link is down");
      answers.delete();
      credit_due.delete();
      burst_mask.delete();
      burst_next.delete();
      credits_to_grant = l2_credits;
      request_credits = 0;
      response_credits = 0;
      answer_sent = 0;
      inflight = 1'b0;
      link_seen_up = 1'b0;
      l2_req_credit <= 1'b0;
      l2_rsp_valid <= 1'b0;
    end else begin
      link_seen_up = 1'b1;

      // request beat, then the credit that the design sampled at this edge
      if (l2_req_valid) begin
        longint due;
        if (request_credits == 0)
          bench.err("L2 request beat sent without a request credit");
        else
          request_credits--;
        due = cyc + l2_credit_delay + bench.rnd_below(l2_credit_jitter + 1);
        if (credit_due.size() > 0 && credit_due[$] > due)
          due = credit_due[$];
        credit_due.push_back(due);
        bench.l2_request();
      end
      if (l2_req_credit)
        request_credits++;

      // return one request credit a cycle
      if (credits_to_grant > 0) begin
        l2_req_credit <= 1'b1;
        credits_to_grant--;
      end else if (credit_due.size() > 0 && credit_due[0] <= cyc) begin
        void'(credit_due.pop_front());
        l2_req_credit <= 1'b1;
      end else begin
        l2_req_credit <= 1'b0;
      end

      // Note the response beat transferred at this edge. Decode latency counts from the tile's first
      // index beat, and only when every earlier read of the slice ended 4 or more cycles before beat 0.
      if (inflight && l2_rsp_valid) begin
        response_credits--;
        if (inflight_id >= 0) begin
          int r;
          int id;
          r = inflight_id >> 24;
          id = inflight_id & 24'hFF_FFFF;
          if (inflight_beat == 0) begin
            answer_first_cyc[id] = cyc;
            answer_index_beat[id] = inflight_index_beat;
            answer_idle[id] = read_queue[r].size() > 0 && read_queue[r][0].id == id && read_beat[r] == 0
                              && last_done_cyc[r] + 4 <= cyc;
          end
          if (inflight_beat == inflight_index_beat)
            answer_index_cyc[id] = cyc;
        end
      end
      inflight = 1'b0;

      if (l2_rsp_credit) begin
        response_credits++;
        if (response_credits > 4)
          bench.err($sformatf("%0d response credits outstanding, more than four", response_credits));
      end

      // next response beat, in request order
      if (answers.size() > 0 && response_credits > 0 && answers[0].due <= cyc && bench.rnd_below(100) >= l2_answer_gap
          && (answer_sent != 1 || cyc >= answer_start_cyc + l2_second_beat_delay)) begin
        if (answer_sent == 0)
          answer_start_cyc = cyc;
        l2_rsp_valid <= 1'b1;
        l2_rsp_data <= answers[0].data[answer_sent];
        inflight = 1'b1;
        inflight_id = answers[0].id;
        inflight_beat = answer_sent;
        inflight_index_beat = answers[0].beats == 3 && answers[0].data[0][3:0] == 4'd8 ? 1 : 0;
        answer_sent++;
        if (answer_sent == answers[0].beats) begin
          void'(answers.pop_front());
          answer_sent = 0;
        end
      end else begin
        l2_rsp_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------
  // Ring master
  // ---------------------------------------------------------------

  logic         ring_in_valid_q = 1'b0;
  logic [47:0]  ring_queue [$];
  logic [47:0]  ring_answers [$];
  logic [47:0]  ring_passed [$];
  longint       ring_passed_cyc [$];
  longint       ring_sent_cyc = 0;

  assign ring_in_valid = ring_in_valid_q;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_in_valid_q <= 1'b0;
      ring_queue.delete();
    end else begin
      if (ring_queue.size() > 0) begin
        ring_in_data <= ring_queue.pop_front();
        ring_in_valid_q <= 1'b1;
        ring_sent_cyc = ring_cyc;
      end else begin
        ring_in_valid_q <= 1'b0;
      end
      if (ring_out_valid) begin
        if (ring_out_data[47:46] == 2'b11) begin
          ring_answers.push_back(ring_out_data);
        end else begin
          ring_passed.push_back(ring_out_data);
          ring_passed_cyc.push_back(ring_cyc);
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Ring node answer probes
  // ---------------------------------------------------------------

  // The answer that a node's core side offers the ring must not change from the rise of the
  // acknowledge until the ring side has captured it. Nothing of this shows at the ports in a
  // zero-delay simulation, so the check looks inside the nodes. Sign-off runs the bench on
  // netlists and forbids that, so the probes are built only with +define+RING_NODE_PROBES.
  bit           node_probes = 1'b0;
  logic         node_ack [5];
  logic [33:0]  node_answer [5];
  logic         node_request [5];
  logic         node_leave [5];
  logic         node_core_rst_n [5];
  bit           window_open [5];
  bit           window_reset [5];
  logic [33:0]  window_answer [5];
  int           windows_captured = 0;
  int           windows_reset = 0;
  int           answer_changes = 0;
  int           captures_changed = 0;

`ifdef RING_NODE_PROBES
  initial node_probes = 1'b1;

`define PROBE_NODE(hop, path) \
  assign node_ack[hop] = path.core_acknowledge; \
  assign node_answer[hop] = {path.core_status, path.core_data}; \
  assign node_request[hop] = path.handshake_request; \
  assign node_leave[hop] = path.handshake_request && (path.ack_synced || !path.core_ready_synced); \
  assign node_core_rst_n[hop] = path.rst_n;

  `PROBE_NODE(0, dut.u_ring_node)
  `PROBE_NODE(1, dut.u_slice_nw.u_ring_node)
  `PROBE_NODE(2, dut.u_slice_sw.u_ring_node)
  `PROBE_NODE(3, dut.u_slice_se.u_ring_node)
  `PROBE_NODE(4, dut.u_slice_ne.u_ring_node)
`undef PROBE_NODE

  for (genvar hop = 0; hop < 5; hop++) begin : g_answer_probe
    logic ack_last = 1'b0;

    initial begin
      window_open[hop] = 1'b0;
      window_reset[hop] = 1'b0;
    end

    // Open a window at the rise of the acknowledge and flag any change of the answer inside it
    always @(posedge clk) begin
      if (window_open[hop]) begin
        if (!node_core_rst_n[hop] && !window_reset[hop]) begin
          window_reset[hop] = 1'b1;
          windows_reset++;
        end
        if (node_answer[hop] != window_answer[hop]) begin
          answer_changes++;
          window_open[hop] = 1'b0;
          if (answer_changes <= 3)
            bench.err($sformatf("ring node hop %0d: answer changed from status %b data %h to status %b data %h after the acknowledge rose and before the ring side captured it%s",
                                hop, window_answer[hop][33:32], window_answer[hop][31:0], node_answer[hop][33:32],
                                node_answer[hop][31:0], window_reset[hop] ? ", in a core reset" : ""));
        end
      end else if (node_ack[hop] && !ack_last) begin
        window_open[hop] = 1'b1;
        window_reset[hop] = 1'b0;
        window_answer[hop] = node_answer[hop];
      end
      ack_last <= node_ack[hop];
    end

    // Close the window at the ring side's capture, or when the ring side no longer waits for it
    always @(posedge ring_clk) begin
      if (window_open[hop] && node_leave[hop]) begin
        window_open[hop] = 1'b0;
        windows_captured++;
        if (node_answer[hop] != window_answer[hop]) begin
          answer_changes++;
          captures_changed++;
          if (answer_changes <= 3)
            bench.err($sformatf("ring node hop %0d: the ring side captured status %b data %h, the answer at the acknowledge was status %b data %h",
                                hop, node_answer[hop][33:32], node_answer[hop][31:0], window_answer[hop][33:32],
                                window_answer[hop][31:0]));
        end
      end else if (window_open[hop] && !node_request[hop]) begin
        window_open[hop] = 1'b0;
      end
    end
  end
`endif

  // Ring reads that met a core reset, and their answers. These are counted in the module and
  // never cleared, because Verilator 5.046 read a task's counter as the value it was cleared to
  // after a loop with delays.
  int           sweep_trials = 0;
  int           sweep_done = 0;
  int           sweep_refused = 0;

  bit           in_flight_done = 1'b0;
  logic [511:0] case_memory [16384];

  // ---------------------------------------------------------------
  // Scoreboard, stimulus and runs
  // ---------------------------------------------------------------

  // The loops below carry unroll_disable because Verilator otherwise unrolls the tile loops,
  // which makes the generated C++ too large to compile in reasonable time.
  class bench_c;

    function automatic void note(string text);
      $display("[%0d] %s", cyc, text);
    endfunction

    function automatic void err(string text);
      errors++;
      $display("[%0d] ERROR: %s", cyc, text);
      if (errors >= MAX_ERRORS) begin
        $display("BENCH FAIL: %0d errors, stopping", errors);
        $finish;
      end
    endfunction

    function automatic logic [31:0] rnd();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 17;
      rng_state ^= rng_state << 5;
      return rng_state;
    endfunction

    function automatic int rnd_below(int limit);
      if (limit <= 1)
        return 0;
      return int'(rnd() % limit);
    endfunction

    function automatic void reset_model();
      /* verilator unroll_disable */
      for (int t = 0; t < 4096; t++)
        tile_meta[t] = 4'b0000;
      tile_image.delete();
      /* verilator unroll_disable */
      for (int e = 0; e < 64; e++)
        clear_value[e] = '0;
      l2_base = '0;
      /* verilator unroll_disable */
      for (int r = 0; r < 4; r++) begin
        compress[r] = 1'b1;
        count_compressed[r] = 0;
        count_raw[r] = 0;
        count_read[r] = 0;
      end
    endfunction

    function automatic tile_c tile_now(int tile);
      logic [3:0] meta;
      logic [11:0] number;
      meta = tile_meta[tile];
      number = 12'(tile);
      if (!meta[3])
        return flat_tile(clear_value[{number[11:9], meta[2:0]}]);
      return tile_image[tile];
    endfunction

    // Take the tile's state from the last burst seen at the L2 (after a race of writes)
    function automatic void follow_l2(int tile);
      if (!l2_last_meta.exists(tile)) begin
        err($sformatf("tile %0d has no L2 write to follow", tile));
        return;
      end
      tile_meta[tile] = l2_last_meta[tile];
      tile_image[tile] = l2_last_image[tile];
    endfunction

    // Spread each RB's tiles over every band, RB r owning tiles r mod 4
    function automatic int tile_of(int r, int k);
      return ((k * 37 + 5) % 1024) * 4 + r;
    endfunction

    function automatic logic [2:0] junk3();
      return junk_fields ? 3'(rnd()) : 3'b000;
    endfunction

    // Queue a write command with its plane beats and data beats
    function automatic void rb_write(int r, int tile, tile_c image, planes_t planes, int plane_count);
      write_c expect_write;
      logic [255:0] beat;
      expect_write = new();
      expect_write.tile = 12'(tile);
      expect_write.image = image;
      expect_write.code = encode_tile(image, planes, plane_count, compress[r]);
      cmd_queue[r].push_back({12'b0, 3'(plane_count), junk3(), 12'(tile), 2'd1});
      /* verilator unroll_disable */
      for (int k = 0; k < plane_count; k++) begin
        if (k < 4) begin
          cmd_queue[r].push_back(planes[64 * k + 32 +: 32]);
          cmd_queue[r].push_back(planes[64 * k +: 32]);
        end else begin
          cmd_queue[r].push_back(rnd());
          cmd_queue[r].push_back(rnd());
        end
      end
      /* verilator unroll_disable */
      for (int b = 0; b < 32; b++) begin
        /* verilator unroll_disable */
        for (int l = 0; l < 8; l++)
          beat[32 * l +: 32] = {8'(rnd()), image.depth[8 * b + l]};
        data_queue[r].push_back(beat);
      end
      write_queue[r].push_back(expect_write);
      expect_span(r, tile, expect_write.code);
      beat_budget[r].push_back(expect_write.code.meta == 4'b1111 ? 0 : expect_write.code.cycles);
      tile_meta[tile] = expect_write.code.meta;
      tile_image[tile] = image;
      if (expect_write.code.meta == 4'b1111)
        count_raw[r]++;
      else
        count_compressed[r]++;
    endfunction

    // ---- encode time of single tiles

    // A tile is judged only when, in every cycle from its first data beat to its last, its RB held
    // write data valid and read ready high and the L2 returned request credits at its nominal pace.
    // The random stall runs therefore drop out tile by tile. Tiles sent raw are not judged.
    function automatic bit serviced(int r);
      return rdata_ready[r] && l2_credit_delay <= 2 && l2_credit_jitter == 0;
    endfunction

    // Queue a tile's span in data order, with whether some beat brings two new entries
    function automatic void expect_span(int r, int tile, encoding_c code);
      span_c span;
      span = new();
      span.tile = 12'(tile);
      span.compressed = code.meta != 4'b1111;
      span.double_entry = code.most_new > 1;
      span.first_cyc = 0;
      span.command_cyc = 0;
      span.command_seen = 1'b0;
      span.started = 1'b0;
      span.plane_field = 0;
      span.kept_planes = 0;
      span.data_at_command = 1'b0;
      span.cycles = 0;
      span.judged = 1'b0;
      span.steady = 1'b0;
      span.after_idle = 1'b0;
      span.after_raw = 1'b0;
      span.after_double = 1'b0;
      span_queue[r].push_back(span);
      span_command_queue[r].push_back(span);
    endfunction

    // Follow the command channel as the slice parses it and note when each write command is taken.
    // Another process samples the data channel at the same edge and may not have noted a first beat
    // of this edge yet, so only a first beat of an earlier cycle counts as data ahead of its command.
    function automatic void command_beat(int r, logic [31:0] word);
      span_c span;
      int planes;
      if (plane_beats_due[r] > 0) begin
        plane_beats_due[r]--;
        return;
      end
      if (word[1:0] != 2'd1)
        return;
      planes = int'(word[19:17]);
      plane_beats_due[r] = 2 * planes;
      if (span_command_queue[r].size() == 0) begin
        err($sformatf("RB%0d write command taken with no write queued", r));
        return;
      end
      span = span_command_queue[r].pop_front();
      span.command_cyc = cyc;
      span.command_seen = 1'b1;
      span.plane_field = planes;
      span.kept_planes = planes < NUM_PLANES ? planes : NUM_PLANES;
      span.data_at_command = span.started
                             || (wdata_valid[r] && data_beats[r] % 32 == 0 && span_queue[r].size() > 0
                                 && span_queue[r][0] == span);
      if (span.started && span.first_cyc < cyc)
        err($sformatf("RB%0d tile %0d: first data beat taken at cycle %0d, ahead of its write command's first beat at cycle %0d",
                      r, span.tile, span.first_cyc, cyc));
    endfunction

    // Time the first data beat of a write after idle whose data was valid from its command's cycle
    function automatic void check_first_beat(string run, int r, span_c span);
      int expected;
      int delay;
      if (!span.command_seen || !span.started) begin
        err($sformatf("%s: RB%0d tile %0d has no write command or first data beat", run, r, span.tile));
        return;
      end
      if (!span.data_at_command) begin
        err($sformatf("%s: RB%0d tile %0d had no write data valid at its write command's first beat", run, r, span.tile));
        return;
      end
      if (span.kept_planes > 1) begin
        err($sformatf("%s: RB%0d tile %0d keeps %0d planes, no first-beat time is given for more than one",
                      run, r, span.tile, span.kept_planes));
        return;
      end
      expected = span.kept_planes == 0 ? FIRST_BEAT_NO_PLANE : FIRST_BEAT_ONE_PLANE;
      delay = int'(span.first_cyc - span.command_cyc);
      note($sformatf("%s: RB%0d tile %0d, planes field %0d, %0d kept: first data beat %0d cycles after the write command's first beat, %0d expected",
                     run, r, span.tile, span.plane_field, span.kept_planes, delay, expected));
      if (delay != expected)
        err($sformatf("%s: RB%0d tile %0d, planes field %0d, %0d kept: first data beat %0d cycles after the write command's first beat, not %0d",
                      run, r, span.tile, span.plane_field, span.kept_planes, delay, expected));
    endfunction

    function automatic void span_start(int r);
      span_now[r] = null;
      if (span_queue[r].size() == 0) begin
        err($sformatf("RB%0d write data beat with no write command queued", r));
        return;
      end
      span_now[r] = span_queue[r].pop_front();
      span_now[r].first_cyc = cyc;
      span_now[r].started = 1'b1;
      span_now[r].steady = serviced(r);
      span_now[r].after_idle = cyc > span_last_cyc[r] + 1;
      span_now[r].after_raw = !span_now[r].after_idle && span_last_raw[r];
      span_now[r].after_double = !span_now[r].after_idle && span_last_double[r];
    endfunction

    // Judge a tile at its last data beat. The count starts at the later of its first data beat and
    // its write command's first beat, and both end cycles are counted.
    function automatic void span_end(int r);
      span_c span;
      longint start;
      int limit;
      string kind;
      string prior;
      string origin;
      span = span_now[r];
      span_now[r] = null;
      span_last_cyc[r] = cyc;
      span_last_double[r] = span != null && span.compressed && span.double_entry;
      span_last_raw[r] = span != null && !span.compressed;
      if (span == null)
        return;
      if (!span.command_seen) begin
        err($sformatf("RB%0d tile %0d: last data beat taken before its write command", r, span.tile));
        return;
      end
      start = span.command_cyc > span.first_cyc ? span.command_cyc : span.first_cyc;
      span.cycles = int'(cyc - start) + 1;
      if (!span.compressed)
        return;
      if (!span.steady) begin
        encode_excluded++;
        return;
      end

      span.judged = 1'b1;
      limit = span.double_entry ? TILE_LIMIT : TILE_LIMIT_NO_DOUBLE;
      encode_judged++;
      if (span.cycles > encode_longest)
        encode_longest = span.cycles;
      if (!span.double_entry && span.cycles > encode_longest_no_double)
        encode_longest_no_double = span.cycles;
      kind = span.double_entry ? "a beat brings two new entries" : "no beat brings two new entries";
      prior = span.after_idle ? ", first tile after idle" : span.after_raw ? ", after a raw tile"
              : span.after_double ? ", after a tile with held beats" : "";
      origin = span.command_cyc > span.first_cyc ? "write command" : "first data beat";
      if (verbose)
        note($sformatf("RB%0d tile %0d: %0d cycles from its %s to its last data beat, %s%s",
                       r, span.tile, span.cycles, origin, kind, prior));
      if (span.cycles > limit) begin
        encode_over++;
        // Name the first few, so that a slow slice cannot end the run through the error limit
        if (encode_over <= 5)
          err($sformatf("RB%0d tile %0d took %0d cycles from its %s (cycle %0d) to its last data beat, limit %0d (%s%s)",
                        r, span.tile, span.cycles, origin, start, limit, kind, prior));
      end
    endfunction

    // Print the longest judged tiles of the run
    function automatic void report_encode_time();
      if (encode_judged == 0 && encode_excluded == 0)
        return;
      note($sformatf("encode time: %0d compressible tiles judged, %0d left out for stalls, %0d over the limit",
                     encode_judged, encode_excluded, encode_over));
      if (encode_longest >= 0)
        $display("FIGURE tile_longest %0d", encode_longest);
      if (encode_longest_no_double >= 0)
        $display("FIGURE tile_longest_no_double %0d", encode_longest_no_double);
      if (encode_over > 5)
        err($sformatf("%0d tiles in all over the encode-time limit", encode_over));
    endfunction

    function automatic void push_read(int r, read_c expect_read);
      cmd_queue[r].push_back({12'b0, junk3(), junk3(), expect_read.tile, 2'd2});
      read_queue[r].push_back(expect_read);
      id_tile[expect_read.id] = expect_read.tile;
      id_meta0[expect_read.id] = expect_read.meta0;
      id_meta1[expect_read.id] = expect_read.meta1;
      id_either[expect_read.id] = expect_read.either;
      if (expect_read.meta0[3] || (expect_read.either && expect_read.meta1[3]))
        l2_read_ids[r].push_back(expect_read.id);
      count_read[r]++;
    endfunction

    // Queue a read that must return the tile's current state
    function automatic void rb_read(int r, int tile);
      read_c expect_read;
      expect_read = new();
      expect_read.id = next_read_id++;
      expect_read.tile = 12'(tile);
      expect_read.either = 1'b0;
      expect_read.meta0 = tile_meta[tile];
      expect_read.meta1 = tile_meta[tile];
      expect_read.image0 = tile_now(tile);
      expect_read.image1 = expect_read.image0;
      push_read(r, expect_read);
    endfunction

    // Queue a read that may return either of two states (an unordered race)
    function automatic void rb_read_either(int r, int tile, tile_c image0, logic [3:0] meta0, tile_c image1, logic [3:0] meta1);
      read_c expect_read;
      expect_read = new();
      expect_read.id = next_read_id++;
      expect_read.tile = 12'(tile);
      expect_read.either = 1'b1;
      expect_read.meta0 = meta0;
      expect_read.meta1 = meta1;
      expect_read.image0 = image0;
      expect_read.image1 = image1;
      push_read(r, expect_read);
    endfunction

    function automatic void rb_clear(int r, int tile, int slot);
      cmd_queue[r].push_back({12'b0, junk3(), 3'(slot), 12'(tile), 2'd3});
      tile_meta[tile] = {1'b0, 3'(slot)};
    endfunction

    // Queue an ignored command, with a planes field that must not pull plane beats
    function automatic void rb_nop(int r);
      cmd_queue[r].push_back({12'b0, 3'(rnd()), 3'(rnd()), 12'(rnd()), 2'd0});
    endfunction

    function automatic void drop_rb_state(int r);
      cmd_queue[r].delete();
      data_queue[r].delete();
      read_queue[r].delete();
      write_queue[r].delete();
      l2_read_ids[r].delete();
      beat_budget[r].delete();
      span_queue[r].delete();
      span_now[r] = null;
      span_last_cyc[r] = -2;
      span_last_double[r] = 1'b0;
      span_last_raw[r] = 1'b0;
      span_command_queue[r].delete();
      plane_beats_due[r] = 0;
      data_beats[r] = 0;
      read_beat[r] = 0;
      read_match[r] = 2'b11;
      read_reported[r] = 1'b0;
      read_seen[r] = 1'b0;
    endfunction

    function automatic void remove_l2_id(int r, int id);
      /* verilator unroll_disable */
      for (int k = 0; k < l2_read_ids[r].size(); k++) begin
        if (l2_read_ids[r][k] == id) begin
          l2_read_ids[r].delete(k);
          return;
        end
      end
    endfunction

    // Check one read-data beat against the head of the RB's expected reads
    function automatic void check_read_beat(int r, logic [255:0] data);
      read_c head;
      int b;
      logic [3:0] meta;
      head = read_queue[r][0];
      b = read_beat[r];
      if (b == 0)
        read_match[r] = head.either ? 2'b11 : 2'b01;
      if (data != expected_beat(head.image0, b))
        read_match[r][0] = 1'b0;
      if (data != expected_beat(head.image1, b))
        read_match[r][1] = 1'b0;
      if (read_match[r] == 2'b00 && !read_reported[r]) begin
        logic [255:0] want;
        want = expected_beat(head.image0, b);
        read_reported[r] = 1'b1;
        /* verilator unroll_disable */
        for (int l = 0; l < 8; l++) begin
          if (data[32 * l +: 32] != want[32 * l +: 32]) begin
            err($sformatf("RB%0d read of tile %0d (id %0d, meta %b) beat %0d lane %0d: expected %h, seen %h",
                          r, head.tile, head.id, head.meta0, b, l,
                          want[32 * l +: 32], data[32 * l +: 32]));
            break;
          end
        end
      end
      if (b == 0)
        read_gap_beat[r] = -1;
      else if (cyc != read_last_cyc[r] + 1 && read_gap_beat[r] < 0)
        read_gap_beat[r] = b;
      read_last_cyc[r] = cyc;
      read_beat[r] = b + 1;
      if (b == 31) begin
        meta = read_match[r][0] ? head.meta0 : head.meta1;
        if (check_stream[r] && meta[3] && meta != 4'b1111 && ready_low_cyc[r] < read_first_cyc[r]) begin
          stream_count++;
          if (cyc - read_first_cyc[r] != 31)
            err($sformatf("RB%0d read of tile %0d (meta %b) took %0d cycles for 32 beats with ready held high, first gap before beat %0d",
                          r, head.tile, meta, cyc - read_first_cyc[r] + 1, read_gap_beat[r]));
        end
        void'(read_queue[r].pop_front());
        remove_l2_id(r, head.id);
        read_beat[r] = 0;
        read_reported[r] = 1'b0;
        read_seen[r] = 1'b0;
        last_done_cyc[r] = cyc;
      end
    endfunction

    // ---- L2 model

    function automatic int attribute_read(int tile, int beats);
      /* verilator unroll_disable */
      for (int r = 0; r < 4; r++) begin
        /* verilator unroll_disable */
        for (int k = 0; k < l2_read_ids[r].size(); k++) begin
          int id;
          bit sure;
          id = l2_read_ids[r][k];
          sure = id_meta0[id][3] && (!id_either[id] || id_meta1[id][3]);
          if (id_tile[id] == tile) begin
            int want0;
            int want1;
            want0 = id_meta0[id] == 4'b1010 ? 2 : id_meta0[id] == 4'b1011 ? 3 : id_meta0[id] == 4'b1111 ? 16 : 0;
            want1 = id_meta1[id] == 4'b1010 ? 2 : id_meta1[id] == 4'b1011 ? 3 : id_meta1[id] == 4'b1111 ? 16 : 0;
            if (beats != want0 && !(id_either[id] && beats == want1))
              err($sformatf("L2 read of tile %0d asks %0d beats, metadata %b says %0d", tile, beats, id_meta0[id], want0));
            /* verilator unroll_disable */
            for (int d = 0; d <= k; d++)
              void'(l2_read_ids[r].pop_front());
            return (r << 24) | id;
          end
          if (sure)
            break;
        end
      end
      err($sformatf("L2 read of tile %0d (%0d beats) matches no outstanding RB read", tile, beats));
      return -1;
    endfunction

    function automatic void check_write_beat(int tile, int beat, logic [511:0] data);
      logic [3:0] mask;
      logic [3:0] heads;
      if (beat == 0) begin
        if (burst_mask.exists(tile))
          err($sformatf("L2 write of tile %0d starts while its previous burst is in progress", tile));
        mask = '0;
        heads = '0;
        /* verilator unroll_disable */
        for (int r = 0; r < 4; r++) begin
          if (write_queue[r].size() > 0 && write_queue[r][0].tile == tile) begin
            heads[r] = 1'b1;
            if (write_queue[r][0].code.beat[0] == data)
              mask[r] = 1'b1;
          end
        end
        if (heads == 0) begin
          err($sformatf("L2 write of tile %0d matches no RB write waiting for the L2", tile));
          return;
        end
        if (mask == 0) begin
          report_write_mismatch(heads, tile, 0, data);
          mask = heads;
        end
        burst_mask[tile] = mask;
        burst_next[tile] = 1;
      end else begin
        if (!burst_mask.exists(tile)) begin
          err($sformatf("stale L2 write beat %0d of tile %0d with no burst in progress", beat, tile));
          return;
        end
        if (beat != burst_next[tile])
          err($sformatf("L2 write of tile %0d: beat %0d where beat %0d was due", tile, beat, burst_next[tile]));
        mask = burst_mask[tile];
        /* verilator unroll_disable */
        for (int r = 0; r < 4; r++)
          if (mask[r] && (write_queue[r].size() == 0 || write_queue[r][0].code.beats <= beat
                          || write_queue[r][0].code.beat[beat] != data))
            mask[r] = 1'b0;
        if (mask == 0) begin
          report_write_mismatch(burst_mask[tile], tile, beat, data);
          mask = burst_mask[tile];
        end
        burst_mask[tile] = mask;
        burst_next[tile] = beat + 1;
      end

      // finish the burst on the last beat of a matching write
      /* verilator unroll_disable */
      for (int r = 0; r < 4; r++) begin
        if (mask[r] && write_queue[r].size() > 0 && write_queue[r][0].code.beats == beat + 1) begin
          l2_last_image[tile] = write_queue[r][0].image;
          l2_last_meta[tile] = write_queue[r][0].code.meta;
          l2_last_rb[tile] = r;
          void'(write_queue[r].pop_front());
          burst_mask.delete(tile);
          burst_next.delete(tile);
          break;
        end
      end
    endfunction

    function automatic void report_write_mismatch(logic [3:0] heads, int tile, int beat, logic [511:0] data);
      /* verilator unroll_disable */
      for (int r = 0; r < 4; r++) begin
        if (heads[r] && write_queue[r].size() > 0) begin
          logic [511:0] want;
          want = write_queue[r][0].code.beat[beat];
          /* verilator unroll_disable */
          for (int w = 0; w < 16; w++) begin
            if (want[32 * w +: 32] != data[32 * w +: 32]) begin
              err($sformatf("L2 write of tile %0d from RB%0d beat %0d word %0d: expected %h, seen %h (meta %b, %0d entries, %0d beats)",
                            tile, r, beat, w, want[32 * w +: 32], data[32 * w +: 32], write_queue[r][0].code.meta,
                            write_queue[r][0].code.entries, write_queue[r][0].code.beats));
              return;
            end
          end
          if (write_queue[r][0].code.beats <= beat)
            err($sformatf("L2 write of tile %0d from RB%0d: beat %0d past the %0d-beat encoding",
                          tile, r, beat, write_queue[r][0].code.beats));
          return;
        end
      end
    endfunction

    function automatic void l2_request();
      logic [39:0] offset;
      int tile;
      int beat;
      offset = l2_req_addr - {l2_base, 10'b0};
      tile = int'(offset[21:10]);
      beat = int'(offset[9:6]);
      if (offset[39:22] != 0)
        err($sformatf("L2 address %h lies outside the tile space at base %h", l2_req_addr, l2_base));
      if (l2_req_write) begin
        l2_write_beats++;
        if (l2_req_beats != 0 || offset[5:0] != 0)
          err($sformatf("L2 write beat at %h with beats field %0d", l2_req_addr, l2_req_beats));
        l2_memory[longint'(l2_req_addr[39:6])] = l2_req_data;
        if (rst_n)
          check_write_beat(tile, beat, l2_req_data);
      end else begin
        answer_c answer;
        int owner;
        answer = new();
        l2_read_requests++;
      if (!l2_reads_of.exists(tile))
        l2_reads_of[tile] = 0;
      l2_reads_of[tile]++;
        if (offset[9:0] != 0)
          err($sformatf("L2 read at %h is not tile aligned", l2_req_addr));
        if (burst_mask.exists(tile))
          err($sformatf("L2 read of tile %0d during its write burst", tile));
        answer.beats = int'(l2_req_beats) + 1;
        answer.due = cyc + l2_answer_delay;
        /* verilator unroll_disable */
        for (int j = 0; j < 16; j++)
          answer.data[j] = '0;
        /* verilator unroll_disable */
        for (int j = 0; j < answer.beats; j++) begin
          longint key;
          key = longint'(l2_req_addr[39:6]) + j;
          if (l2_memory.exists(key))
            answer.data[j] = l2_memory[key];
          else if (rst_n)
            err($sformatf("L2 read of tile %0d beat %0d, never written", tile, j));
        end
        owner = rst_n ? attribute_read(tile, answer.beats) : -1;
        answer.id = owner;
        answers.push_back(answer);
      end
    endfunction

    function automatic logic [47:0] ring_word(logic [1:0] kind, int hop, int address, logic [31:0] value);
      return {kind, 3'(hop), 2'b00, 9'(address), value};
    endfunction

    // ---- ring master

    // Wait for the answer to an address; false when none came
    task automatic ring_wait(int address, int limit, output logic [47:0] word, output bit answered);
      longint start;
      start = ring_cyc;
      answered = 1'b0;
      while (!answered && ring_cyc < start + limit) begin
        @(posedge ring_clk);
        /* verilator unroll_disable */
        for (int k = 0; k < ring_answers.size(); k++) begin
          if (ring_answers[k][40:32] == 9'(address)) begin
            word = ring_answers[k];
            ring_answers.delete(k);
            answered = 1'b1;
            break;
          end
        end
      end
      if (answered && word[45:43] != 3'b000)
        err($sformatf("ring answer %h has a nonzero hop field", word));
    endtask

    task automatic ring_access(logic [1:0] kind, int hop, int address, logic [31:0] value,
                               output logic [1:0] status, output logic [31:0] data, output bit answered);
      logic [47:0] word;
      ring_queue.push_back(ring_word(kind, hop, address, value));
      ring_wait(address, 400, word, answered);
      status = word[42:41];
      data = word[31:0];
      if (!answered)
        status = 2'bxx;
      else if (kind == 2'b10 && data != 0)
        err($sformatf("ring write answer to hop %0d address %h carries data %h", hop, address, data));
    endtask

    task automatic ring_read(int hop, int address, logic [31:0] expected, logic [1:0] want = 2'b00);
      logic [1:0] status;
      logic [31:0] data;
      bit answered;
      ring_access(2'b01, hop, address, 0, status, data, answered);
      if (!answered)
        err($sformatf("ring read of hop %0d address %h not answered", hop, address));
      else if (status != want)
        err($sformatf("ring read of hop %0d address %h: status %b, expected %b", hop, address, status, want));
      else if (want == 2'b00 && data != expected)
        err($sformatf("ring read of hop %0d address %h: %h, expected %h", hop, address, data, expected));
    endtask

    task automatic ring_write(int hop, int address, logic [31:0] value, logic [1:0] want = 2'b00);
      logic [1:0] status;
      logic [31:0] data;
      bit answered;
      ring_access(2'b10, hop, address, value, status, data, answered);
      if (!answered)
        err($sformatf("ring write of hop %0d address %h not answered", hop, address));
      else if (status != want)
        err($sformatf("ring write of hop %0d address %h: status %b, expected %b", hop, address, status, want));
    endtask

    task automatic set_compress(int r, bit value);
      ring_write(HOP_OF_RB[r], 9'h001, {31'b0, value});
      compress[r] = value;
    endtask

    task automatic set_base(logic [29:0] value);
      ring_write(0, 9'h001, {2'b11, value});
      l2_base = value;
    endtask

    task automatic set_clear_value(int entry, logic [23:0] depth);
      ring_write(0, 9'h040 + entry, {8'(rnd()), depth});
      clear_value[entry] = depth;
    endtask

    task automatic check_counters();
      /* verilator unroll_disable */
      for (int r = 0; r < 4; r++) begin
        ring_read(HOP_OF_RB[r], 9'h002, 32'(count_compressed[r]));
        ring_read(HOP_OF_RB[r], 9'h003, 32'(count_raw[r]));
        ring_read(HOP_OF_RB[r], 9'h004, 32'(count_read[r]));
      end
    endtask

    // ---- tile generators

    function automatic planes_t random_planes();
      planes_t planes;
      /* verilator unroll_disable */
      for (int k = 0; k < 4; k++) begin
        logic [15:0] dx;
        logic [15:0] dy;
        dx = 16'(rnd_below(2048)) - 16'd1024;
        dy = 16'(rnd_below(2048)) - 16'd1024;
        if (rnd_below(6) == 0) begin
          dx = 16'(rnd());
          dy = 16'(rnd());
        end
        planes[64 * k +: 64] = {rnd(), dx, dy};
      end
      return planes;
    endfunction

    // A tile of the given number of keys, planes first; crowd lets a beat bring several new keys,
    // and a ninth key can be forced into the last lane of one beat to overflow the palette there
    function automatic tile_c make_tile(int keys, int plane_keys, planes_t planes, bit crowd, int overflow_beat);
      tile_c samples;
      logic [23:0] value [9];
      int first [9];
      int lane_key [8];
      int total;
      samples = new();
      total = keys + (overflow_beat >= 0 ? 1 : 0);
      /* verilator unroll_disable */
      for (int e = 0; e < 9; e++)
        value[e] = 24'(rnd());
      first[0] = 0;
      /* verilator unroll_disable */
      for (int e = 1; e < keys; e++)
        first[e] = crowd ? rnd_below(32) : (e * 32) / keys + rnd_below(32 / keys);
      if (overflow_beat >= 0)
        first[keys] = overflow_beat;
      /* verilator unroll_disable */
      for (int b = 0; b < 32; b++) begin
        /* verilator unroll_disable */
        for (int l = 0; l < 8; l++)
          lane_key[l] = -1;
        if (overflow_beat == b)
          lane_key[7] = keys;
        /* verilator unroll_disable */
        for (int e = 0; e < keys; e++) begin
          if (first[e] == b) begin
            int lane;
            lane = rnd_below(8);
            /* verilator unroll_disable */
            for (int tries = 0; tries < 8 && lane_key[lane] >= 0; tries++)
              lane = (lane + 1) % 8;
            if (lane_key[lane] < 0)
              lane_key[lane] = e;
          end
        end
        /* verilator unroll_disable */
        for (int l = 0; l < 8; l++) begin
          if (lane_key[l] < 0) begin
            int e;
            e = rnd_below(keys);
            /* verilator unroll_disable */
            for (int tries = 0; tries < 16 && first[e] > b; tries++)
              e = rnd_below(keys);
            lane_key[l] = first[e] > b ? 0 : e;
          end
        end
        /* verilator unroll_disable */
        for (int l = 0; l < 8; l++) begin
          int i;
          int e;
          i = 8 * b + l;
          e = lane_key[l];
          samples.depth[i] = e < plane_keys ? plane_at(planes[64 * e +: 64], i) : value[e];
        end
      end
      return samples;
    endfunction

    // Depth bands in sample order, each starting at a random sample
    function automatic tile_c make_bands(int bands);
      tile_c samples;
      int start [9];
      logic [23:0] depth [9];
      int band;
      samples = new();
      /* verilator unroll_disable */
      for (int k = 0; k < bands; k++) begin
        start[k] = k == 0 ? 0 : k * (256 / bands) + rnd_below(16);
        depth[k] = 24'(rnd());
      end
      start[bands] = 256;
      band = 0;
      /* verilator unroll_disable */
      for (int i = 0; i < 256; i++) begin
        while (band + 1 < bands && i >= start[band + 1])
          band++;
        samples.depth[i] = depth[band];
      end
      return samples;
    endfunction

    // Plane 0 becomes palette entry 'position' after that many values in beat 0, then recurs in every beat
    function automatic tile_c make_plane_at(planes_t planes, int position);
      tile_c samples;
      logic [23:0] value [8];
      samples = new();
      /* verilator unroll_disable */
      for (int e = 0; e < 8; e++)
        value[e] = 24'(rnd());
      /* verilator unroll_disable */
      for (int i = 0; i < 256; i++) begin
        int key;
        if (i <= position)
          key = i;
        else if (i % 8 == 7)
          key = position;
        else
          key = rnd_below(position + 1);
        samples.depth[i] = key == position ? plane_at(planes[63:0], i) : value[key];
      end
      return samples;
    endfunction

    function automatic tile_c make_noise();
      tile_c samples;
      samples = new();
      /* verilator unroll_disable */
      for (int i = 0; i < 256; i++)
        samples.depth[i] = 24'(rnd());
      return samples;
    endfunction

    // Planes of a command that the design matches samples against
    function automatic int tested_planes(int plane_count);
      return plane_count < NUM_PLANES ? plane_count : NUM_PLANES;
    endfunction

    // Write one tile of a named kind. Kinds 5 and 6 are raw and every other kind is compressible,
    // because samples lie on tested planes only and planes past NUM_PLANES are merely sent.
    function automatic void write_kind(int r, int tile, int kind);
      planes_t planes;
      int plane_count;
      tile_c image;
      planes = random_planes();
      plane_count = 0;
      case (kind)
        0: image = make_bands(2 + rnd_below(7));
        1: begin
          plane_count = 1 + rnd_below(2);
          image = make_tile(2 + rnd_below(5), tested_planes(plane_count), planes, 1'b0, -1);
        end
        2: image = make_tile(3 + rnd_below(6), 0, planes, 1'b1, -1);
        3: image = flat_tile(24'(rnd()));
        4: begin
          plane_count = 2 + rnd_below(6);
          image = make_tile(8, tested_planes(plane_count), planes, 1'b1, -1);
        end
        5: image = make_tile(8, 0, planes, 1'b1, 31);
        6: image = make_noise();
        default: begin
          plane_count = rnd_below(8);
          image = make_tile(1 + rnd_below(8), tested_planes(plane_count), planes, rnd_below(2) == 1, -1);
        end
      endcase
      rb_write(r, tile, image, planes, plane_count);
    endfunction

    // ---- sequencing helpers

    function automatic bit idle();
      /* verilator unroll_disable */
      for (int r = 0; r < 4; r++)
        if (cmd_queue[r].size() != 0 || data_queue[r].size() != 0 || read_queue[r].size() != 0
            || write_queue[r].size() != 0 || cmd_valid_q[r] || wdata_valid_q[r])
          return 1'b0;
      return answers.size() == 0;
    endfunction

    task automatic wait_idle(int limit = 30000);
      longint start;
      start = cyc;
      while (!idle() && cyc < start + limit)
        @(posedge clk);
      if (!idle()) begin
        /* verilator unroll_disable */
        for (int r = 0; r < 4; r++)
          err($sformatf("not idle after %0d cycles: RB%0d has %0d command beats, %0d data beats, %0d reads, %0d L2 writes waiting",
                        limit, r, cmd_queue[r].size() + cmd_valid_q[r], data_queue[r].size() + wdata_valid_q[r],
                        read_queue[r].size(), write_queue[r].size()));
        drop_all();
      end
      repeat (60)
        @(posedge clk);
    endtask

    function automatic void drop_all();
      /* verilator unroll_disable */
      for (int r = 0; r < 4; r++)
        drop_rb_state(r);
    endfunction

    task automatic wait_reads(int r, int limit = 5000);
      longint start;
      start = cyc;
      while (read_queue[r].size() != 0 && cyc < start + limit)
        @(posedge clk);
      if (read_queue[r].size() != 0)
        err($sformatf("RB%0d reads not done after %0d cycles", r, limit));
    endtask

    task automatic wait_link(int limit = 5000);
      longint start;
      start = cyc;
      while (!l2_req_link_up && cyc < start + limit)
        @(posedge clk);
      if (!l2_req_link_up)
        err($sformatf("link not up %0d cycles after reset", limit));
      repeat (10)
        @(posedge clk);
    endtask

    // Assert the core reset between edges; the RB agents drop their state with it
    task automatic core_reset_assert();
      #(period_ns * 0.3);
      rst_n = 1'b0;
      reset_model();
    endtask

    task automatic core_reset_release();
      @(posedge clk);
      #(period_ns * 0.41);
      rst_n = 1'b1;
    endtask

    task automatic ring_reset_assert();
      @(posedge ring_clk);
      #(ring_period_ns * 0.27);
      ring_rst_n = 1'b0;
    endtask

    task automatic ring_reset_release();
      @(posedge ring_clk);
      #(ring_period_ns * 0.63);
      ring_rst_n = 1'b1;
    endtask

    task automatic serial_reads(int r, int tiles[$], int gap);
      foreach (tiles[k]) begin
        rb_read(r, tiles[k]);
        wait_reads(r);
        repeat (rnd_below(gap + 1))
          @(posedge clk);
      end
    endtask

    // Flag a tile that the generator meant to be compressed, or raw, and that is not
    function automatic void expect_stored(string run, int tile, bit raw);
      if ((tile_meta[tile] == 4'b1111) != raw || !tile_meta[tile][3])
        err($sformatf("%s: tile %0d has metadata %b, expected %s", run, tile, tile_meta[tile], raw ? "raw" : "compressed"));
    endfunction

    function automatic real tile_cycles(int r, int from);
      int last;
      last = first_beat_cyc[r].size() - 1;
      if (last - from < 1)
        return 0.0;
      return real'(first_beat_cyc[r][last] - first_beat_cyc[r][from]) / real'(last - from);
    endfunction

    function automatic void default_knobs();
      /* verilator unroll_disable */
      for (int r = 0; r < 4; r++) begin
        cmd_gap[r] = 0;
        data_gap[r] = 0;
        ready_pct[r] = 100;
        check_stream[r] = 1'b0;
      end
      l2_credit_delay = 2;
      l2_credit_jitter = 0;
      l2_answer_delay = 16;
      l2_answer_gap = 0;
      l2_second_beat_delay = 0;
      junk_fields = 1'b0;
    endfunction

    // Let the L2 hold more request credits. Credits are never taken back while the link is up,
    // so the new total stands until the end of the run.
    function automatic void raise_request_credits(int total);
      if (total > l2_credits) begin
        credits_to_grant += total - l2_credits;
        l2_credits = total;
      end
    endfunction

    // ---- runs

    // Sustained workload: compressible tiles on all four slices, then serial reads
    task automatic run_workload();
      int tiles [4][$];
      int workload_kinds [8] = '{1, 0, 1, 2, 1, 3, 4, 1};
      real worst;
      note("workload: four slices write 16 compressible tiles each, write data always valid");
      /* verilator unroll_disable */
      for (int r = 0; r < 4; r++) begin
        first_beat_cyc[r].delete();
        beat_budget[r].delete();
      end
      /* verilator unroll_disable */
      for (int k = 0; k < 16; k++)
        for (int r = 0; r < 4; r++) begin
          tiles[r].push_back(tile_of(r, k));
          write_kind(r, tile_of(r, k), workload_kinds[(k + r) % 8]);
          expect_stored("workload", tile_of(r, k), 1'b0);
        end
      wait_idle();
      worst = 0.0;
      /* verilator unroll_disable */
      for (int r = 0; r < 4; r++) begin
        if (verbose)
          for (int k = 0; k + 1 < first_beat_cyc[r].size(); k++)
            note($sformatf("RB%0d tile %0d: %0d cycles, merge %0d", r, k, first_beat_cyc[r][k + 1] - first_beat_cyc[r][k],
                           k < beat_budget[r].size() ? beat_budget[r][k] : -1));
        note($sformatf("RB%0d: %0d tiles, %0.2f cycles per tile", r, first_beat_cyc[r].size(), tile_cycles(r, 0)));
        if (tile_cycles(r, 0) > worst)
          worst = tile_cycles(r, 0);
      end
      $display("FIGURE tile_cycles %0.2f", worst);
      if (worst > 40.0 || worst == 0.0)
        err($sformatf("worst slice takes %0.2f cycles per compressible tile, limit 40", worst));

      note("workload: read back, one read at a time per slice");
      latency_max = -1;
      latency_count = 0;
      fork
        serial_reads(0, tiles[0], 6);
        serial_reads(1, tiles[1], 6);
        serial_reads(2, tiles[2], 6);
        serial_reads(3, tiles[3], 6);
      join
      wait_idle();
      note($sformatf("workload: %0d tiles qualified for decode latency", latency_count));
      $display("FIGURE decode_latency %0d", latency_max);
      if (latency_count < 16)
        err($sformatf("only %0d tiles qualified for the decode latency", latency_count));
      note("workload: counters");
      check_counters();
    endtask

    // Encode rate with every command carrying planes, some beyond the tested ones
    task automatic run_planes();
      int plane_kinds [4] = '{0, 1, 3, 4};
      note("planes: four slices write 20 compressible tiles each, commands with 0 to 7 planes in random order");
      /* verilator unroll_disable */
      for (int r = 0; r < 4; r++) begin
        first_beat_cyc[r].delete();
        beat_budget[r].delete();
      end
      /* verilator unroll_disable */
      for (int k = 0; k < 20; k++)
        for (int r = 0; r < 4; r++) begin
          write_kind(r, tile_of(r, k), plane_kinds[rnd_below(4)]);
          expect_stored("planes", tile_of(r, k), 1'b0);
        end
      wait_idle();
      /* verilator unroll_disable */
      for (int r = 0; r < 4; r++) begin
        if (verbose)
          for (int k = 0; k + 1 < first_beat_cyc[r].size(); k++)
            note($sformatf("RB%0d tile %0d: %0d cycles, merge %0d", r, k, first_beat_cyc[r][k + 1] - first_beat_cyc[r][k],
                           k < beat_budget[r].size() ? beat_budget[r][k] : -1));
        note($sformatf("RB%0d: %0.2f cycles per tile", r, tile_cycles(r, 0)));
        if (tile_cycles(r, 0) > 40.0 || tile_cycles(r, 0) == 0.0)
          err($sformatf("RB%0d takes %0.2f cycles per compressible tile with planes, limit 40", r, tile_cycles(r, 0)));
      end
      /* verilator unroll_disable */
      for (int k = 0; k < 20; k++)
        for (int r = 0; r < 4; r++)
          rb_read((r + 1) % 4, tile_of(r, k));
      wait_idle();

      // A later sample of the plane must find its entry in whatever place the plane entered the palette
      note("planes: plane 0 enters the palette as entry 0 to 7 and recurs in every later beat");
      /* verilator unroll_disable */
      for (int position = 0; position < 8; position++)
        for (int r = 0; r < 4; r++) begin
          planes_t planes;
          planes = random_planes();
          rb_write(r, tile_of(r, 30 + position), make_plane_at(planes, position), planes, 1 + rnd_below(3));
          expect_stored("planes", tile_of(r, 30 + position), 1'b0);
          if (tile_meta[tile_of(r, 30 + position)] != (position < 3 ? 4'b1010 : 4'b1011))
            err($sformatf("planes: tile with the plane as entry %0d has metadata %b", position, tile_meta[tile_of(r, 30 + position)]));
        end
      wait_idle();
      /* verilator unroll_disable */
      for (int position = 0; position < 8; position++)
        for (int r = 0; r < 4; r++)
          rb_read(r, tile_of(r, 30 + position));
      wait_idle();
      check_counters();
    endtask

    // Raw fallback, overflow on the last beat, compress disabled, and the R7 mix
    task automatic run_raw();
      int tiles [4][$];
      planes_t planes;
      note("raw: overflow on the last beat, noise, eight keys, ignored planes");
      /* verilator unroll_disable */
      for (int k = 0; k < 4; k++) begin
        /* verilator unroll_disable */
        for (int r = 0; r < 4; r++) begin
          int tile;
          tile = tile_of(r, k);
          tiles[r].push_back(tile);
          case (k)
            0: write_kind(r, tile, 5);
            1: write_kind(r, tile, 6);
            2: write_kind(r, tile, 4);
            default: begin
              tile_c image;
              int ignored;
              image = new();
              planes = random_planes();
              ignored = NUM_PLANES + r % 2;
              planes[64 * ignored +: 64] = {32'h4000_0000 + rnd_below(1 << 20), 16'd300, 16'hFF00};
              /* verilator unroll_disable */
              for (int i = 0; i < 256; i++)
                image.depth[i] = plane_at(planes[64 * ignored +: 64], i);
              rb_write(r, tile, image, planes, ignored + 1);
            end
          endcase
          expect_stored("raw", tile, k != 2);
        end
      end
      /* verilator unroll_disable */
      for (int r = 0; r < 4; r++)
        foreach (tiles[r][k])
          rb_read(r, tiles[r][k]);
      wait_idle();

      note("raw: compress cleared through CONTROL on SW and NE");
      set_compress(1, 1'b0);
      set_compress(2, 1'b0);
      /* verilator unroll_disable */
      for (int k = 4; k < 8; k++)
        for (int r = 0; r < 4; r++) begin
          tiles[r].push_back(tile_of(r, k));
          write_kind(r, tile_of(r, k), k % 4);
        end
      wait_idle();
      /* verilator unroll_disable */
      for (int r = 0; r < 4; r++)
        foreach (tiles[r][k])
          rb_read(r, tiles[r][k]);
      wait_idle();
      check_counters();
      set_compress(1, 1'b1);
      set_compress(2, 1'b1);

      note("raw: incompressible tiles on NW and SW, compressible on NE and SE");
      /* verilator unroll_disable */
      for (int r = 0; r < 4; r++) begin
        first_beat_cyc[r].delete();
        beat_budget[r].delete();
      end
      /* verilator unroll_disable */
      for (int k = 8; k < 20; k++)
        for (int r = 0; r < 4; r++) begin
          write_kind(r, tile_of(r, k), r < 2 ? 5 + (k % 2) : k % 4);
          expect_stored("raw", tile_of(r, k), r < 2);
        end
      wait_idle();
      /* verilator unroll_disable */
      for (int r = 0; r < 4; r++) begin
        note($sformatf("RB%0d: %0.2f cycles per tile", r, tile_cycles(r, 0)));
        if (r >= 2 && (tile_cycles(r, 0) > 40.0 || tile_cycles(r, 0) == 0.0))
          err($sformatf("RB%0d takes %0.2f cycles per compressible tile beside raw traffic, limit 40", r, tile_cycles(r, 0)));
      end
      /* verilator unroll_disable */
      for (int k = 8; k < 20; k++)
        for (int r = 0; r < 4; r++)
          rb_read(r, tile_of(r, k));
      wait_idle();
      check_counters();
    endtask

    // Raw and compressible tiles in turn on all four RBs, no reads. The first section alternates
    // them; the second sends three raw tiles ahead of each compressible one.
    task automatic run_raw_mix();
      raise_request_credits(255);
      l2_credit_delay = 0;
      /* verilator unroll_disable */
      for (int section = 0; section < 2; section++) begin
        span_c spans [$];
        string name;
        int run_length;
        run_length = section == 0 ? 1 : 3;
        name = section == 0 ? "raw_mix, one raw tile each" : "raw_mix, three raw tiles each";
        note($sformatf("%s: every RB writes 16 tiles back to back, compressible tiles of one to eight entries", name));
        /* verilator unroll_disable */
        for (int k = 0; k < 16; k++)
          for (int r = 0; r < 4; r++) begin
            int tile;
            tile = tile_of(r, 360 + 16 * section + k);
            if (k % (run_length + 1) != run_length) begin
              rb_write(r, tile, make_noise(), random_planes(), 0);
              expect_stored("raw_mix", tile, 1'b1);
            end else begin
              planes_t planes;
              planes = random_planes();
              rb_write(r, tile, make_tile(1 + rnd_below(8), 0, planes, rnd_below(2) == 1, -1), planes, 0);
              expect_stored("raw_mix", tile, 1'b0);
              spans.push_back(span_queue[r][$]);
            end
          end
        wait_idle();
        /* verilator unroll_disable */
        for (int k = 0; k < spans.size(); k++) begin
          string kind;
          kind = spans[k].double_entry ? "a beat brings two new entries" : "no beat brings two new entries";
          if (!spans[k].judged)
            kind = {kind, ", not judged"};
          if (verbose || spans[k].cycles > (spans[k].double_entry ? TILE_LIMIT : TILE_LIMIT_NO_DOUBLE))
            note($sformatf("raw_mix: RB%0d tile %0d: %0d cycles, %s", k % 4, spans[k].tile, spans[k].cycles, kind));
        end
        judge_spans(name, spans, spans.size());
      end
      default_knobs();
    endtask

    // Clear tiles, the clear-value table, and clear answers among L2 answers
    task automatic run_clear();
      int tile;
      note("clear: table entries through the ring, parity read back");
      /* verilator unroll_disable */
      for (int band = 0; band < 8; band++) begin
        set_clear_value(band * 8 + band, 24'(rnd()));
        set_clear_value(band * 8 + (band + 3) % 8, 24'(rnd()));
      end
      set_clear_value(8 * 5 + 1, 24'hFFFFFF);
      /* verilator unroll_disable */
      for (int e = 0; e < 64; e += 3)
        ring_read(0, 9'h040 + e, {4'b0, parity_of(clear_value[e]), clear_value[e]});
      ring_read(0, 9'h040 + 41, {4'b0, parity_of(clear_value[41]), clear_value[41]});

      note("clear: reads of never-written tiles and clear commands in every band");
      /* verilator unroll_disable */
      for (int band = 0; band < 8; band++)
        for (int r = 0; r < 4; r++) begin
          tile = band * 512 + 16 * r + 1;
          rb_read(r, tile);
          rb_clear(r, tile, (band + r) % 8);
          rb_read(r, tile);
          rb_clear(r, tile + 4, (band + 3) % 8);
          rb_read(r, tile + 4);
        end
      wait_idle();

      note("clear: write, clear, read; clear, write, read on one slice");
      /* verilator unroll_disable */
      for (int r = 0; r < 4; r++) begin
        tile = tile_of(r, 3);
        write_kind(r, tile, r);
        rb_clear(r, tile, 7);
        rb_read(r, tile);
        rb_clear(r, tile + 4, 2);
        write_kind(r, tile + 4, 2);
        rb_read(r, tile + 4);
      end
      wait_idle();

      note("clear: a new table entry is used by later clear reads");
      tile = 5 * 512 + 17;
      rb_clear(1, tile, 1);
      wait_idle();
      set_clear_value(8 * 5 + 1, 24'h00A5A5);
      rb_read(1, tile);
      rb_read(2, tile);
      wait_idle();

      note("clear: compressed then clear reads on NW with slow L2 answers, more than 16 clear reads queued");
      write_kind(0, tile_of(0, 40), 1);
      write_kind(0, tile_of(0, 41), 4);
      wait_idle();
      l2_answer_delay = 60;
      rb_read(0, tile_of(0, 40));
      /* verilator unroll_disable */
      for (int k = 0; k < 20; k++)
        rb_read(0, 7 * 512 + 4 * k + 2);
      rb_read(0, tile_of(0, 41));
      rb_read(0, 6 * 512 + 6);
      rb_read(0, tile_of(0, 40));
      wait_idle();
      l2_answer_delay = 16;
      check_counters();
    endtask

    // Read after write and cross-slice order on one tile, and the R3 and two-slice cases
    task automatic run_order();
      int reads_before;
      int tile;
      tile_c old_image;
      logic [3:0] old_meta;
      tile_c new_image;
      logic [3:0] new_meta;
      int other;

      note("order: write, read, write, clear, read, write, read on one slice back to back");
      /* verilator unroll_disable */
      for (int r = 0; r < 4; r++) begin
        tile = tile_of(r, 1);
        write_kind(r, tile, 1);
        rb_read(r, tile);
        write_kind(r, tile, 2);
        rb_clear(r, tile, 3);
        rb_read(r, tile);
        write_kind(r, tile, 0);
        write_kind(r, tile_of(r, 2), 3);
        rb_read(r, tile);
        rb_read(r, tile_of(r, 2));
      end
      wait_idle();

      note("order: a read passes earlier writes of other tiles");
      /* verilator unroll_disable */
      for (int r = 0; r < 4; r++) begin
        write_kind(r, tile_of(r, 4), 6);
        write_kind(r, tile_of(r, 5), 6);
        rb_read(r, tile_of(r, 1));
        rb_read(r, tile_of(r, 4));
      end
      wait_idle();

      note("order: write on one slice, read, clear and read on the others");
      tile = tile_of(0, 9);
      write_kind(0, tile, 2);
      wait_idle();
      rb_read(1, tile);
      rb_read(3, tile);
      wait_idle();
      rb_clear(2, tile, 6);
      wait_idle();
      rb_read(3, tile);
      rb_read(0, tile);
      wait_idle();

      note("order: two slices write one tile in the same cycle");
      tile = tile_of(1, 12);
      write_kind(0, tile, 3);
      write_kind(1, tile, 3);
      wait_idle();
      follow_l2(tile);
      note($sformatf("order: RB%0d's write landed last", l2_last_rb[tile]));
      rb_read(2, tile);
      rb_read(3, tile);
      wait_idle();

      note("order: two slices read a tile in the cycle a third writes it");
      old_image = tile_now(tile);
      old_meta = tile_meta[tile];
      write_kind(0, tile, 1);
      new_image = tile_now(tile);
      new_meta = tile_meta[tile];
      rb_read_either(2, tile, old_image, old_meta, new_image, new_meta);
      rb_read_either(3, tile, old_image, old_meta, new_image, new_meta);
      wait_idle();

      note("order: a clear and a write of one tile in the same cycle");
      rb_clear(3, tile, 5);
      old_image = tile_now(tile);
      old_meta = tile_meta[tile];
      write_kind(1, tile, 2);
      new_image = tile_now(tile);
      new_meta = tile_meta[tile];
      wait_idle();
      rb_read_either(0, tile, old_image, old_meta, new_image, new_meta);
      wait_idle();
      write_kind(1, tile, 0);
      wait_idle();
      rb_read(2, tile);
      wait_idle();

      note("order: NW's read waits for decode room while SE and NW write the tile");
      tile = tile_of(0, 20);
      rb_write(0, tile, make_tile(6, 0, random_planes(), 1'b0, -1), random_planes(), 0);
      write_kind(0, tile_of(0, 21), 6);
      write_kind(0, tile_of(0, 22), 5);
      wait_idle();
      if (tile_meta[tile] != 4'b1011)
        err("order: the waiting tile is not a three-beat tile");
      reads_before = l2_reads_of.exists(tile) ? l2_reads_of[tile] : 0;
      ready_pct[0] = 0;
      rb_read(0, tile_of(0, 21));
      rb_read(0, tile_of(0, 22));
      rb_read(0, tile);
      repeat (300)
        @(posedge clk);
      if (l2_reads_of.exists(tile) && l2_reads_of[tile] > reads_before)
        err("order: NW's read of the tile reached the L2 at once, so it never waited for decode room");
      write_kind(3, tile, 6);
      write_kind(0, tile, 2);
      repeat (300)
        @(posedge clk);
      ready_pct[0] = 100;
      wait_idle();
      follow_l2(tile);
      note($sformatf("order: RB%0d's write of the tile landed last", l2_last_rb[tile]));
      rb_read(1, tile);
      wait_idle();

      note("order: two slices each write a tile and read the other's during the bursts");
      tile = tile_of(0, 30);
      other = tile_of(1, 30);
      write_kind(0, tile, 6);
      write_kind(1, other, 6);
      wait_idle();
      /* verilator unroll_disable */
      for (int round = 0; round < 3; round++) begin
        tile_c image_a;
        tile_c image_b;
        logic [3:0] meta_a;
        logic [3:0] meta_b;
        image_a = tile_now(tile);
        meta_a = tile_meta[tile];
        image_b = tile_now(other);
        meta_b = tile_meta[other];
        write_kind(0, tile, round == 0 ? 6 : round);
        write_kind(1, other, round == 1 ? 6 : round + 2);
        repeat (20 + 8 * round)
          @(posedge clk);
        rb_read_either(0, other, image_b, meta_b, tile_now(other), tile_meta[other]);
        rb_read_either(1, tile, image_a, meta_a, tile_now(tile), tile_meta[tile]);
        wait_idle();
      end
    endtask

    // Back-pressure on every ready, and the R2 and thirteen-read cases
    task automatic run_backpressure();
      int tiles [$];
      note("backpressure: random gaps on commands and data, random read ready, slow L2 credits and answers");
      /* verilator unroll_disable */
      for (int r = 0; r < 4; r++) begin
        cmd_gap[r] = 30;
        data_gap[r] = 30;
        ready_pct[r] = 45;
      end
      l2_credit_delay = 4;
      l2_credit_jitter = 12;
      l2_answer_delay = 30;
      l2_answer_gap = 40;
      junk_fields = 1'b1;
      /* verilator unroll_disable */
      for (int k = 0; k < 12; k++)
        for (int r = 0; r < 4; r++) begin
          int tile;
          tile = tile_of(r, k % 5);
          case (rnd_below(8))
            0: rb_clear(r, tile, rnd_below(8));
            1: rb_nop(r);
            2, 3, 4: write_kind(r, tile, rnd_below(8));
            default: rb_read(r, tile);
          endcase
          rb_read(r, tile_of(r, rnd_below(5)));
        end
      wait_idle();

      note("backpressure: NW sends 13 reads, three raw tiles then ten compressed");
      default_knobs();
      /* verilator unroll_disable */
      for (int k = 0; k < 13; k++) begin
        tiles.push_back(tile_of(0, 40 + k));
        write_kind(0, tile_of(0, 40 + k), k < 3 ? 6 : 1 + (k % 3));
      end
      wait_idle();
      ready_pct[0] = 60;
      l2_answer_delay = 40;
      foreach (tiles[k])
        rb_read(0, tiles[k]);
      wait_idle();
      ready_pct[0] = 0;
      foreach (tiles[k])
        rb_read(0, tiles[k]);
      repeat (400)
        @(posedge clk);
      ready_pct[0] = 100;
      wait_idle();

      note("backpressure: SW read ready held high, 32 beats in 32 cycles");
      default_knobs();
      tiles.delete();
      /* verilator unroll_disable */
      for (int k = 0; k < 12; k++) begin
        tiles.push_back(tile_of(1, 60 + k));
        write_kind(1, tile_of(1, 60 + k), k % 3 == 0 ? 4 : k % 3);
      end
      wait_idle();
      foreach (tiles[k])
        expect_stored("backpressure", tiles[k], 1'b0);
      check_stream[1] = 1'b1;
      stream_count = 0;
      serial_reads(1, tiles, 8);
      serial_reads(1, tiles, 2);
      wait_idle();
      note($sformatf("backpressure: %0d of %0d compressed reads streamed with ready held high", stream_count, 2 * tiles.size()));
      if (stream_count != 2 * tiles.size())
        err($sformatf("only %0d of %0d compressed reads streamed with ready held high", stream_count, 2 * tiles.size()));
      check_stream[1] = 1'b0;
      foreach (tiles[k])
        rb_read(1, tiles[k]);
      wait_idle();
      check_counters();
    endtask

    // Read a slice counter across the core reset; either answer is legal, but one must come
    task automatic in_flight_read();
      logic [1:0] status;
      logic [31:0] data;
      bit answered;
      ring_access(2'b01, 4, 9'h004, 0, status, data, answered);
      if (!answered)
        err("ring access in flight at the core reset not answered");
      else if (status != 2'b01 && status != 2'b00)
        err($sformatf("ring access in flight at the core reset: status %b", status));
      in_flight_done = 1'b1;
    endtask

    // Core reset alone in mid-traffic
    task automatic run_core_reset();
      int tiles [4][$];
      logic [1:0] status;
      logic [31:0] data;
      bit answered;

      note("core reset: registers away from their reset values, tiles written");
      set_base(30'h155);
      set_compress(1, 1'b0);
      set_clear_value(0, 24'h123456);
      /* verilator unroll_disable */
      for (int k = 0; k < 4; k++)
        for (int r = 0; r < 4; r++) begin
          tiles[r].push_back(tile_of(r, k));
          write_kind(r, tile_of(r, k), k == 3 ? 6 : k);
        end
      wait_idle();

      note("core reset: traffic with reads outstanding and a raw burst under way");
      l2_answer_delay = 40;
      /* verilator unroll_disable */
      for (int k = 0; k < 6; k++)
        for (int r = 0; r < 4; r++) begin
          if (r == 0)
            write_kind(r, tile_of(r, 10 + k), 6);
          else
            rb_read(r, tiles[r][k % 4]);
          if (r == 2)
            write_kind(r, tile_of(r, 10 + k), 1);
        end
      /* verilator unroll_disable */
      for (int wait_cycles = 0; wait_cycles < 5000 && !(data_beats[0] >= 160 + 10 && data_beats[0] % 32 == 10); wait_cycles++)
        @(posedge clk);
      if (data_beats[0] % 32 != 10)
        err("core reset: NW never reached data beat 10 of a tile");
      note($sformatf("core reset: NW is at data beat %0d of its tile; ring read in flight", data_beats[0] % 32));
      in_flight_done = 1'b0;
      fork
        in_flight_read();
      join_none
      repeat (3)
        @(posedge ring_clk);
      @(posedge clk);
      if (read_queue[1].size() == 0 && read_queue[3].size() == 0)
        err("core reset: no read outstanding when the reset is asserted");
      core_reset_assert();
      note($sformatf("core reset: asserted with %0d L2 write bursts under way and %0d, %0d, %0d reads outstanding on SW, NE, SE",
                     burst_mask.size(), read_queue[1].size(), read_queue[2].size(), read_queue[3].size()));
      repeat (12)
        @(posedge ring_clk);
      /* verilator unroll_disable */
      for (int hop = 0; hop < 5; hop++)
        ring_read(hop, 9'h000, 0, 2'b01);
      ring_write(2, 9'h001, 0, 2'b01);
      repeat (4)
        @(posedge ring_clk);
      if (!in_flight_done)
        err("core reset: the in-flight ring access is still open");

      // Release with an access on every interface in the first cycle after
      core_reset_release();
      note("core reset: released");
      rb_read(1, tiles[1][0]);
      rb_write(0, tile_of(0, 30), make_bands(5), random_planes(), 0);
      rb_read(0, tile_of(0, 30));
      rb_read(2, tiles[0][1]);
      rb_clear(3, tiles[3][1], 4);
      rb_read(3, tiles[3][1]);
      ring_access(2'b01, 0, 9'h001, 0, status, data, answered);
      if (!answered)
        err("core reset: ring read of L2_BASE in the first cycle after reset not answered");
      else if (status == 2'b00 && data != 0)
        err($sformatf("core reset: L2_BASE reads %h after reset", data));
      else if (status != 2'b00 && status != 2'b01)
        err($sformatf("core reset: ring read of L2_BASE after reset: status %b", status));
      note($sformatf("core reset: first ring access after reset answered with status %b", status));
      wait_link();
      wait_idle();

      note("core reset: registers at reset values, every tile clear");
      ring_read(0, 9'h001, 0);
      ring_read(0, 9'h002, 3);
      ring_read(2, 9'h001, 1);
      ring_read(0, 9'h040, 0);
      /* verilator unroll_disable */
      for (int r = 0; r < 4; r++)
        foreach (tiles[r][k])
          rb_read((r + k) % 4, tiles[r][k]);
      /* verilator unroll_disable */
      for (int k = 10; k < 16; k++)
        rb_read(0, tile_of(0, k));
      wait_idle();

      note("core reset: tiles after a reset 10 beats into a burst are not shifted");
      /* verilator unroll_disable */
      for (int k = 0; k < 3; k++) begin
        write_kind(0, tile_of(0, 31 + k), k);
        rb_read(0, tile_of(0, 31 + k));
      end
      wait_idle();
      check_counters();
    endtask

    // Send a ring read at a ring edge; the word enters the ring at the next one. A read of the top's
    // node reads L2_BASE, which is loaded with ones first because every core reset clears it.
    task automatic ring_send_read(int hop, int address);
      if (hop == 0)
        set_base(30'h3FFF_FFFF);
      ring_answers.delete();
      @(posedge ring_clk);
      #(ring_period_ns * 0.25);
      ring_queue.push_back(ring_word(2'b01, hop, address, 0));
      @(posedge ring_clk);
    endtask

    // Clk cycles from a read's entry into the ring to its node's acknowledge (with the probes) and to its answer
    task automatic ring_read_timing(int hop, int address, output int ack_after, output int answer_after);
      longint sent;
      ack_after = -1;
      answer_after = -1;
      ring_send_read(hop, address);
      sent = cyc;
      while (answer_after < 0 && cyc < sent + 400) begin
        @(posedge clk);
        if (node_probes && ack_after < 0 && node_ack[hop] === 1'b1)
          ack_after = int'(cyc - sent);
        /* verilator unroll_disable */
        for (int k = 0; k < ring_answers.size(); k++) begin
          if (ring_answers[k][40:32] == 9'(address)) begin
            answer_after = int'(cyc - sent);
            ring_answers.delete(k);
            break;
          end
        end
      end
      if (answer_after < 0)
        err($sformatf("ring read of hop %0d address %h not answered", hop, address));
    endtask

    // A ring read that meets a core reset asserted 'offset' clk cycles after the read entered the ring.
    // Either answer is legal, but it must be whole: done with the register's value, or in reset with zero.
    task automatic ring_read_in_reset(int hop, int address, logic [31:0] value, int offset);
      logic [47:0] word;
      logic [1:0] status;
      bit answered;
      ring_send_read(hop, address);
      repeat (offset)
        @(posedge clk);
      core_reset_assert();
      repeat (12)
        @(posedge ring_clk);
      ring_wait(address, 100, word, answered);
      core_reset_release();
      wait_link();
      status = word[42:41];
      sweep_trials++;
      if (answered && status == 2'b00)
        sweep_done++;
      if (answered && status == 2'b01)
        sweep_refused++;
      if (!answered) begin
        err($sformatf("ring read of hop %0d with the core reset %0d cycles behind it not answered", hop, offset));
      end else if (status == 2'b00 && word[31:0] != value) begin
        err($sformatf("ring read of hop %0d with the core reset %0d cycles behind it: done with data %h, the register holds %h",
                      hop, offset, word[31:0], value));
      end else if (status == 2'b01 && word[31:0] != 0) begin
        err($sformatf("ring read of hop %0d with the core reset %0d cycles behind it: in reset with data %h", hop, offset, word[31:0]));
      end else if (status != 2'b00 && status != 2'b01) begin
        err($sformatf("ring read of hop %0d with the core reset %0d cycles behind it: status %b", hop, offset, status));
      end
    endtask

    // Core resets that meet a ring read of L2_BASE at the top's node and of ID at NW's, at several phases of
    // the ring clock. The fine sweep places the reset around the node's acknowledge and needs the probes;
    // the coarse one spans the whole access.
    task automatic ring_reset_sweep(bit fine);
      int windows;
      int reset_before;
      int changed;
      int captured;
      windows = windows_reset;
      /* verilator unroll_disable */
      for (int hop = 0; hop <= 1; hop++) begin
        int address;
        logic [31:0] value;
        address = hop == 0 ? 9'h001 : 9'h000;
        value = hop == 0 ? 32'h3FFF_FFFF : 32'h0DCC_0001;
        /* verilator unroll_disable */
        for (int phase = 0; phase < (fine ? 4 : 2); phase++) begin
          int ack_after;
          int answer_after;
          int first;
          int last;
          if (phase > 0) begin
            ring_stretch_ns = fine ? 0.25 : 0.5;
            repeat (3)
              @(posedge ring_clk);
          end
          ring_read_timing(hop, address, ack_after, answer_after);
          if (node_probes)
            note($sformatf("ring core reset: hop %0d, phase step %0d: acknowledge %0d and answer %0d cycles after the read enters the ring",
                           hop, phase, ack_after, answer_after));
          else
            note($sformatf("ring core reset: hop %0d, phase step %0d: answer %0d cycles after the read enters the ring",
                           hop, phase, answer_after));
          if (fine && ack_after < 0)
            err($sformatf("ring core reset: no acknowledge seen at hop %0d", hop));
          first = fine ? ack_after - 6 : answer_after - 64;
          last = fine ? ack_after + 8 : answer_after - 4;
          reset_before = windows_reset;
          changed = answer_changes;
          captured = captures_changed;
          /* verilator unroll_disable */
          for (int offset = first < 0 ? 0 : first; offset <= last; offset += fine ? 1 : 4)
            ring_read_in_reset(hop, address, value, offset);
          if (node_probes)
            note($sformatf("ring core reset: hop %0d, phase step %0d: %0d resets inside an acknowledge window, %0d answers changed inside one, %0d of them captured changed",
                           hop, phase, windows_reset - reset_before, answer_changes - changed, captures_changed - captured));
        end
      end
      note($sformatf("ring core reset: %0d reads met a core reset, %0d answered done, %0d in reset",
                     sweep_trials, sweep_done, sweep_refused));
      if (fine && windows_reset == windows)
        err("ring core reset: no core reset fell inside an acknowledge window");
    endtask

    // Core reset about two ring cycles after a node's acknowledge, at the top's node and at NW's
    task automatic run_ring_core_reset();
      note("ring core reset: core resets around the acknowledge of a ring read, four phases of the ring clock");
      if (!node_probes) begin
        err("ring core reset: the answer check needs the ring node probes, build the bench with +define+RING_NODE_PROBES");
        return;
      end
      ring_reset_sweep(1'b1);
    endtask

    // Ring reset alone in mid-traffic
    task automatic run_ring_reset();
      logic [1:0] status;
      logic [31:0] data;
      bit answered;
      int first;
      note("ring reset: registers away from their reset values");
      set_base(30'h2A5);
      set_compress(2, 1'b0);
      set_clear_value(9, 24'h0F0F0F);
      set_clear_value(63, 24'hABCDEF);

      note("ring reset: traffic on every slice, a ring read in flight");
      /* verilator unroll_disable */
      for (int k = 0; k < 8; k++)
        for (int r = 0; r < 4; r++) begin
          write_kind(r, tile_of(r, k), k % 4);
          rb_read(r, tile_of(r, k));
          if (k == 3)
            rb_clear(r, 512 + 8 * k + r, 1);
        end
      repeat (300)
        @(posedge clk);
      ring_queue.push_back(ring_word(2'b01, 3, 9'h000, 0));
      repeat (2)
        @(posedge ring_clk);
      ring_reset_assert();
      note("ring reset: asserted");
      repeat (12)
        @(posedge ring_clk);
      ring_reset_release();

      // Send reads of four top registers in the first four ring cycles after the release. The reset
      // synchronizer may drop the earliest words, since the ring has no ready, but the third must be taken.
      ring_queue.push_back(ring_word(2'b01, 0, 9'h001, 0));
      ring_queue.push_back(ring_word(2'b01, 0, 9'h002, 0));
      ring_queue.push_back(ring_word(2'b01, 0, 9'h000, 0));
      ring_queue.push_back(ring_word(2'b01, 0, 9'h049, 0));
      first = -1;
      /* verilator unroll_disable */
      for (int k = 0; k < 4; k++) begin
        logic [47:0] word;
        ring_wait(k == 0 ? 9'h001 : k == 1 ? 9'h002 : k == 2 ? 9'h000 : 9'h049, k == 0 ? 200 : 1, word, answered);
        if (!answered || word[42:41] == 2'b11)
          continue;
        if (word[42:41] != 2'b00)
          err($sformatf("ring reset: word %0d after the release answered with status %b", k, word[42:41]));
        else if (first < 0)
          first = k;
        else
          err($sformatf("ring reset: word %0d after the release done while the node should be busy", k));
        if (word[42:41] == 2'b00 && word[31:0] != (k == 0 ? {2'b00, l2_base} : k == 1 ? 32'h3 : k == 2 ? 32'h0DCC1001
                                                   : {4'b0, parity_of(24'h0F0F0F), 24'h0F0F0F}))
          err($sformatf("ring reset: word %0d after the release read %h", k, word[31:0]));
      end
      if (first < 0 || first > 2)
        err($sformatf("ring reset: no ring word taken in the first three ring cycles after the release"));
      else
        note($sformatf("ring reset: released; the word sent in ring cycle %0d after the release was the first taken", first + 1));
      wait_idle();

      note("ring reset: no register changed");
      /* verilator unroll_disable */
      for (int r = 0; r < 4; r++)
        ring_read(HOP_OF_RB[r], 9'h001, {31'b0, compress[r]});
      ring_read(0, 9'h040 + 9, {4'b0, parity_of(24'h0F0F0F), 24'h0F0F0F});
      ring_read(0, 9'h040 + 63, {4'b0, parity_of(24'hABCDEF), 24'hABCDEF});
      check_counters();
      /* verilator unroll_disable */
      for (int k = 0; k < 8; k++)
        for (int r = 0; r < 4; r++) begin
          write_kind(r, tile_of(r, 20 + k), k % 4);
          rb_read(r, tile_of(r, 20 + k));
        end
      rb_read(0, 512 + 8 * 3 + 0);
      wait_idle();
      if (ring_answers.size() != 0)
        err($sformatf("ring reset: %0d answers appeared for the access lost in the reset", ring_answers.size()));

      // Slow the core clock so that the handshake of an access outlasts the ring reset. The clocks are
      // asynchronous, so the access must still be lost at every node, the first one included.
      /* verilator unroll_disable */
      for (int hop = 1; hop <= 4; hop++)
        ring_lost_in_slow_core(hop);
    endtask

    // Ring reset of the minimum length while a node's access waits for a core clocked at 50 MHz
    task automatic ring_lost_in_slow_core(int hop);
      real nominal;
      logic [47:0] word;
      bit answered;
      note($sformatf("ring reset: a read taken by hop %0d, core clock at 20 ns, eight-cycle ring reset", hop));
      nominal = period_ns;
      period_ns = 20.0;
      repeat (4)
        @(posedge clk);
      ring_answers.delete();
      ring_queue.push_back(ring_word(2'b01, hop, 9'h003, 0));
      while (ring_queue.size() != 0)
        @(posedge ring_clk);
      repeat (2 * hop + 1)
        @(posedge ring_clk);
      #(ring_period_ns * 0.27);
      ring_rst_n = 1'b0;
      repeat (8)
        @(posedge ring_clk);
      #(ring_period_ns * 0.5);
      ring_rst_n = 1'b1;
      ring_wait(9'h003, 120, word, answered);
      if (answered)
        err($sformatf("ring reset: the read taken by hop %0d before the reset was answered after it (%h)", hop, word));
      ring_read(hop, 9'h000, 32'h0DCC0001);
      period_ns = nominal;
      repeat (4)
        @(posedge clk);
    endtask

    // Ring access to every node
    task automatic run_ring();
      logic [1:0] status;
      logic [31:0] data;
      logic [47:0] word;
      bit answered;
      longint start;
      note("ring: ID and CONTROL of every node");
      ring_read(0, 9'h000, 32'h0DCC1001);
      /* verilator unroll_disable */
      for (int hop = 1; hop <= 4; hop++) begin
        ring_read(hop, 9'h000, 32'h0DCC0001);
        ring_read(hop, 9'h001, 32'h1);
      end
      ring_read(0, 9'h002, 32'h3);
      ring_read(0, 9'h001, 32'h0);

      note("ring: read-only writes ignored, unused bits read zero");
      ring_write(1, 9'h000, 32'hFFFF_FFFF);
      ring_read(1, 9'h000, 32'h0DCC0001);
      ring_write(0, 9'h000, 32'h1234_5678);
      ring_read(0, 9'h000, 32'h0DCC1001);
      ring_write(0, 9'h002, 32'h0);
      ring_read(0, 9'h002, 32'h3);
      ring_write(3, 9'h004, 32'h55);
      ring_read(3, 9'h004, 32'h0);
      ring_write(3, 9'h001, 32'hFFFF_FFFE);
      ring_read(3, 9'h001, 32'h0);
      ring_write(3, 9'h001, 32'hFFFF_FFFF);
      ring_read(3, 9'h001, 32'h1);
      ring_write(0, 9'h001, 32'hFFFF_FFFF);
      ring_read(0, 9'h001, 32'h3FFF_FFFF);
      ring_write(0, 9'h07F, 32'hFFFF_FFFF);
      ring_read(0, 9'h07F, {4'b0, parity_of(24'hFFFFFF), 24'hFFFFFF});
      clear_value[63] = 24'hFFFFFF;
      ring_write(0, 9'h040, 32'hA5_12_34_56);
      ring_read(0, 9'h040, {4'b0, parity_of(24'h123456), 24'h123456});
      clear_value[0] = 24'h123456;

      note("ring: addresses with no register");
      ring_read(0, 9'h003, 0, 2'b10);
      ring_read(0, 9'h03F, 0, 2'b10);
      ring_read(0, 9'h080, 0, 2'b10);
      ring_write(0, 9'h1FF, 32'h1, 2'b10);
      /* verilator unroll_disable */
      for (int hop = 1; hop <= 4; hop++) begin
        ring_read(hop, 9'h005, 0, 2'b10);
        ring_read(hop, 9'h040, 0, 2'b10);
      end
      ring_write(4, 9'h100, 32'h1, 2'b10);

      note("ring: a second request to a busy node");
      /* verilator unroll_disable */
      for (int hop = 0; hop <= 4; hop++) begin
        ring_queue.push_back(ring_word(2'b01, hop, 9'h000, 0));
        ring_queue.push_back(ring_word(2'b01, hop, 9'h002, 0));
        ring_wait(9'h002, 400, word, answered);
        if (!answered || word[42:41] != 2'b11)
          err($sformatf("ring: second request to busy hop %0d answered %b (status %b)", hop, answered, word[42:41]));
        ring_wait(9'h000, 400, word, answered);
        if (!answered || word[42:41] != 2'b00 || word[31:0] != (hop == 0 ? 32'h0DCC1001 : 32'h0DCC0001))
          err($sformatf("ring: first request to busy hop %0d answered %b with %h", hop, answered, word));
      end

      note("ring: requests past the last node, and passed words");
      /* verilator unroll_disable */
      for (int hop = 5; hop <= 7; hop++) begin
        ring_passed.delete();
        ring_passed_cyc.delete();
        ring_queue.push_back(ring_word(hop == 6 ? 2'b10 : 2'b01, hop, 9'h011, 32'hC0FFEE00 + hop));
        start = ring_cyc;
        while (ring_passed.size() == 0 && ring_cyc < start + 100)
          @(posedge ring_clk);
        if (ring_passed.size() == 0) begin
          err($sformatf("ring: request with hop %0d never left the ring", hop));
        end else begin
          word = ring_passed[0];
          if (word != ring_word(hop == 6 ? 2'b10 : 2'b01, hop - 5, 9'h011, 32'hC0FFEE00 + hop))
            err($sformatf("ring: request with hop %0d left as %h", hop, word));
          note($sformatf("ring: hop %0d request left after %0d ring cycles", hop, ring_passed_cyc[0] - ring_sent_cyc));
          if (ring_passed_cyc[0] - ring_sent_cyc < 5 || ring_passed_cyc[0] - ring_sent_cyc > 11)
            err($sformatf("ring: %0d ring cycles through five nodes", ring_passed_cyc[0] - ring_sent_cyc));
        end
      end
      ring_passed.delete();
      ring_queue.push_back(ring_word(2'b00, 0, 9'h000, 32'h600D_F00D));
      start = ring_cyc;
      while (ring_passed.size() == 0 && ring_cyc < start + 100)
        @(posedge ring_clk);
      if (ring_passed.size() == 0 || ring_passed[0] != ring_word(2'b00, 0, 9'h000, 32'h600D_F00D))
        err("ring: a word of kind 00 did not pass unchanged");
      ring_passed.delete();
      if (ring_answers.size() != 0)
        err($sformatf("ring: %0d answers to requests that should not be answered", ring_answers.size()));

      note("ring: counters after traffic, L2_BASE moves the tiles");
      set_base(30'h3_0201);
      set_compress(0, 1'b0);
      /* verilator unroll_disable */
      for (int k = 0; k < 3; k++)
        for (int r = 0; r < 4; r++) begin
          write_kind(r, tile_of(r, k), k == 2 ? 6 : k);
          rb_read(r, tile_of(r, k));
          rb_clear(r, tile_of(r, 10 + k), 2);
          rb_read(r, tile_of(r, 10 + k));
        end
      wait_idle();
      check_counters();
      ring_write(2, 9'h002, 32'h7);
      ring_read(2, 9'h002, 32'(count_compressed[1]));

      note("ring: every node answers 'core in reset' while the core is reset");
      @(posedge clk);
      core_reset_assert();
      repeat (8)
        @(posedge ring_clk);
      /* verilator unroll_disable */
      for (int hop = 0; hop <= 4; hop++) begin
        ring_read(hop, 9'h000, 0, 2'b01);
        ring_write(hop, 9'h001, 32'h0, 2'b01);
      end
      core_reset_release();
      wait_link();
      ring_read(0, 9'h002, 32'h3);
      ring_read(0, 9'h001, 32'h0);
      ring_read(0, 9'h040, 32'h0);
      /* verilator unroll_disable */
      for (int hop = 1; hop <= 4; hop++) begin
        ring_read(hop, 9'h001, 32'h1);
        ring_read(hop, 9'h002, 32'h0);
      end
    endtask

    function automatic void case_names(ref string names[$]);
      int fd;
      string line;
      fd = $fopen("tests/cases/INDEX.txt", "r");
      if (fd == 0) begin
        err("tests/cases/INDEX.txt is missing");
        return;
      end
      while ($fgets(line, fd) > 0) begin
        /* verilator unroll_disable */
        for (int i = 0; i + 5 <= line.len(); i++) begin
          if (line.substr(i, i + 4) == ".memh") begin
            int s;
            string name;
            bit known;
            s = i;
            while (s > 0 && line.getc(s - 1) != " " && line.getc(s - 1) != "\t" && line.getc(s - 1) != ":"
                   && line.getc(s - 1) != "|" && line.getc(s - 1) != "," && line.getc(s - 1) != "`")
              s--;
            name = line.substr(s, i + 4);
            if (name.len() < 12 || name.substr(0, 11) != "tests/cases/")
              name = {"tests/cases/", name};
            known = 1'b0;
            foreach (names[k])
              if (names[k] == name)
                known = 1'b1;
            if (!known)
              names.push_back(name);
          end
        end
      end
      $fclose(fd);
    endfunction

    task automatic run_cases();
      string names [$];
      int total;
      int sent [4];
      int checked;
      planes_t planes;
      case_names(names);
      if (names.size() == 0)
        err("no case files listed in tests/cases/INDEX.txt");
      total = 0;
      checked = 0;
      /* verilator unroll_disable */
      for (int r = 0; r < 4; r++) begin
        sent[r] = 0;
        first_beat_cyc[r].delete();
        beat_budget[r].delete();
      end

      // two passes: compress set on every slice, then cleared on SE
      /* verilator unroll_disable */
      for (int pass = 0; pass < 2; pass++) begin
        if (pass == 1)
          set_compress(3, 1'b0);
        /* verilator unroll_disable */
        for (int group = 0; group < 2; group++)
        foreach (names[f]) begin
          int fd;
          int records;
          fd = $fopen(names[f], "r");
          if (fd == 0) begin
            err($sformatf("case file %s is missing", names[f]));
            continue;
          end
          $fclose(fd);
          /* verilator unroll_disable */
          for (int k = 0; k < 16384; k++)
            case_memory[k] = '1;
          $readmemh(names[f], case_memory);
          records = 0;
          while (records < 256 && case_memory[64 * records] != '1)
            records++;
          if (pass == 0 && group == 0)
            note($sformatf("cases: %s holds %0d records", names[f], records));
          /* verilator unroll_disable */
          for (int k = 0; k < records; k++) begin
            int base;
            int plane_count;
            logic [31:0] command;
            logic [511:0] info;
            tile_c image;
            encoding_c want;
            encoding_c mine;
            write_c expect_write;
            bit differ;
            int r;
            int tile;
            base = 64 * k;
            command = case_memory[base][31:0];
            info = case_memory[base + 41];
            if (info[16] != (pass == 0) || (pass == 1 && group == 1) || (pass == 0 && (info[3:0] == 4'b1111) != (group == 1)))
              continue;
            plane_count = int'(command[19:17]);
            planes = '0;
            /* verilator unroll_disable */
            for (int p = 0; p < 4; p++)
              planes[64 * p +: 64] = {case_memory[base + 1 + 2 * p][31:0], case_memory[base + 2 + 2 * p][31:0]};
            image = new();
            /* verilator unroll_disable */
            for (int b = 0; b < 32; b++)
              for (int l = 0; l < 8; l++)
                image.depth[8 * b + l] = case_memory[base + 9 + b][32 * l +: 24];
            want = new();
            want.meta = info[3:0];
            want.cycles = int'(info[15:8]);
            want.beats = info[3:0] == 4'b1010 ? 2 : info[3:0] == 4'b1011 ? 3 : 16;
            /* verilator unroll_disable */
            for (int j = 0; j < 16; j++)
              want.beat[j] = case_memory[base + 42 + j];

            // cross-check the bench's encoder against the model
            mine = encode_tile(image, planes, plane_count, info[16]);
            differ = 1'b0;
            /* verilator unroll_disable */
            for (int j = 0; j < 16; j++)
              if (mine.beat[j] != want.beat[j])
                differ = 1'b1;
            if (mine.meta != want.meta || differ || (info[16] && want.cycles != 0 && mine.cycles != want.cycles))
              err($sformatf("%s record %0d: bench encoder gives meta %b, %0d cycles; the model meta %b, %0d cycles%s",
                            names[f], k, mine.meta, mine.cycles, want.meta, want.cycles,
                            differ ? ", streams differ" : ""));
            checked++;

            // send the record with the model's stream as the expected L2 data
            r = pass == 1 ? 3 : total % 4;
            tile = tile_of(r, 100 + sent[r]);
            sent[r]++;
            total++;
            expect_write = new();
            expect_write.tile = 12'(tile);
            expect_write.image = image;
            expect_write.code = want;
            cmd_queue[r].push_back({command[31:14], 12'(tile), command[1:0]});
            /* verilator unroll_disable */
            for (int p = 0; p < plane_count; p++) begin
              cmd_queue[r].push_back(p < 4 ? case_memory[base + 1 + 2 * p][31:0] : rnd());
              cmd_queue[r].push_back(p < 4 ? case_memory[base + 2 + 2 * p][31:0] : rnd());
            end
            /* verilator unroll_disable */
            for (int b = 0; b < 32; b++)
              data_queue[r].push_back(case_memory[base + 9 + b][255:0]);
            write_queue[r].push_back(expect_write);
            expect_span(r, tile, mine);
            beat_budget[r].push_back(want.meta == 4'b1111 ? 0 : int'(want.cycles));
            tile_meta[tile] = want.meta;
            tile_image[tile] = image;
            if (want.meta == 4'b1111)
              count_raw[r]++;
            else
              count_compressed[r]++;
          end
        end

        // a trailing tile closes the last interval
        /* verilator unroll_disable */
        for (int r = 0; r < 4; r++)
          write_kind(r, tile_of(r, 99), 3);
        wait_idle();

        // Hold the mean excess of the intervals between first data beats over the model's merge cycles of the
        // earlier tile to TILE_START_GAP, while every tile compressed, and the mean interval to the encode rate.
        // A single interval may exceed the merge by more, because the tile after one that started early waits
        // while the packer still reads the tile two places back (Phobos-DCC specification, section Tile ingest).
        /* verilator unroll_disable */
        for (int r = 0; r < 4; r++) begin
          longint spent;
          longint excess;
          int intervals;
          spent = 0;
          excess = 0;
          intervals = 0;
          /* verilator unroll_disable */
          for (int k = 0; k + 1 < first_beat_cyc[r].size() && k < beat_budget[r].size(); k++) begin
            longint interval;
            if (beat_budget[r][k] == 0)
              break;
            interval = first_beat_cyc[r][k + 1] - first_beat_cyc[r][k];
            spent += interval;
            excess += interval - beat_budget[r][k];
            intervals++;
            if (verbose)
              note($sformatf("RB%0d case tile %0d: %0d cycles to the next first data beat, model's merge %0d",
                             r, k, interval, beat_budget[r][k]));
          end
          if (pass == 0 && intervals == 0)
            err($sformatf("RB%0d: no case tile interval judged", r));
          if (intervals > 0) begin
            note($sformatf("cases: RB%0d, %0d intervals after compressed tiles, %0.2f cycles on average, %0.2f over the merge",
                           r, intervals, real'(spent) / real'(intervals), real'(excess) / real'(intervals)));
            if (excess > longint'(TILE_START_GAP) * intervals)
              err($sformatf("RB%0d case tiles start %0.2f cycles after the model's merge on average, at most %0d allowed",
                            r, real'(excess) / real'(intervals), TILE_START_GAP));
            if (spent > longint'(TILE_LIMIT) * intervals)
              err($sformatf("RB%0d case tiles take %0.2f cycles on average between first data beats, limit %0d",
                            r, real'(spent) / real'(intervals), TILE_LIMIT));
          end
          first_beat_cyc[r].delete();
          beat_budget[r].delete();
        end

        // read every case tile back
        /* verilator unroll_disable */
        for (int r = 0; r < 4; r++)
          for (int k = 0; k < sent[r]; k++)
            rb_read(r, tile_of(r, 100 + k));
        wait_idle();
      end
      note($sformatf("cases: %0d records checked against the bench encoder and sent", checked));
      if (checked == 0)
        err("no case records checked");
      run_encode_cases();
      check_counters();
    endtask

    // Draw eight distinct depths
    function automatic void distinct_values(ref logic [23:0] value [8]);
      /* verilator unroll_disable */
      for (int e = 0; e < 8; e++) begin
        bit again;
        do begin
          value[e] = 24'(rnd());
          again = 1'b0;
          /* verilator unroll_disable */
          for (int d = 0; d < e; d++)
            if (value[d] == value[e])
              again = 1'b1;
        end while (again);
      end
    endfunction

    // Time single tiles in directed cases, one slice at a time
    task automatic run_encode_cases();
      string ahead [3] = '{"an ignored command", "a read", "a clear"};
      span_c spans [$];
      span_c worst;
      int over;
      int tile;
      set_compress(3, 1'b1);

      // Send a write alone after idle, its command and first data beat valid from one edge
      note("cases: a write after idle with write data valid from the command's cycle, planes field 0, 1 and 2");
      /* verilator unroll_disable */
      for (int field = 0; field < 3; field++)
        for (int r = 0; r < 4; r++) begin
          planes_t planes;
          span_c span;
          planes = random_planes();
          tile = tile_of(r, 296 + field);
          rb_write(r, tile, make_tile(3, field == 0 ? 0 : 1, planes, 1'b0, -1), planes, field);
          span = span_queue[r][$];
          wait_idle();
          check_first_beat("cases after idle", r, span);
          rb_read(r, tile);
          wait_idle();
        end

      // Write tiles for the reads ahead of the writes
      /* verilator unroll_disable */
      for (int r = 0; r < 4; r++)
        rb_write(r, tile_of(r, 290), make_bands(3), random_planes(), 0);
      wait_idle();

      note("cases: a write after idle behind an ignored command, a read or a clear, one plane sent");
      /* verilator unroll_disable */
      for (int k = 0; k < 3; k++)
        for (int r = 0; r < 4; r++) begin
          planes_t planes;
          tile_c image;
          logic [23:0] value;
          span_c span;
          planes = random_planes();
          value = 24'(rnd());
          image = new();
          /* verilator unroll_disable */
          for (int i = 0; i < 256; i++)
            image.depth[i] = i < 128 ? plane_at(planes[63:0], i) : value;
          case (k)
            0: rb_nop(r);
            1: rb_read(r, tile_of(r, 290));
            default: rb_clear(r, tile_of(r, 291), 5);
          endcase
          tile = tile_of(r, 292 + k);
          rb_write(r, tile, image, planes, 1);
          span = span_queue[r][$];
          wait_idle();
          if (!span.compressed || span.double_entry)
            err($sformatf("cases: RB%0d tile %0d is not a compressible tile without held beats", r, tile));
          else if (!span.judged)
            err($sformatf("cases: RB%0d tile %0d behind %s was not judged", r, tile, ahead[k]));
          note($sformatf("cases: RB%0d tile %0d behind %s: %0d cycles", r, tile, ahead[k], span.cycles));
          check_first_beat($sformatf("cases behind %s", ahead[k]), r, span);
          rb_read(r, tile);
          wait_idle();
        end

      // Beat 31 of the first tile of each pair holds ingest six cycles, and beat 0 of the second seven
      note("cases: held pair on NW, beat 31 bringing seven new values, then beat 0 bringing eight, write data always valid");
      /* verilator unroll_disable */
      for (int k = 0; k < 8; k++) begin
        logic [23:0] value [8];
        tile_c image;
        distinct_values(value);
        image = new();
        /* verilator unroll_disable */
        for (int i = 0; i < 256; i++) begin
          if (k % 2 == 0)
            image.depth[i] = i < 248 || i == 255 ? value[0] : value[i - 247];
          else
            image.depth[i] = value[(i % 8 + i / 8) % 8];
        end
        tile = tile_of(0, 300 + k);
        rb_write(0, tile, image, random_planes(), 0);
        spans.push_back(span_queue[0][$]);
      end
      wait_idle();
      over = 0;
      worst = null;
      foreach (spans[k]) begin
        if (!spans[k].compressed || !spans[k].double_entry)
          err($sformatf("cases: held pair tile %0d is not a compressible tile with held beats", spans[k].tile));
        else if (!spans[k].judged)
          err($sformatf("cases: held pair tile %0d was not judged", spans[k].tile));
        note($sformatf("cases: held pair RB0 tile %0d: %0d cycles, limit %0d", spans[k].tile, spans[k].cycles, TILE_LIMIT));
        if (spans[k].cycles > TILE_LIMIT)
          over++;
        if (worst == null || spans[k].cycles > worst.cycles)
          worst = spans[k];
      end
      if (over > 0)
        err($sformatf("cases: held pair: %0d of %0d tiles over %0d cycles, the longest RB0 tile %0d with %0d",
                      over, spans.size(), TILE_LIMIT, worst.tile, worst.cycles));
      /* verilator unroll_disable */
      for (int k = 0; k < 8; k++)
        rb_read(1, tile_of(0, 300 + k));
      wait_idle();
    endtask

    // Judge the tiles of a directed run: every compressible tile that the bench judged must meet
    // its limit, and at least the given number must have been judged
    function automatic void judge_spans(string run, span_c spans [$], int least);
      int judged;
      int over;
      int limit;
      span_c worst;
      judged = 0;
      over = 0;
      worst = null;
      foreach (spans[k]) begin
        if (!spans[k].compressed || !spans[k].judged)
          continue;
        judged++;
        limit = spans[k].double_entry ? TILE_LIMIT : TILE_LIMIT_NO_DOUBLE;
        if (spans[k].cycles > limit) begin
          over++;
          if (worst == null || spans[k].cycles > worst.cycles)
            worst = spans[k];
        end
      end
      note($sformatf("%s: %0d of %0d tiles judged, %0d over their limit", run, judged, spans.size(), over));
      if (judged < least)
        err($sformatf("%s: only %0d tiles judged, at least %0d expected", run, judged, least));
      if (over > 0)
        err($sformatf("%s: %0d tiles over their encode-time limit, the longest tile %0d with %0d cycles against %0d",
                      run, over, worst.tile, worst.cycles, worst.double_entry ? TILE_LIMIT : TILE_LIMIT_NO_DOUBLE));
    endfunction

    // A tile whose last beat brings seven new keys, then a tile of one depth, write data always valid
    task automatic run_carry();
      span_c spans [$];
      span_c span;
      note("carry: on each RB after idle, tile A (beat 31 brings seven new keys) then tile B of one depth; then two such pairs");
      /* verilator unroll_disable */
      for (int r = 0; r < 4; r++) begin
        /* verilator unroll_disable */
        for (int pairs = 1; pairs <= 2; pairs++) begin
          /* verilator unroll_disable */
          for (int k = 0; k < pairs; k++) begin
            logic [23:0] value [8];
            tile_c image;
            int tile;
            distinct_values(value);
            image = new();
            /* verilator unroll_disable */
            for (int i = 0; i < 256; i++)
              image.depth[i] = i < 249 ? value[0] : value[i - 248];
            tile = tile_of(r, 320 + 4 * pairs + 2 * k);
            rb_write(r, tile, image, random_planes(), 0);
            span = span_queue[r][$];
            if (!span.compressed || !span.double_entry)
              err($sformatf("carry: tile A %0d is not a compressible tile with held beats", tile));
            spans.push_back(span);
            tile = tile_of(r, 321 + 4 * pairs + 2 * k);
            rb_write(r, tile, flat_tile(value[7] ^ 24'h5A5A5A), random_planes(), 0);
            span = span_queue[r][$];
            spans.push_back(span);
          end
          wait_idle();
          check_first_beat("carry", r, spans[spans.size() - 2 * pairs]);
          /* verilator unroll_disable */
          for (int k = 0; k < 2 * pairs; k++) begin
            string origin;
            span = spans[spans.size() - 2 * pairs + k];
            origin = span.command_cyc > span.first_cyc ? "write command" : "first data beat";
            if (!span.judged)
              origin = {origin, ", not judged"};
            note($sformatf("carry: RB%0d, run of %0d pairs, tile %s%0d (tile %0d): %0d cycles from its %s",
                           r, pairs, k % 2 == 0 ? "A" : "B", k / 2 + 1, span.tile, span.cycles, origin));
          end
        end
      end
      judge_spans("carry", spans, spans.size());

      // Read every tile back
      foreach (spans[k])
        rb_read(k % 4, spans[k].tile);
      wait_idle();
    endtask

    // A tile of one depth up to sample 8*first+1, then new keys: seven in beat first, or four in beat
    // first and three in the next; the rest of the tile takes the eight keys in turn
    function automatic tile_c make_late(int first, bit split);
      logic [23:0] value [8];
      tile_c image;
      int start;
      distinct_values(value);
      image = new();
      start = 8 * first + 1;
      /* verilator unroll_disable */
      for (int i = 0; i < 256; i++) begin
        if (i < start)
          image.depth[i] = value[0];
        else if (!split && i < start + 7)
          image.depth[i] = value[i - start + 1];
        else if (split && i < start + 4)
          image.depth[i] = value[i - start + 1];
        else if (split && i >= 8 * (first + 1) && i < 8 * (first + 1) + 3)
          image.depth[i] = value[i - 8 * (first + 1) + 5];
        else if (split && i < 8 * (first + 1))
          image.depth[i] = value[0];
        else
          image.depth[i] = value[i % 8];
      end
      return image;
    endfunction

    // Tiles that follow a tile whose new keys come late: on RB0 after idle, the write commands of
    // tile P (new keys in beat 16 to 31, seven in one beat or four and three in two) and of three
    // tiles of one depth back to back, write data always valid and credits returned at once. Each
    // tile of one depth must take 32 cycles.
    task automatic run_late_keys();
      span_c spans [$];
      int count;
      default_knobs();
      raise_request_credits(255);
      l2_credit_delay = 0;
      count = 0;
      note("late_keys: on RB0 after idle, tile P with new keys in a late beat, then three tiles of one depth, back to back");
      /* verilator unroll_disable */
      for (int split = 0; split < 2; split++) begin
        /* verilator unroll_disable */
        for (int first = 16; first < (split ? 31 : 32); first++) begin
          span_c span;
          int tile;
          tile = tile_of(0, 640 + count);
          rb_write(0, tile, make_late(first, split[0]), random_planes(), 0);
          span = span_queue[0][$];
          if (!span.compressed || !span.double_entry)
            err($sformatf("late_keys: tile P %0d is not a compressible tile with held beats", tile));
          spans.push_back(span);
          /* verilator unroll_disable */
          for (int k = 1; k <= 3; k++) begin
            rb_write(0, tile_of(0, 640 + count + k), flat_tile(24'(rnd())), random_planes(), 0);
            span = span_queue[0][$];
            if (!span.compressed || span.double_entry)
              err($sformatf("late_keys: tile %0d is not a compressible tile without held beats", span.tile));
            spans.push_back(span);
          end
          wait_idle();
          /* verilator unroll_disable */
          for (int k = 0; k < 4; k++) begin
            span = spans[spans.size() - 4 + k];
            if (verbose || (span.judged && span.cycles > (span.double_entry ? TILE_LIMIT : TILE_LIMIT_NO_DOUBLE))) begin
              string where;
              string which;
              string judged;
              where = split ? " and the next" : "";
              which = k == 0 ? "P" : $sformatf("N%0d", k);
              judged = span.judged ? "" : ", not judged";
              note($sformatf("late_keys: new keys in beat %0d%s, tile %s (tile %0d): %0d cycles%s",
                             first, where, which, span.tile, span.cycles, judged));
            end
          end
          count += 4;
        end
      end
      judge_spans("late_keys", spans, spans.size());

      // Read every tile back
      foreach (spans[k])
        rb_read(0, spans[k].tile);
      wait_idle();
    endtask

    // A tile whose palette of eight keys fills in beat 0 (kind 1), or in beat 31 after one key (kind 2)
    function automatic tile_c make_held(int kind);
      logic [23:0] value [8];
      tile_c image;
      distinct_values(value);
      image = new();
      /* verilator unroll_disable */
      for (int i = 0; i < 256; i++) begin
        if (kind == 1)
          image.depth[i] = i < 8 ? value[i] : value[rnd_below(8)];
        else
          image.depth[i] = i < 249 ? value[0] : value[i - 248];
      end
      return image;
    endfunction

    // Encode rate of tiles with held beats, 30 back to back on one RB, then on all four at once, then on
    // one RB with two planes in every write command
    task automatic run_rate_held();
      int pass_kind [4] = '{1, 2, 1, 1};
      int pass_rbs [4] = '{1, 1, 4, 1};
      int pass_planes [4] = '{0, 0, 0, 2};
      int held_cycles [3] = '{0, 7, 6};
      string kind_text [3] = '{"", "eight new keys in beat 0", "seven new keys in beat 31"};
      span_c spans [$];
      span_c first [4];
      real worst;
      default_knobs();
      worst = 0.0;
      /* verilator unroll_disable */
      for (int pass = 0; pass < 4; pass++) begin
        int kind;
        int rbs;
        int plane_count;
        int pass_start;
        string where;
        kind = pass_kind[pass];
        rbs = pass_rbs[pass];
        plane_count = pass_planes[pass];
        pass_start = spans.size();
        where = rbs == 1 ? "RB0 alone" : "every RB at once";
        note($sformatf("rate_held: kind %0d (%s), 30 tiles on %s after idle, %0d planes per write command, commands and write data back to back",
                       kind, kind_text[kind], where, plane_count));
        /* verilator unroll_disable */
        for (int r = 0; r < rbs; r++) begin
          first_beat_cyc[r].delete();
          beat_budget[r].delete();
        end

        // Queue every tile at once
        /* verilator unroll_disable */
        for (int k = 0; k < 30; k++)
          for (int r = 0; r < rbs; r++) begin
            span_c span;
            int tile;
            tile = tile_of(r, 500 + 30 * pass + k);
            rb_write(r, tile, make_held(kind), random_planes(), plane_count);
            span = span_queue[r][$];
            if (!span.compressed || !span.double_entry || beat_budget[r][$] != 32 + held_cycles[kind])
              err($sformatf("rate_held: RB%0d tile %0d is not a compressible tile with %0d held cycles",
                            r, tile, held_cycles[kind]));
            if (k == 0)
              first[r] = span;
            spans.push_back(span);
          end
        wait_idle();

        // Check the plane field that the slice took
        /* verilator unroll_disable */
        for (int k = pass_start; k < spans.size(); k++)
          if (spans[k].plane_field != plane_count)
            err($sformatf("rate_held: tile %0d taken with planes field %0d, %0d sent",
                          spans[k].tile, spans[k].plane_field, plane_count));

        // Judge the mean interval between first data beats
        /* verilator unroll_disable */
        for (int r = 0; r < rbs; r++) begin
          real mean;
          check_first_beat("rate_held", r, first[r]);
          if (verbose)
            for (int k = 0; k + 1 < first_beat_cyc[r].size(); k++)
              note($sformatf("rate_held: RB%0d tile %0d: first data beat at cycle %0d, %0d cycles to the next",
                             r, k, first_beat_cyc[r][k], first_beat_cyc[r][k + 1] - first_beat_cyc[r][k]));
          mean = tile_cycles(r, 0);
          note($sformatf("rate_held: RB%0d, kind %0d, %0d planes, %0d tiles: %0.2f cycles on average between first data beats",
                         r, kind, plane_count, first_beat_cyc[r].size(), mean));
          if (first_beat_cyc[r].size() != 30)
            err($sformatf("rate_held: RB%0d, kind %0d: %0d first data beats seen, 30 sent",
                          r, kind, first_beat_cyc[r].size()));
          if (mean > real'(TILE_LIMIT) || mean == 0.0)
            err($sformatf("rate_held: RB%0d, kind %0d (%s), %0d planes: %0.2f cycles on average between first data beats, limit %0d",
                          r, kind, kind_text[kind], plane_count, mean, TILE_LIMIT));
          if (mean > worst)
            worst = mean;
        end
      end
      $display("FIGURE rate_held_mean %0.2f", worst);
      judge_spans("rate_held", spans, spans.size());

      // Read every tile back
      foreach (spans[k])
        rb_read(k % 4, spans[k].tile);
      wait_idle();
    endtask

    // Reads of raw tiles, each followed at once by the write of a compressible tile, one pair every 48 cycles
    task automatic run_read_write();
      int raw_tiles [4];
      span_c spans [$];
      raise_request_credits(255);
      l2_credit_delay = 0;
      l2_answer_delay = 0;
      note("read_write: NW writes four raw tiles, then every 48 cycles reads one back and at once writes a compressible tile");
      /* verilator unroll_disable */
      for (int k = 0; k < 4; k++) begin
        raw_tiles[k] = tile_of(0, 340 + k);
        rb_write(0, raw_tiles[k], make_noise(), random_planes(), 0);
        expect_stored("read_write", raw_tiles[k], 1'b1);
      end
      wait_idle();
      /* verilator unroll_disable */
      for (int k = 0; k < 32; k++) begin
        planes_t planes;
        tile_c image;
        planes = random_planes();
        image = make_tile(1 + rnd_below(8), 0, planes, 1'b0, -1);
        rb_read(0, raw_tiles[k % 4]);
        rb_write(0, tile_of(0, 350 + k), image, planes, 0);
        spans.push_back(span_queue[0][$]);
        if (!spans[k].compressed || spans[k].double_entry)
          err($sformatf("read_write: tile %0d is not a compressible tile with at most one new key a beat", tile_of(0, 350 + k)));
        repeat (48)
          @(posedge clk);
      end
      wait_idle();
      /* verilator unroll_disable */
      for (int k = 0; k < 32; k += 4) begin
        string verdict;
        verdict = spans[k].judged ? "judged" : "not judged";
        note($sformatf("read_write: pair %0d, tile %0d: %0d cycles, %s", k, spans[k].tile, spans[k].cycles, verdict));
      end
      judge_spans("read_write", spans, spans.size());
      default_knobs();
    endtask

    // Decode latency beside raw reads on another slice
    task automatic run_latency();
      int raw_tiles [$];
      int tiles [4][$];
      note("latency: SW holds raw tiles, the others compressed tiles");
      l2_answer_delay = 8;
      /* verilator unroll_disable */
      for (int k = 0; k < 6; k++) begin
        raw_tiles.push_back(tile_of(1, k));
        write_kind(1, tile_of(1, k), 5 + (k % 2));
        expect_stored("latency", tile_of(1, k), 1'b1);
      end
      /* verilator unroll_disable */
      for (int k = 0; k < 8; k++)
        for (int r = 0; r < 4; r += (r == 0 ? 2 : 1)) begin
          tiles[r].push_back(tile_of(r, k));
          write_kind(r, tile_of(r, k), k % 2 == 0 ? 4 : 1 + (k % 4));
          expect_stored("latency", tile_of(r, k), 1'b0);
        end
      wait_idle();
      latency_max = -1;
      latency_count = 0;
      /* verilator unroll_disable */
      for (int round = 0; round < 8; round++) begin
        note($sformatf("latency: round %0d, SW reads raw tiles back to back%s", round, round % 2 == 1 ? " with a slow read ready" : ""));
        ready_pct[1] = round % 2 == 0 ? 100 : 40;
        /* verilator unroll_disable */
        for (int k = 0; k < (round % 2 == 0 ? 4 : 2); k++)
          foreach (raw_tiles[j])
            rb_read(1, raw_tiles[j]);
        fork
          serial_reads(0, tiles[0], 9 + round);
          serial_reads(2, tiles[2], 5 + round);
          serial_reads(3, tiles[3], 3 + 2 * round);
        join
        wait_idle();
      end

      // The first RB beat of a tile whose indices start at byte 28 of a word needs only that word, so the
      // bound holds while the L2 holds back the tile's next beat.
      note("latency: three- and seven-entry tiles on every slice, the L2 holds each answer's second beat 20 cycles");
      /* verilator unroll_disable */
      for (int r = 0; r < 4; r++) begin
        tiles[r].delete();
        /* verilator unroll_disable */
        for (int k = 0; k < 4; k++) begin
          tiles[r].push_back(tile_of(r, 40 + k));
          rb_write(r, tile_of(r, 40 + k), make_tile(k % 2 == 0 ? 7 : 3, 0, random_planes(), 1'b0, -1), random_planes(), 0);
          if (tile_meta[tile_of(r, 40 + k)] != (k % 2 == 0 ? 4'b1011 : 4'b1010))
            err($sformatf("latency: tile %0d has metadata %b", tile_of(r, 40 + k), tile_meta[tile_of(r, 40 + k)]));
        end
      end
      wait_idle();
      ready_pct[1] = 100;
      l2_second_beat_delay = 20;
      fork
        serial_reads(0, tiles[0], 4);
        serial_reads(1, tiles[1], 4);
        serial_reads(2, tiles[2], 4);
        serial_reads(3, tiles[3], 4);
      join
      wait_idle();
      l2_second_beat_delay = 0;
      note($sformatf("latency: %0d qualifying tiles, largest decode latency %0d", latency_count, latency_max));
      if (latency_count < 24)
        err($sformatf("only %0d tiles qualified for the decode latency", latency_count));
    endtask

    // Reads on all four RBs in three consecutive cycles, with reads of clear tiles among them
    task automatic run_clear_latency();
      int tiles [4][3];
      int clear_tiles [4];
      int first_id;
      int longest;
      int keys [4][3] = '{'{8, 4, 2}, '{1, 3, 6}, '{8, 2, 5}, '{1, 7, 3}};
      string kinds [3] = '{"clear reads on SW and NE", "NW's second read clear", "NW's third read clear"};
      raise_request_credits(255);
      l2_credit_delay = 0;
      l2_answer_delay = 0;
      note("clear_latency: compressed tiles of one to eight entries and clear tiles on every RB");
      /* verilator unroll_disable */
      for (int r = 0; r < 4; r++) begin
        /* verilator unroll_disable */
        for (int k = 0; k < 3; k++) begin
          planes_t planes;
          planes = random_planes();
          tiles[r][k] = tile_of(r, 400 + k);
          rb_write(r, tiles[r][k], make_tile(keys[r][k], 0, planes, 1'b0, -1), planes, 0);
          expect_stored("clear_latency", tiles[r][k], 1'b0);
        end
        clear_tiles[r] = tile_of(r, 410);
        rb_clear(r, clear_tiles[r], r + 1);
      end
      set_clear_value(8 * int'(clear_tiles[1] / 512) + 2, 24'h3C3C3C);
      wait_idle();

      // Three kinds of round: clear reads on SW and NE, then NW's second or third read clear, behind its
      // eight-entry tile. A read ahead of each round turns the arbiter's round-robin pointers to every slice.
      longest = -1;
      /* verilator unroll_disable */
      for (int round = 0; round < 12; round++) begin
        int kind;
        int pointer;
        kind = round % 3;
        pointer = round / 3;
        rb_read(pointer, tiles[pointer][2]);
        wait_idle();
        first_id = next_read_id;
        /* verilator unroll_disable */
        for (int r = 0; r < 4; r++) begin
          /* verilator unroll_disable */
          for (int k = 0; k < 3; k++) begin
            bit clear;
            case (kind)
              0: clear = (r == 1 && k == 2) || (r == 2 && k == 1);
              1: clear = r == 0 && k == 1;
              default: clear = r == 0 && k == 2;
            endcase
            rb_read(r, clear ? clear_tiles[r] : tiles[r][k]);
          end
        end
        wait_idle();
        if (!id_latency.exists(first_id)) begin
          err($sformatf("clear_latency: round %0d, NW's first read did not qualify for the decode latency", round));
        end else begin
          note($sformatf("clear_latency: round %0d, pointers after RB%0d, %s, NW's eight-entry tile decode latency %0d",
                         round, pointer, kinds[kind], id_latency[first_id]));
          if (id_latency[first_id] > longest)
            longest = id_latency[first_id];
        end
      end
      note($sformatf("clear_latency: longest decode latency of NW's first read %0d, limit 12", longest));
      default_knobs();
    endtask

    function automatic void report_answer_probes();
      if (!node_probes)
        return;
      note($sformatf("ring node answers: %0d captured, %0d changed inside an acknowledge window, %0d of them captured changed",
                     windows_captured, answer_changes, captures_changed));
      if (answer_changes > 3)
        err($sformatf("%0d ring node answers in all changed inside an acknowledge window", answer_changes));
    endfunction

    function automatic void report_decode_latency();
      note($sformatf("%0d tiles qualified for the decode latency", latency_count));
      $display("FIGURE decode_latency %0d", latency_max);
    endfunction

    // Random mixed traffic
    task automatic run_random();
      /* verilator unroll_disable */
      for (int round = 0; round < 3; round++) begin
        note($sformatf("random: round %0d", round));
        /* verilator unroll_disable */
        for (int r = 0; r < 4; r++) begin
          cmd_gap[r] = rnd_below(40);
          data_gap[r] = rnd_below(40);
          ready_pct[r] = 30 + rnd_below(71);
        end
        l2_credit_delay = 1 + rnd_below(6);
        l2_credit_jitter = rnd_below(8);
        l2_answer_delay = 4 + rnd_below(40);
        l2_answer_gap = rnd_below(30);
        junk_fields = 1'b1;
        /* verilator unroll_disable */
        for (int k = 0; k < 14; k++)
          for (int r = 0; r < 4; r++) begin
            int tile;
            tile = tile_of(r, rnd_below(6));
            case (rnd_below(10))
              0: rb_clear(r, tile, rnd_below(8));
              1: rb_nop(r);
              2, 3, 4, 5: write_kind(r, tile, rnd_below(8));
              default: rb_read(r, tile);
            endcase
          end
        wait_idle();
        /* verilator unroll_disable */
        for (int r = 0; r < 4; r++)
          for (int k = 0; k < 6; k++)
            rb_read((r + 1 + round) % 4, tile_of(r, k));
        wait_idle();
        if (round == 1) begin
          set_compress(rnd_below(4), 1'b0);
          set_clear_value(rnd_below(64), 24'(rnd()));
        end
      end
      check_counters();
    endtask

  endclass

  bench_c bench = new();

  // ---------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      rng_state = 32'(seed) * 32'h9E37_79B9 ^ 32'h5EED_0001;
    if (rng_state == 0)
      rng_state = 32'h1234_5678;
    if ($test$plusargs("verbose"))
      verbose = 1'b1;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    bench.note($sformatf("test %s, clk %0.3f ns, ring_clk %0.3f ns", test_name, period_ns, ring_period_ns));
    bench.default_knobs();

    // Hold both resets well over eight ring cycles, releasing them apart
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (12)
      @(posedge ring_clk);
    #(ring_period_ns * 0.31);
    ring_rst_n = 1'b1;
    repeat (5)
      @(posedge clk);
    bench.core_reset_release();
    bench.wait_link();
    bench.note("link up");

    // The sign-off list allows twelve runs, so the directed cases also run inside the runs of their kind
    case (test_name)
      "workload": bench.run_workload();
      "raw": begin
        bench.run_raw();
        bench.run_raw_mix();
      end
      "planes": bench.run_planes();
      "clear": bench.run_clear();
      "order": bench.run_order();
      "backpressure": bench.run_backpressure();
      "core_reset": begin
        bench.run_core_reset();
        bench.ring_reset_sweep(1'b0);
      end
      "ring_reset": bench.run_ring_reset();
      "ring": bench.run_ring();
      "cases": begin
        bench.run_cases();
        bench.run_carry();
        bench.run_rate_held();
        bench.run_late_keys();
        bench.run_read_write();
      end
      "latency": begin
        bench.run_latency();
        bench.run_clear_latency();
        bench.report_decode_latency();
      end
      "random": bench.run_random();
      "carry": bench.run_carry();
      "rate_held": bench.run_rate_held();
      "late_keys": bench.run_late_keys();
      "raw_mix": bench.run_raw_mix();
      "read_write": bench.run_read_write();
      "clear_latency": begin
        bench.run_clear_latency();
        bench.report_decode_latency();
      end
      "ring_core_reset": bench.run_ring_core_reset();
      default: bench.err($sformatf("unknown test %s", test_name));
    endcase

    bench.wait_idle();
    bench.report_encode_time();
    bench.report_answer_probes();
    bench.note($sformatf("%0d L2 write beats, %0d L2 reads, %0d errors", l2_write_beats, l2_read_requests, errors));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    repeat (20)
      @(posedge clk);
    repeat (watchdog_cycles)
      @(posedge clk);
    $display("BENCH FAIL: watchdog after %0d cycles in test %s", watchdog_cycles, test_name);
    $finish;
  end

endmodule

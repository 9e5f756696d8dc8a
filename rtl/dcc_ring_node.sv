// Register ring node

module dcc_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [8:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  import dcc_pkg::*;

  // ring domain

  logic        in_valid;
  logic [47:0] in_data;
  logic        handshake_request;
  logic        waiting_release;
  logic        response_pending;
  logic [1:0]  response_status;
  logic [31:0] response_data;
  logic        request_write;
  logic [8:0]  request_addr;
  logic [31:0] request_wdata;
  logic        ack_synced;
  logic        core_ready_synced;
  logic        core_acknowledge;
  logic        ready_shown;
  logic [1:0]  core_status;
  logic [31:0] core_data;

  logic in_sampled;
  logic ring_running;

  // Register the ring input with no logic in front of it. A word sampled
  // while the ring domain is in reset is dropped through the running flag.
  always_ff @(posedge ring_clk) begin
    in_sampled <= ring_in_valid;
    in_data <= ring_in_data;
  end

  always_ff @(posedge ring_clk) begin
    ring_running <= ring_rst_n;
  end

  assign in_valid = in_sampled && ring_running;

  // The ring-side synchronizers are never reset, so that right after a ring
  // reset they already show the core's true state and an access in the first
  // cycle is neither refused nor matched with a stale acknowledge.
  dcc_sync #(.WIDTH(1)) u_ack_sync (
    .clk  (ring_clk),
    .rst_n(1'b1),
    .d    (core_acknowledge),
    .q    (ack_synced)
  );

  dcc_sync #(.WIDTH(1)) u_core_ready_sync (
    .clk  (ring_clk),
    .rst_n(1'b1),
    .d    (ready_shown),
    .q    (core_ready_synced)
  );

  // classify the incoming word
  logic       in_request;
  logic [2:0] in_hop;
  logic       in_take;
  logic       node_busy;
  logic       access_start;

  assign in_request = (in_data[47:46] == RING_READ) || (in_data[47:46] == RING_WRITE);
  assign in_hop = in_data[45:43];
  assign in_take = in_valid && in_request && (in_hop == 3'd0);
  assign node_busy = handshake_request || waiting_release || response_pending || ack_synced;
  assign access_start = in_take && core_ready_synced && !node_busy;

  // run the ring side of the handshake
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      handshake_request <= 1'b0;
      waiting_release <= 1'b0;
    end else if (access_start) begin
      handshake_request <= 1'b1;
    end else if (handshake_request && (ack_synced || !core_ready_synced)) begin
      handshake_request <= 1'b0;
      waiting_release <= 1'b1;
    end else if (waiting_release && !ack_synced) begin
      waiting_release <= 1'b0;
    end
  end

  // The payload is held while the request is up and is not reset, so a ring
  // reset that meets the core's capture cannot hand it a mixed word.
  always_ff @(posedge ring_clk) begin
    if (access_start) begin
      request_write <= (in_data[47:46] == RING_WRITE);
      request_addr <= in_data[40:32];
      request_wdata <= in_data[31:0];
    end
  end

  // capture the response after the synchronized acknowledge
  logic insert_response;

  assign insert_response = response_pending && !in_valid;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      response_pending <= 1'b0;
    else if (handshake_request && (ack_synced || !core_ready_synced))
      response_pending <= 1'b1;
    else if (insert_response)
      response_pending <= 1'b0;
  end

  always_ff @(posedge ring_clk) begin
    if (handshake_request && ack_synced) begin
      response_status <= core_status;
      response_data <= core_data;
    end else if (handshake_request && !core_ready_synced) begin
      response_status <= RING_IN_RESET;
      response_data <= '0;
    end
  end

  // select the outgoing word
  logic        next_valid;
  logic [47:0] next_data;

  always_comb begin
    next_valid = 1'b0;
    next_data = in_data;
    if (in_valid) begin
      if (in_request && (in_hop != 3'd0)) begin
        next_valid = 1'b1;
        next_data[45:43] = in_hop - 3'd1;
      end else if (in_take) begin
        next_data = {RING_RESPONSE, 3'd0, RING_BUSY, in_data[40:32], 32'd0};
        next_valid = !access_start;
        if (!core_ready_synced)
          next_data[42:41] = RING_IN_RESET;
      end else begin
        next_valid = 1'b1;
      end
    end else if (response_pending) begin
      next_valid = 1'b1;
      next_data = {RING_RESPONSE, 3'd0, response_status, request_addr, response_data};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= next_valid;
      ring_out_data <= next_data;
    end
  end

  // core domain

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_ACK
  } core_state_t;

  core_state_t core_state;
  logic        request_synced;
  logic        ring_saw_ready;
  logic        core_armed;
  logic        core_abandoned;

  // The ready level shown to the ring rises only after the ring has seen it
  // low. A core reset shorter than a ring cycle is then never missed, and an
  // access the ring aborts on it can never have been done by the core.
  dcc_sync #(.WIDTH(1)) u_ring_view_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (core_ready_synced),
    .q    (ring_saw_ready)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_shown <= 1'b0;
    else
      ready_shown <= core_ready && (ready_shown || !ring_saw_ready);
  end

  // Like the ring side, this synchronizer is never reset: after a core reset
  // the node must see a request that is still up from before the reset.
  dcc_sync #(.WIDTH(1)) u_request_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (handshake_request),
    .q    (request_synced)
  );

  // A request that is already up when the core leaves reset, or that meets a
  // core that is not ready, is answered with the in-reset status and not done.
  logic core_accept;
  logic core_refuse;

  assign core_accept = (core_state == CORE_IDLE) && request_synced && core_armed && ready_shown;
  assign core_refuse = (core_state == CORE_IDLE) && request_synced && !(core_armed && ready_shown);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      core_acknowledge <= 1'b0;
      core_armed <= 1'b0;
      core_abandoned <= 1'b0;
    end else begin
      if (!request_synced)
        core_armed <= 1'b1;
      case (core_state)
        CORE_IDLE: begin
          core_abandoned <= 1'b0;
          if (core_accept) begin
            core_state <= CORE_ACCESS;
          end else if (core_refuse) begin
            core_state <= CORE_ACK;
            core_acknowledge <= 1'b1;
          end
        end
        CORE_ACCESS: begin
          if (!request_synced)
            core_abandoned <= 1'b1;
          if (reg_done) begin
            if (core_abandoned || !request_synced) begin
              core_state <= CORE_IDLE;
            end else begin
              core_state <= CORE_ACK;
              core_acknowledge <= 1'b1;
            end
          end
        end
        default: begin
          if (!request_synced) begin
            core_state <= CORE_IDLE;
            core_acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // capture the payload after the synchronized request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_valid <= 1'b0;
      reg_write <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
    end else begin
      reg_valid <= core_accept;
      if (core_accept) begin
        reg_write <= request_write;
        reg_addr <= request_addr;
        reg_wdata <= request_wdata;
      end
    end
  end

  // Hold the answer from the rise of the acknowledge until the request falls,
  // which is when the ring side has captured it. A core reset drops the
  // acknowledge but leaves the request up, so neither this flag nor the answer
  // takes the reset, and the refusal that follows the reset cannot rewrite an
  // answer that the ring side is still capturing.
  logic answer_held;

  always_ff @(posedge clk) begin
    if (!request_synced)
      answer_held <= 1'b0;
    else if (core_acknowledge)
      answer_held <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!answer_held && !core_acknowledge) begin
      if (core_refuse) begin
        core_status <= RING_IN_RESET;
        core_data <= '0;
      end else if ((core_state == CORE_ACCESS) && reg_done) begin
        core_status <= reg_error ? RING_NO_REG : RING_DONE;
        core_data <= (reg_write || reg_error) ? 32'd0 : reg_rdata;
      end
    end
  end

endmodule

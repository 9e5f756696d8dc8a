// Response buffer and broadcast

module dcc_top_response (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // tagged L2 beat
  input  logic            beat_valid,
  input  logic [511:0]    beat_data,
  input  logic [1:0]      beat_slice,
  input  logic [3:0]      beat_slot,
  input  logic [1:0]      beat_kind,
  input  logic [3:0]      beat_number,
  input  logic            beat_last,
  output logic            entry_freed,

  // clear answer
  input  logic            answer_valid,
  input  logic [1:0]      answer_slice,
  input  logic [3:0]      answer_slot,
  input  logic [23:0]     answer_depth,
  output logic [3:0]      clear_sent,

  // L2 reads as the link issues them
  input  logic            read_issued,
  input  logic [1:0]      issued_slice,

  // broadcast to the slices
  input  logic [3:0]      rsp_ready,
  output logic [3:0]      rsp_valid,
  output logic [3:0]      rsp_slot,
  output logic [1:0]      rsp_kind,
  output logic [3:0]      rsp_beat,
  output logic            rsp_last,
  output logic [511:0]    rsp_data
);

  import dcc_pkg::*;

  // entry state
  logic [3:0]           entry_valid;
  logic [1:0]           entry_slice [4];
  logic [3:0]           entry_slot [4];
  logic [1:0]           entry_kind [4];
  logic [3:0]           entry_beat [4];
  logic [3:0]           entry_last;
  logic [511:0]         entry_data [4];
  logic [3:0]           entry_older [4];

  // pick the lowest free entry for the next beat
  logic [3:0] entry_target;

  always_comb begin
    entry_target = '0;
    for (int i = 3; i >= 0; i--)
      if (!entry_valid[i])
        entry_target = 4'(1 << i);
  end

  // Gate each entry's data clock on its write, to avoid 2,048 hold multiplexers.
  // The lowest free entry takes the bus in every cycle, beat or not, so that
  // the gate enable comes from registers only. l2_rsp_valid arrives too late
  // for the gates, and a free entry holds nothing that a write could lose.
  logic [3:0] entry_clock;

  for (genvar i = 0; i < 4; i++) begin : g_entry
    dcc_clock_gate u_gate (
      .clk      (clk),
      .enable   (entry_target[i]),
      .scan_en  (scan_en),
      .gated_clk(entry_clock[i])
    );

    logic [511:0] stored;

    always_ff @(posedge entry_clock[i]) begin
      stored <= beat_data;
    end

    assign entry_data[i] = stored;
  end

  // A slice is open when its registered ready is high and it took no beat
  // in the last three cycles. Two are needed because a ready seen before a
  // take says nothing about the cycle after it. The slice lowers its ready
  // after every take, so the third is closed anyway, and closing it here as
  // well bounds the wait of a clear answer whatever the slice does.
  logic [3:0] ready_seen;
  logic [3:0] sent_previous;
  logic [3:0] sent_earlier;
  logic [3:0] slice_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= '0;
      sent_previous <= '0;
      sent_earlier <= '0;
    end else begin
      ready_seen <= rsp_ready;
      sent_previous <= rsp_valid;
      sent_earlier <= sent_previous;
    end
  end

  assign slice_open = ready_seen & ~rsp_valid & ~sent_previous & ~sent_earlier;

  // oldest entry of an open slice
  logic [3:0] entry_eligible;
  logic [3:0] entry_pick;

  always_comb begin
    for (int i = 0; i < 4; i++)
      entry_eligible[i] = entry_valid[i] && slice_open[entry_slice[i]];
    for (int i = 0; i < 4; i++) begin
      entry_pick[i] = entry_eligible[i];
      for (int j = 0; j < 4; j++)
        if ((j != i) && entry_eligible[j] && entry_older[j][i])
          entry_pick[i] = 1'b0;
    end
  end

  // Count each slice's L2 reads from issue until their last beat is on the
  // broadcast. The arbiter grants a slice nothing while its clear answer is
  // held, so the count covers exactly the reads issued before the clear read.
  logic [4:0] reads_open [4];
  logic [3:0] reads_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++)
        reads_open[s] <= '0;
      reads_done <= '1;
    end else begin
      for (int s = 0; s < 4; s++) begin
        logic [4:0] count;
        count = reads_open[s] + {4'd0, read_issued && (issued_slice == 2'(s))}
              - {4'd0, rsp_valid[s] && rsp_last && (rsp_kind != RSP_CLEAR)};
        reads_open[s] <= count;
        reads_done[s] <= (count == 5'd0);
      end
    end
  end

  // held clear answers, one a slice
  logic [3:0]       hold_valid;
  logic [3:0]       hold_slot [4];
  logic [23:0]      hold_depth [4];
  logic [3:0]       hold_eligible;
  logic [3:0]       hold_pick;

  assign hold_eligible = hold_valid & reads_done & slice_open;

  always_comb begin
    hold_pick = '0;
    for (int s = 3; s >= 0; s--)
      if (hold_eligible[s])
        hold_pick = 4'(1 << s);
  end

  // A clear answer takes only a cycle in which no L2 beat waits for an open
  // slice. Each other slice takes at most one beat in any four cycles, so an
  // answer whose slice is open waits four cycles at most.
  logic [3:0] select_entry;
  logic [3:0] select_hold;

  always_comb begin
    if ((|hold_eligible) && !(|entry_eligible)) begin
      select_entry = '0;
      select_hold = hold_pick;
    end else begin
      select_entry = entry_pick;
      select_hold = '0;
    end
  end

  assign entry_freed = |select_entry;
  assign clear_sent = select_hold;

  // update entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      for (int i = 0; i < 4; i++)
        entry_older[i] <= '0;
      hold_valid <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (entry_target[i] && beat_valid) begin
          entry_valid[i] <= 1'b1;
          for (int j = 0; j < 4; j++) begin
            if (j != i) begin
              entry_older[j][i] <= 1'b1;
              entry_older[i][j] <= 1'b0;
            end
          end
        end else if (select_entry[i]) begin
          entry_valid[i] <= 1'b0;
        end
      end
      for (int s = 0; s < 4; s++) begin
        if (answer_valid && (answer_slice == 2'(s)))
          hold_valid[s] <= 1'b1;
        else if (select_hold[s])
          hold_valid[s] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (entry_target[i] && beat_valid) begin
        entry_slice[i] <= beat_slice;
        entry_slot[i] <= beat_slot;
        entry_kind[i] <= beat_kind;
        entry_beat[i] <= beat_number;
        entry_last[i] <= beat_last;
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (answer_valid && (answer_slice == 2'(s))) begin
        hold_slot[s] <= answer_slot;
        hold_depth[s] <= answer_depth;
      end
    end
  end

  // broadcast register
  logic [3:0]   next_valid;
  logic [3:0]   next_slot;
  logic [1:0]   next_kind;
  logic [3:0]   next_beat;
  logic         next_last;
  logic [511:0] next_data;

  always_comb begin
    next_valid = select_hold;
    next_slot = '0;
    next_kind = '0;
    next_beat = '0;
    next_last = 1'b0;
    next_data = '0;
    for (int i = 0; i < 4; i++) begin
      if (select_entry[i]) begin
        next_valid[entry_slice[i]] = 1'b1;
        next_slot = next_slot | entry_slot[i];
        next_kind = next_kind | entry_kind[i];
        next_beat = next_beat | entry_beat[i];
        next_last = next_last | entry_last[i];
        next_data = next_data | entry_data[i];
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (select_hold[s]) begin
        next_slot = next_slot | hold_slot[s];
        next_kind = RSP_CLEAR;
        next_last = 1'b1;
        next_data[23:0] = next_data[23:0] | hold_depth[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= '0;
      rsp_slot <= '0;
      rsp_kind <= '0;
      rsp_beat <= '0;
      rsp_last <= 1'b0;
    end else begin
      rsp_valid <= next_valid;
      rsp_slot <= next_slot;
      rsp_kind <= next_kind;
      rsp_beat <= next_beat;
      rsp_last <= next_last;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data <= next_data;
  end

endmodule

// L2 credit link

module dcc_link (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             init_done,
  output logic             link_up,
  input  logic [29:0]      l2_base,

  // request slot from the arbiter
  input  logic             slot_valid,
  input  logic             slot_write,
  input  logic [1:0]       slot_slice,
  input  logic [11:0]      slot_tile,
  input  logic [3:0]       slot_tag,
  input  logic [3:0]       slot_length,
  input  logic             slot_raw,
  output logic             request_credit,
  input  logic [3:0]       beat_taken,
  input  logic [3:0][3:0]  beat_number_taken,

  // decode credits
  input  logic [3:0][1:0]  slice_credit,
  output logic [3:0][6:0]  decode_free,

  // write data from the two pair stages
  input  logic [511:0]     west_data,
  input  logic [511:0]     east_data,

  // L2 port
  output logic             l2_req_valid,
  output logic             l2_req_write,
  output logic [39:0]      l2_req_addr,
  output logic [3:0]       l2_req_beats,
  output logic [511:0]     l2_req_data,
  input  logic             l2_req_credit,
  output logic             l2_req_link_up,
  input  logic             l2_rsp_valid,
  output logic             l2_rsp_credit,

  // tagged response beat
  output logic             beat_valid,
  output logic [1:0]       beat_slice,
  output logic [3:0]       beat_slot,
  output logic [1:0]       beat_kind,
  output logic [3:0]       beat_number,
  output logic             beat_last,
  input  logic             entry_freed,

  // issued reads, for the response buffer's count
  output logic             read_issued,
  output logic [1:0]       issued_slice
);

  import dcc_pkg::*;

  // link up once the metadata is initialized
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up <= 1'b0;
    end else begin
      link_up <= init_done;
    end
  end

  assign l2_req_link_up = link_up;

  // request pipeline: form the address, then drive the port
  logic        stage1_valid;
  logic        stage1_write;
  logic [1:0]  stage1_slice;
  logic        stage1_raw;
  logic [11:0] stage1_tile;
  logic [3:0]  stage1_length;
  logic        stage2_valid;
  logic        stage2_write;
  logic [1:0]  stage2_slice;
  logic [29:0] stage2_address;
  logic [3:0]  stage2_beats;
  logic        stage2_cancel;

  // A write beat whose ready met no valid beat is dropped here, and its
  // credit comes back.
  assign stage2_cancel = stage2_valid && stage2_write && !beat_taken[stage2_slice];

  // Request credits are counted from zero after link up. A slot is taken off
  // the count one cycle after the grant, to keep the count's adder out of the
  // arbiter's cycle, so the slot still in stage 1 is subtracted here.
  logic       credit_returned;
  logic [7:0] credit_count;
  logic [7:0] credit_next;
  logic       credit_one;
  logic       credit_more;

  assign credit_next = credit_count + {7'd0, credit_returned} + {7'd0, stage2_cancel}
                     - {7'd0, stage1_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
      credit_count <= '0;
      credit_one <= 1'b0;
      credit_more <= 1'b0;
    end else begin
      credit_returned <= l2_req_credit && link_up;
      credit_count <= credit_next;
      credit_one <= (credit_next == 8'd1);
      credit_more <= (credit_next > 8'd1);
    end
  end

  assign request_credit = credit_more || (credit_one && !stage1_valid);

  // decode credits, 64 free words a slice after reset
  logic [3:0][1:0] credit_freed;
  logic [5:0]      issue_words;
  logic [6:0]      free_words [4];

  for (genvar s = 0; s < 4; s++) begin : g_free
    assign decode_free[s] = free_words[s];
  end

  assign issue_words = stage1_raw ? 6'd32 : ((stage1_length == 4'd2) ? 6'd6 : 6'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_freed <= '0;
      for (int s = 0; s < 4; s++)
        free_words[s] <= 7'd64;
    end else begin
      credit_freed <= slice_credit;
      for (int s = 0; s < 4; s++) begin
        if (stage1_valid && !stage1_write && (stage1_slice == 2'(s)))
          free_words[s] <= free_words[s] + {5'd0, credit_freed[s]} - {1'b0, issue_words};
        else
          free_words[s] <= free_words[s] + {5'd0, credit_freed[s]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      l2_req_valid <= 1'b0;
    end else begin
      stage1_valid <= slot_valid;
      stage2_valid <= stage1_valid;
      l2_req_valid <= stage2_valid && !stage2_cancel;
    end
  end

  always_ff @(posedge clk) begin
    stage1_write <= slot_write;
    stage1_slice <= slot_slice;
    stage1_raw <= slot_raw;
    stage1_tile <= slot_tile;
    stage1_length <= slot_write ? 4'd0 : slot_length;
    stage2_write <= stage1_write;
    stage2_slice <= stage1_slice;
    stage2_address <= l2_base + {18'd0, stage1_tile};
    stage2_beats <= stage1_length;
    l2_req_write <= stage2_write;
    l2_req_beats <= stage2_beats;
    l2_req_data <= west_data | east_data;
  end

  // A write beat takes its number from the slice's pins as it transfers.
  always_ff @(posedge clk) begin
    if (stage2_write)
      l2_req_addr <= {stage2_address, beat_number_taken[stage2_slice], 6'd0};
    else
      l2_req_addr <= {stage2_address, 10'd0};
  end

  // outstanding reads in L2 order
  logic [1:0]       queue_slice [64];
  logic [3:0]       queue_slot [64];
  logic [63:0]      queue_raw;
  logic [63:0]      queue_long;
  logic [5:0]       write_pointer;
  logic [5:0]       read_pointer;
  logic [3:0]       beat_count;
  logic             read_issue;
  logic [3:0]       stage1_tag;

  // Write the queue from stage 1, a cycle after the issue, to keep the
  // 64-entry write decode off the arbiter's path.
  assign read_issue = stage1_valid && !stage1_write;
  assign read_issued = read_issue;
  assign issued_slice = stage1_slice;

  always_ff @(posedge clk) begin
    stage1_tag <= slot_tag;
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      queue_slice[write_pointer] <= stage1_slice;
      queue_slot[write_pointer] <= stage1_tag;
      queue_raw[write_pointer] <= stage1_raw;
      queue_long[write_pointer] <= (stage1_length == 4'd2);
    end
  end

  // tag each accepted beat from the oldest read
  assign beat_valid = l2_rsp_valid && link_up;
  assign beat_slice = queue_slice[read_pointer];
  assign beat_slot = queue_slot[read_pointer];
  assign beat_kind = queue_raw[read_pointer] ? RSP_RAW : RSP_COMPRESSED;
  assign beat_number = beat_count;

  // find the tile's last beat, 1, 2 or 15
  logic [3:0] last_beat;

  assign last_beat = queue_raw[read_pointer] ? 4'd15 : (queue_long[read_pointer] ? 4'd2 : 4'd1);
  assign beat_last = (beat_count == last_beat);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      beat_count <= '0;
    end else begin
      if (read_issue)
        write_pointer <= write_pointer + 6'd1;
      if (beat_valid) begin
        if (beat_last) begin
          read_pointer <= read_pointer + 6'd1;
          beat_count <= '0;
        end else begin
          beat_count <= beat_count + 4'd1;
        end
      end
    end
  end

  // response credits: four after link up, then one per freed entry
  logic [2:0] credit_owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_owed <= 3'd4;
      l2_rsp_credit <= 1'b0;
    end else begin
      l2_rsp_credit <= link_up && (credit_owed != 3'd0);
      credit_owed <= credit_owed + {2'd0, entry_freed}
                   - {2'd0, link_up && (credit_owed != 3'd0)};
    end
  end

endmodule

// Palette merge loop

module dcc_merge #(
  parameter int NUM_PLANES = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        in_valid,
  input  logic                        in_first,
  input  logic                        in_last,
  input  logic [4:0]                  in_index,
  input  logic [191:0]                in_data,
  input  logic [8*NUM_PLANES-1:0]     in_flags,
  input  logic [64*NUM_PLANES-1:0]    head_planes,
  input  logic                        head_compress,
  output logic                        advance,
  output logic                        staging_free,

  output logic                        fin_valid,
  output logic                        fin_raw,
  output logic [3:0]                  fin_count,
  output logic [7:0]                  fin_kind,
  output logic [15:0]                 fin_plane,
  output logic [191:0]                fin_value,
  output logic [64*NUM_PLANES-1:0]    fin_planes,
  output logic [1:0]                  fin_slot,
  input  logic                        fin_release,
  input  logic                        slot_release,

  input  logic                        read_request,
  input  logic                        read_buffer,
  input  logic [5:0]                  read_address,
  output logic [255:0]                read_data_a,
  output logic [255:0]                read_data_b
);

  // compare keys by plane number or by depth
  function automatic logic key_equal(input logic       plane_a,
                                     input logic [1:0] number_a,
                                     input logic [23:0] depth_a,
                                     input logic       plane_b,
                                     input logic [1:0] number_b,
                                     input logic [23:0] depth_b);
    logic number_match;
    logic depth_match;
    number_match = (number_a == number_b);
    depth_match = (depth_a == depth_b);
    return (plane_a == plane_b) && (plane_a ? number_match : depth_match);
  endfunction

  // detect at most one set bit
  function automatic logic at_most_one(input logic [7:0] bits);
    logic [3:0] pair_any;
    logic [3:0] pair_two;
    logic [1:0] quad_any;
    logic [1:0] quad_two;
    for (int i = 0; i < 4; i++) begin
      pair_any[i] = bits[2*i] | bits[2*i+1];
      pair_two[i] = bits[2*i] & bits[2*i+1];
    end
    for (int i = 0; i < 2; i++) begin
      quad_any[i] = pair_any[2*i] | pair_any[2*i+1];
      quad_two[i] = pair_two[2*i] | pair_two[2*i+1] | (pair_any[2*i] & pair_any[2*i+1]);
    end
    return !(quad_two[0] | quad_two[1] | (quad_any[0] & quad_any[1]));
  endfunction

  // hold the beat being folded in
  logic              loop_valid;
  logic              loop_first;
  logic              loop_last;
  logic [4:0]        loop_index;
  logic [7:0]        loop_open;
  logic [7:0]        loop_lead;
  logic [7:0][7:0]   loop_same;
  logic [7:0][2:0]   loop_entry;
  logic [7:0]        loop_plane;
  logic [7:0][1:0]   loop_number;
  logic [7:0][23:0]  loop_depth;
  logic              accept;

  // hold the palette being built
  logic [7:0]        entry_valid;
  logic [7:0]        entry_plane;
  logic [7:0][1:0]   entry_number;
  logic [7:0][23:0]  entry_value;
  logic [3:0]        entry_count;
  logic              overflow;
  logic [64*NUM_PLANES-1:0] tile_planes;
  logic [1:0]        tile_slot;
  logic [1:0]        next_slot;
  logic [1:0]        slots_used;

  // form the keys of the beat before the loop
  logic [7:0]        key_plane;
  logic [7:0][1:0]   key_number;
  logic [7:0][23:0]  key_depth;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      key_plane[l] = 1'b0;
      key_number[l] = 2'd0;
      key_depth[l] = in_data[24*l +: 24];
      for (int k = NUM_PLANES - 1; k >= 0; k--) begin
        if (in_flags[l*NUM_PLANES + k]) begin
          key_plane[l] = 1'b1;
          key_number[l] = 2'(k);
        end
      end
    end
  end

  // pick the lowest open lane and insert its key
  logic [7:0]        pick;
  logic              any_open;
  logic              palette_full;
  logic              insert;
  logic              overflow_event;
  logic [7:0]        resolve;
  logic [7:0]        open_next;
  logic [7:0][2:0]   entry_next;
  logic              pick_plane;
  logic [1:0]        pick_number;
  logic [23:0]       pick_depth;
  logic              hold;
  logic              done;
  logic              bank;

  always_comb begin
    pick = '0;
    for (int l = 7; l >= 0; l--) begin
      if (loop_open[l])
        pick = 8'(1 << l);
    end
  end

  assign any_open = |loop_open;
  assign palette_full = entry_count[3];
  assign insert = loop_valid && any_open && !overflow && !palette_full;
  assign overflow_event = loop_valid && any_open && !overflow && palette_full;

  always_comb begin
    pick_plane = 1'b0;
    pick_number = 2'd0;
    pick_depth = '0;
    for (int l = 0; l < 8; l++) begin
      pick_plane = pick_plane | (pick[l] & loop_plane[l]);
      pick_number = pick_number | ({2{pick[l]}} & loop_number[l]);
      pick_depth = pick_depth | ({24{pick[l]}} & loop_depth[l]);
    end
  end

  // resolve every lane that shares the picked key
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      resolve[l] = pick[l] | (|(pick & loop_same[l]));
      entry_next[l] = resolve[l] ? entry_count[2:0] : loop_entry[l];
    end
    if (overflow || overflow_event)
      open_next = '0;
    else
      open_next = loop_open & ~resolve;
  end

  // The tile two places back shares this tile's staging SRAM. Hold the first
  // write until the packer has issued that tile's last read, because the
  // loop's writes take the port every cycle and would lock the packer out.
  assign hold = loop_first && (slots_used == 2'd3);
  assign done = loop_valid && accept && !hold;
  assign bank = done && loop_last;

  // compare the next beat with the entries, the loop's beat and itself
  logic [7:0][7:0]   hit;
  logic [7:0][7:0]   carried;
  logic [7:0][7:0]   same_in;
  logic [7:0]        lead_in;
  logic [7:0]        resolved_in;
  logic [7:0]        open_in;
  logic [7:0][2:0]   entry_in;
  logic              enter;
  logic              enter_first;
  logic              overflow_next;
  logic [3:0]        count_next;

  for (genvar l = 0; l < 8; l++) begin : g_compare
    for (genvar e = 0; e < 8; e++) begin : g_pair
      assign hit[l][e] = !in_first && entry_valid[e]
                      && key_equal(key_plane[l], key_number[l], key_depth[l],
                                   entry_plane[e], entry_number[e], entry_value[e]);
      assign carried[l][e] = key_equal(key_plane[l], key_number[l], key_depth[l],
                                       loop_plane[e], loop_number[e], loop_depth[e]);
      if (e < l) begin : g_earlier
        assign same_in[l][e] = key_equal(key_plane[l], key_number[l], key_depth[l],
                                         key_plane[e], key_number[e], key_depth[e]);
      end else begin : g_later
        assign same_in[l][e] = 1'b0;
      end
    end

    assign lead_in[l] = !(|same_in[l]);
    assign resolved_in[l] = (|hit[l]) || (!in_first && insert && (|(pick & carried[l])));

    always_comb begin
      entry_in[l] = entry_count[2:0];
      for (int e = 0; e < 8; e++) begin
        if (hit[l][e])
          entry_in[l] = 3'(e);
      end
    end
  end

  assign enter = advance && in_valid;
  assign enter_first = enter && in_first;

  always_comb begin
    if (enter_first)
      overflow_next = !head_compress;
    else if (bank)
      overflow_next = 1'b0;
    else
      overflow_next = overflow || overflow_event;

    if (bank || enter_first)
      count_next = 4'd0;
    else
      count_next = entry_count + 4'(insert);

    if (overflow_next || !in_valid)
      open_in = '0;
    else
      open_in = ~resolved_in;
  end

  // predict whether the loop finishes its beat in the next cycle
  logic              fin_busy_next;
  logic [7:0]        open_after;
  logic [7:0]        lead_after;
  logic              last_after;
  logic              accept_next;

  // A bank freed in this cycle is seen one cycle late, which keeps the
  // packer's release off this path.
  assign fin_busy_next = bank || fin_valid;
  assign open_after = advance ? open_in : open_next;
  assign lead_after = advance ? lead_in : loop_lead;
  assign last_after = advance ? in_last : loop_last;
  assign accept_next = (count_next[3] || overflow_next || at_most_one(open_after & lead_after))
                    && !(last_after && fin_busy_next);

  // hold the pipeline while the loop is busy
  assign advance = !loop_valid || (accept && !hold);

  // advance or hold the loop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_valid <= 1'b0;
      accept <= 1'b1;
      loop_open <= '0;
    end else begin
      accept <= accept_next;
      if (advance) begin
        loop_valid <= in_valid;
        loop_open <= open_in;
      end else begin
        if (done)
          loop_valid <= 1'b0;
        loop_open <= open_next;
      end
    end
  end

  // capture the entering beat
  logic loop_clk;

  dcc_clock_gate u_loop_gate (
    .clk      (clk),
    .enable   (enter),
    .scan_en  (scan_en),
    .gated_clk(loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    loop_first <= in_first;
    loop_last <= in_last;
    loop_index <= in_index;
    loop_lead <= lead_in;
    loop_same <= same_in;
    loop_plane <= key_plane;
    loop_number <= key_number;
    loop_depth <= key_depth;
  end

  // assign indices while the beat is held
  always_ff @(posedge clk) begin
    if (enter)
      loop_entry <= entry_in;
    else if (loop_valid)
      loop_entry <= entry_next;
  end

  // insert or clear palette entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_plane <= '0;
      entry_number <= '0;
      entry_value <= '0;
      entry_count <= 4'd0;
      overflow <= 1'b0;
    end else begin
      entry_count <= count_next;
      overflow <= overflow_next;
      if (bank) begin
        entry_valid <= '0;
        entry_plane <= '0;
        entry_number <= '0;
        entry_value <= '0;
      end else if (insert) begin
        for (int e = 0; e < 8; e++) begin
          if (entry_count[2:0] == 3'(e)) begin
            entry_valid[e] <= 1'b1;
            entry_plane[e] <= pick_plane;
            entry_number[e] <= pick_number;
            entry_value[e] <= pick_depth;
          end
        end
      end
    end
  end

  // capture tile planes and staging slot
  logic tile_clk;

  dcc_clock_gate u_tile_gate (
    .clk      (clk),
    .enable   (enter_first),
    .scan_en  (scan_en),
    .gated_clk(tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    tile_planes <= head_planes;
    tile_slot <= next_slot;
  end

  // A tile that enters while at most one other holds a staging place never
  // meets the hold.
  assign staging_free = (slots_used <= 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_slot <= 2'd0;
      slots_used <= 2'd0;
    end else begin
      if (enter_first)
        next_slot <= next_slot + 2'd1;
      slots_used <= slots_used + 2'(enter_first) - 2'(slot_release);
    end
  end

  // bank the finished palette for the packer
  logic              fin_clk;
  logic [7:0]        bank_plane;
  logic [7:0][1:0]   bank_number;
  logic [7:0][23:0]  bank_value;

  always_comb begin
    bank_plane = entry_plane;
    bank_number = entry_number;
    bank_value = entry_value;
    for (int e = 0; e < 8; e++) begin
      if (insert && entry_count[2:0] == 3'(e)) begin
        bank_plane[e] = pick_plane;
        bank_number[e] = pick_number;
        bank_value[e] = pick_depth;
      end
    end
  end

  dcc_clock_gate u_fin_gate (
    .clk      (clk),
    .enable   (bank),
    .scan_en  (scan_en),
    .gated_clk(fin_clk)
  );

  always_ff @(posedge fin_clk) begin
    fin_raw <= overflow || overflow_event;
    fin_count <= entry_count + 4'(insert);
    fin_kind <= bank_plane;
    fin_plane <= bank_number;
    fin_value <= bank_value;
    fin_planes <= tile_planes;
    fin_slot <= tile_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      fin_valid <= 1'b0;
    else
      fin_valid <= bank || (fin_valid && !fin_release);
  end

  // share the staging ports
  logic [255:0]      write_data;
  logic [5:0]        write_address;
  logic              write_a;
  logic              write_b;

  always_comb begin
    for (int l = 0; l < 8; l++)
      write_data[32*l +: 32] = {5'd0, entry_next[l], loop_depth[l]};
  end

  assign write_address = {tile_slot[1], loop_index};
  assign write_a = done && !tile_slot[0];
  assign write_b = done && tile_slot[0];

  // The packer reads a tile only after its bank, and the hold keeps the loop
  // out of that buffer until the last read, so a port never sees both.

  dcc_sram_64x256 u_encode_staging_a (
    .clk  (clk),
    .ce   (write_a || (read_request && !read_buffer)),
    .we   (write_a),
    .addr (write_a ? write_address : read_address),
    .wdata(write_data),
    .rdata(read_data_a)
  );

  dcc_sram_64x256 u_encode_staging_b (
    .clk  (clk),
    .ce   (write_b || (read_request && read_buffer)),
    .we   (write_b),
    .addr (write_b ? write_address : read_address),
    .wdata(write_data),
    .rdata(read_data_b)
  );

endmodule

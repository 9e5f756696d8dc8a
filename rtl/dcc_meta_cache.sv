// Tile metadata cache

module dcc_meta_cache (
  input  logic        clk,
  input  logic        rst_n,

  // initialization after reset
  output logic        init_done,
  output logic        init_active,
  output logic [5:0]  init_entry,

  // granted request (reads, clears, first write beats)
  input  logic        request_valid,
  input  logic [1:0]  request_slice,
  input  logic [1:0]  request_op,
  input  logic [11:0] request_tile,
  input  logic [3:0]  request_tag,
  input  logic [3:0]  request_code,

  // updates in flight, for the arbiter's hazard check
  output logic        stage1_update,
  output logic [8:0]  stage1_word,
  output logic        stage2_update,
  output logic        stage2_bank,

  // read lookup result, in stage 2
  output logic        lookup_valid,
  output logic [1:0]  lookup_slice,
  output logic [3:0]  lookup_code,

  // clear tile found, in stage 3
  output logic        clear_valid,
  output logic [1:0]  clear_slice,
  output logic [3:0]  clear_slot,
  output logic [5:0]  clear_entry
);

  import dcc_pkg::*;

  // initialize every word to clear slot 0
  logic [7:0] init_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_count <= init_count + 8'd1;
      if (init_count == 8'hFF)
        init_done <= 1'b1;
    end
  end

  assign init_active = !init_done;
  assign init_entry = init_count[5:0];

  // stage 1: read the word
  logic        stage1_valid;
  logic [1:0]  stage1_slice;
  logic [11:0] stage1_tile;
  logic [3:0]  stage1_tag;
  logic [3:0]  stage1_code;
  logic        stage1_is_update;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= request_valid;
    end
  end

  // Load every cycle, to keep a hold multiplexer off the grant path.
  logic [1:0]  stage1_op;

  always_ff @(posedge clk) begin
    stage1_slice <= request_slice;
    stage1_tile <= request_tile;
    stage1_tag <= request_tag;
    stage1_op <= request_op;
    stage1_code <= request_code;
  end

  assign stage1_is_update = (stage1_op != REQ_READ);

  assign stage1_update = stage1_valid && stage1_is_update;
  assign stage1_word = stage1_tile[11:3];

  // stage 2: pick the tile's code and merge an update
  logic        stage2_valid;
  logic [1:0]  stage2_slice;
  logic [11:0] stage2_tile;
  logic [3:0]  stage2_tag;
  logic [3:0]  stage2_code;
  logic        stage2_is_update;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_slice <= stage1_slice;
      stage2_tile <= stage1_tile;
      stage2_tag <= stage1_tag;
      stage2_code <= (stage1_op == REQ_CLEAR) ? {1'b0, stage1_tag[2:0]} : stage1_code;
      stage2_is_update <= stage1_is_update;
    end
  end

  assign stage2_update = stage2_valid && stage2_is_update;
  assign stage2_bank = stage2_tile[3];

  logic [31:0] bank0_rdata;
  logic [31:0] bank1_rdata;
  logic [31:0] word_read;
  logic [3:0]  tile_code;
  logic [31:0] word_merged;

  assign word_read = stage2_tile[3] ? bank1_rdata : bank0_rdata;

  // Select and replace the nibble with constant part-selects. A variable
  // part-select on the left-hand side becomes a shift by a negative amount
  // in the synthesis netlist, which some simulators read as zero.
  always_comb begin
    tile_code = '0;
    for (int n = 0; n < 8; n++) begin
      if (stage2_tile[2:0] == 3'(n)) begin
        tile_code = word_read[4 * n +: 4];
        word_merged[4 * n +: 4] = stage2_code;
      end else begin
        word_merged[4 * n +: 4] = word_read[4 * n +: 4];
      end
    end
  end

  assign lookup_valid = stage2_valid && !stage2_is_update;
  assign lookup_slice = stage2_slice;
  assign lookup_code = tile_code;

  // stage 3: write the word back, or look up a clear value
  logic        stage3_write;
  logic        stage3_bank;
  logic [7:0]  stage3_address;
  logic [31:0] stage3_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_write <= 1'b0;
      clear_valid <= 1'b0;
    end else begin
      stage3_write <= stage2_update;
      clear_valid <= lookup_valid && !tile_code[3];
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      stage3_bank <= stage2_tile[3];
      stage3_address <= stage2_tile[11:4];
      stage3_wdata <= word_merged;
      clear_slice <= stage2_slice;
      clear_slot <= stage2_tag;
      clear_entry <= {stage2_tile[11:9], tile_code[2:0]};
    end
  end

  // bank ports
  logic       bank0_write;
  logic       bank1_write;
  logic       bank0_read;
  logic       bank1_read;

  assign bank0_write = stage3_write && !stage3_bank;
  assign bank1_write = stage3_write && stage3_bank;
  assign bank0_read = stage1_valid && !stage1_tile[3];
  assign bank1_read = stage1_valid && stage1_tile[3];

  dcc_sram_256x32 u_meta_bank0 (
    .clk  (clk),
    .ce   (init_active || bank0_write || bank0_read),
    .we   (init_active || bank0_write),
    .addr (init_active ? init_count : (bank0_write ? stage3_address : stage1_tile[11:4])),
    .wdata(init_active ? 32'd0 : stage3_wdata),
    .rdata(bank0_rdata)
  );

  dcc_sram_256x32 u_meta_bank1 (
    .clk  (clk),
    .ce   (init_active || bank1_write || bank1_read),
    .we   (init_active || bank1_write),
    .addr (init_active ? init_count : (bank1_write ? stage3_address : stage1_tile[11:4])),
    .wdata(init_active ? 32'd0 : stage3_wdata),
    .rdata(bank1_rdata)
  );

endmodule

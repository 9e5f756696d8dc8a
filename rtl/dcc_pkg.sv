// Phobos-DCC shared definitions

package dcc_pkg;

  // RB command opcodes
  localparam logic [1:0] CMD_NOP   = 2'd0;
  localparam logic [1:0] CMD_WRITE = 2'd1;
  localparam logic [1:0] CMD_READ  = 2'd2;
  localparam logic [1:0] CMD_CLEAR = 2'd3;

  // Slice request opcodes
  localparam logic [1:0] REQ_READ  = 2'd0;
  localparam logic [1:0] REQ_WRITE = 2'd1;
  localparam logic [1:0] REQ_CLEAR = 2'd2;

  // Response kinds
  localparam logic [1:0] RSP_CLEAR      = 2'd0;
  localparam logic [1:0] RSP_COMPRESSED = 2'd1;
  localparam logic [1:0] RSP_RAW        = 2'd2;

  // Metadata codes
  localparam logic [3:0] META_COMP2 = 4'b1010;
  localparam logic [3:0] META_COMP3 = 4'b1011;
  localparam logic [3:0] META_RAW   = 4'b1111;

  // Compressed header format field
  localparam logic [3:0] HEADER_FORMAT = 4'h1;

  // Ring word kinds and status
  localparam logic [1:0] RING_READ     = 2'b01;
  localparam logic [1:0] RING_WRITE    = 2'b10;
  localparam logic [1:0] RING_RESPONSE = 2'b11;
  localparam logic [1:0] RING_DONE     = 2'b00;
  localparam logic [1:0] RING_IN_RESET = 2'b01;
  localparam logic [1:0] RING_NO_REG   = 2'b10;
  localparam logic [1:0] RING_BUSY     = 2'b11;

  localparam int TILE_BEATS  = 32;
  localparam int LANES       = 8;
  localparam int DEPTH_BITS  = 24;
  localparam int PLANE_BITS  = 64;
  localparam int MAX_ENTRIES = 8;

  // Sample position in 1/8 pixel from the tile corner
  function automatic logic [5:0] sample_x(input logic [7:0] index);
    logic [2:0] px;
    logic [2:0] ox;
    px = index[4:2];
    case (index[1:0])
      2'd0: ox = 3'd3;
      2'd1: ox = 3'd7;
      2'd2: ox = 3'd1;
      default: ox = 3'd5;
    endcase
    return {px, ox};
  endfunction

  function automatic logic [5:0] sample_y(input logic [7:0] index);
    logic [2:0] py;
    logic [2:0] oy;
    py = index[7:5];
    case (index[1:0])
      2'd0: oy = 3'd1;
      2'd1: oy = 3'd3;
      2'd2: oy = 3'd5;
      default: oy = 3'd7;
    endcase
    return {py, oy};
  endfunction

  // Plane depth at one position, clamped to D24
  function automatic logic [23:0] plane_depth(input logic [63:0] plane,
                                              input logic [5:0] x,
                                              input logic [5:0] y);
    logic signed [34:0] acc;
    acc = $signed({3'b000, plane[63:32]})
        + $signed(plane[31:16]) * $signed({1'b0, x})
        + $signed(plane[15:0]) * $signed({1'b0, y});
    if (acc < 0)
      return 24'd0;
    else if (acc[34:32] != 3'b000)
      return 24'hFFFFFF;
    else
      return acc[31:8];
  endfunction

  // Clear-value parity, one even bit per six depth bits
  function automatic logic [3:0] clear_parity(input logic [23:0] depth);
    logic [3:0] parity;
    for (int j = 0; j < 4; j++)
      parity[j] = ^depth[6*j +: 6];
    return parity;
  endfunction

endpackage

// Phobos-DCC testbench reference

package phobos_dcc_tb_pkg;

  // Planes that the design tests per tile
  localparam int NUM_PLANES = 1;

  // Up to four planes of a command, plane k in bits 64k+63:64k
  typedef logic [255:0] planes_t;

  // Depth samples of one tile
  class tile_c;
    logic [23:0] depth [256];
  endclass

  // L2 stream of one tile
  class encoding_c;
    logic [3:0]   meta;
    int           beats;
    int           entries;
    int           cycles;
    int           most_new;
    bit           overflow;
    logic [511:0] beat [16];

    function new();
      meta = 4'b0000;
      beats = 0;
      entries = 0;
      cycles = 0;
      most_new = 0;
      overflow = 1'b0;
      /* verilator unroll_disable */
      for (int j = 0; j < 16; j++)
        beat[j] = '0;
    endfunction

    // Place a field of the bit string across beats
    function void put(int position, logic [63:0] value, int width);
      /* verilator unroll_disable */
      for (int b = 0; b < width; b++)
        beat[(position + b) / 512][(position + b) % 512] = value[b];
    endfunction
  endclass

  // Sample position in 1/8 pixel
  function automatic int position_x(int i);
    int sx [4] = '{3, 7, 1, 5};
    return 8 * ((i / 4) % 8) + sx[i % 4];
  endfunction

  function automatic int position_y(int i);
    int sy [4] = '{1, 3, 5, 7};
    return 8 * ((i / 4) / 8) + sy[i % 4];
  endfunction

  // Plane depth at a sample, clamped to D24
  function automatic logic [23:0] plane_at(logic [63:0] plane, int i);
    longint z0;
    longint dzdx;
    longint dzdy;
    longint acc;
    z0 = longint'({32'b0, plane[63:32]});
    dzdx = longint'($signed(plane[31:16]));
    dzdy = longint'($signed(plane[15:0]));
    acc = z0 + dzdx * position_x(i) + dzdy * position_y(i);
    if (acc < 0)
      return 24'd0;
    if (acc >= 64'sh1_0000_0000)
      return 24'hFF_FFFF;
    return acc[31:8];
  endfunction

  // Encode a tile as the compressed or raw L2 stream
  function automatic encoding_c encode_tile(tile_c samples, planes_t planes, int plane_count, bit compress);
    encoding_c result;
    logic [63:0] entry [8];
    bit is_plane [8];
    int entry_plane [8];
    int count;
    int index [256];
    int used_planes;
    int fresh;

    result = new();
    count = 0;
    used_planes = plane_count < NUM_PLANES ? plane_count : NUM_PLANES;
    if (used_planes > 4)
      used_planes = 4;
    result.cycles = 32;

    // build the palette in sample order
    /* verilator unroll_disable */
    for (int b = 0; b < 32; b++) begin
      fresh = 0;
      /* verilator unroll_disable */
      for (int l = 0; l < 8; l++) begin
        int i;
        int key_plane;
        int found;
        logic [23:0] depth;
        i = 8 * b + l;
        depth = samples.depth[i];
        key_plane = -1;
        /* verilator unroll_disable */
        for (int k = 0; k < used_planes; k++)
          if (key_plane < 0 && plane_at(planes[64 * k +: 64], i) == depth)
            key_plane = k;
        found = -1;
        /* verilator unroll_disable */
        for (int e = 0; e < count; e++) begin
          if (found < 0) begin
            if (key_plane >= 0 && is_plane[e] && entry_plane[e] == key_plane)
              found = e;
            if (key_plane < 0 && !is_plane[e] && entry[e][23:0] == depth)
              found = e;
          end
        end
        if (found < 0) begin
          if (count == 8) begin
            result.overflow = 1'b1;
            found = 0;
          end else begin
            is_plane[count] = key_plane >= 0;
            entry_plane[count] = key_plane;
            entry[count] = key_plane >= 0 ? planes[64 * key_plane +: 64] : {40'b0, depth};
            found = count;
            count++;
            fresh++;
          end
        end
        index[i] = found;
      end
      if (fresh > 1)
        result.cycles += fresh - 1;
      if (fresh > result.most_new)
        result.most_new = fresh;
    end

    // raw when the palette overflows or compression is off
    if (result.overflow || !compress) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 256; i++)
        result.beat[i / 16][32 * (i % 16) +: 32] = {8'h00, samples.depth[i]};
      result.meta = 4'b1111;
      result.beats = 16;
      result.entries = 0;
      if (result.overflow)
        result.cycles = 0;
      return result;
    end

    // header, palette, indices
    result.put(0, 64'(count), 4);
    /* verilator unroll_disable */
    for (int e = 0; e < count; e++) begin
      result.put(4 + e, 64'(is_plane[e]), 1);
      result.put(32 + 64 * e, entry[e], 64);
    end
    result.put(12, 64'h1, 4);
    /* verilator unroll_disable */
    for (int i = 0; i < 256; i++)
      result.put(32 + 64 * count + 3 * i, 64'(index[i]), 3);
    result.beats = (32 + 64 * count + 768 + 511) / 512;
    result.meta = result.beats == 2 ? 4'b1010 : 4'b1011;
    result.entries = count;
    return result;
  endfunction

  // Clear-value parity, one even bit per six depth bits
  function automatic logic [3:0] parity_of(logic [23:0] depth);
    logic [3:0] parity;
    /* verilator unroll_disable */
    for (int j = 0; j < 4; j++)
      parity[j] = ^depth[6 * j +: 6];
    return parity;
  endfunction

  // A tile of one depth
  function automatic tile_c flat_tile(logic [23:0] depth);
    tile_c samples;
    samples = new();
    /* verilator unroll_disable */
    for (int i = 0; i < 256; i++)
      samples.depth[i] = depth;
    return samples;
  endfunction

  // Eight expected samples of an RB read beat
  function automatic logic [255:0] expected_beat(tile_c samples, int b);
    logic [255:0] beat;
    /* verilator unroll_disable */
    for (int l = 0; l < 8; l++)
      beat[32 * l +: 32] = {8'h00, samples.depth[8 * b + l]};
    return beat;
  endfunction

endpackage

`timescale 1ns/1ps
// Reference model of Limmat-ROP: one bin at a time, bit exact at the ports
package rop_model_pkg;

  import rop_pkg::*;

  // Triangle as sent on the primitive port
  typedef struct packed {
    logic [30:0] handle;
    logic [31:0] dzdy;
    logic [31:0] dzdx;
    logic [31:0] z0;
    logic [16:0] y2;
    logic [16:0] x2;
    logic [16:0] y1;
    logic [16:0] x1;
    logic [16:0] y0;
    logic [16:0] x0;
  } triangle_t;

  // One dispatched quad, laid out as disp_data[63:7]
  typedef struct packed {
    logic [30:0] handle;
    logic [3:0] coverage;
    logic [10:0] quad_y;
    logic [10:0] quad_x;
  } quad_t;

  // Register reset values
  localparam logic [31:0] DEPTH_CTRL_RESET = 32'h0000_0009;
  localparam logic [31:0] BLEND_CTRL_RESET = 32'h0000_0001;
  localparam logic [31:0] CLEAR_COLOR_RESET = 32'h0000_0000;
  localparam logic [31:0] CLEAR_DEPTH_RESET = 32'h00FF_FFFF;
  localparam logic [31:0] RESOLVE_BASE_RESET = 32'h0000_0000;

  // Shader color modes, in handle[30:28]; handle[27] enables discard
  localparam logic [2:0] SHADE_RANDOM = 3'd0;
  localparam logic [2:0] SHADE_OPAQUE = 3'd1;
  localparam logic [2:0] SHADE_CLEAR = 3'd2;
  localparam logic [2:0] SHADE_FLAT = 3'd3;
  localparam logic [2:0] SHADE_BRIGHT = 3'd4;
  localparam logic [2:0] SHADE_FIXED_ALPHA = 3'd5;

  // Sign extension
  function automatic longint sx17(logic [16:0] value);
    return longint'({{47{value[16]}}, value});
  endfunction

  function automatic longint sx32(logic [31:0] value);
    return longint'({{32{value[31]}}, value});
  endfunction

  function automatic longint floor16(longint value);
    return value >>> 4;
  endfunction

  // Record packing
  function automatic logic [197:0] geometry(triangle_t t);
    return {t.dzdy, t.dzdx, t.z0, t.y2, t.x2, t.y1, t.x1, t.y0, t.x0};
  endfunction

  function automatic logic [63:0] triangle_word(triangle_t t, int index);
    logic [197:0] g;
    logic [63:0] word;
    g = geometry(t);
    word = '0;
    case (index)
      0: begin
        word[1:0] = KIND_GEOM;
        word[32:2] = t.handle;
        word[38:33] = g[197:192];
      end
      1: word = g[63:0];
      2: word = g[127:64];
      default: word = g[191:128];
    endcase
    return word;
  endfunction

  function automatic logic [63:0] bin_start_word(int bin_x, int bin_y, bit clear);
    logic [63:0] word;
    word = '0;
    word[1:0] = KIND_BIN_START;
    word[7:2] = bin_x[5:0];
    word[13:8] = bin_y[5:0];
    word[14] = clear;
    return word;
  endfunction

  function automatic logic [63:0] bin_end_word();
    logic [63:0] word;
    word = '0;
    word[1:0] = KIND_BIN_END;
    return word;
  endfunction

  // Static state from the register values
  function automatic state_t state_from_registers(logic [31:0] depth_ctrl, logic [31:0] blend_ctrl,
                                                  logic [31:0] clear_color, logic [31:0] clear_depth,
                                                  logic [31:0] resolve_base);
    state_t s;
    s.depth_func = depth_ctrl[2:0];
    s.depth_write = depth_ctrl[3];
    s.src_factor = blend_ctrl[1:0];
    s.dst_factor = blend_ctrl[5:4];
    s.clear_color = clear_color;
    s.clear_depth = clear_depth[23:0];
    s.resolve_base = resolve_base[31:14];
    return s;
  endfunction

  // Setup: area, orientation, edge functions with the top-left bias, box
  typedef struct {
    bit valid;
    longint vx[3];
    longint vy[3];
    longint bias[3];
    longint min_px;
    longint max_px;
    longint min_py;
    longint max_py;
  } setup_t;

  function automatic setup_t triangle_setup(triangle_t t);
    setup_t s;
    longint area;
    longint swap_x;
    longint swap_y;
    longint dx;
    longint dy;
    s.vx[0] = sx17(t.x0);
    s.vy[0] = sx17(t.y0);
    s.vx[1] = sx17(t.x1);
    s.vy[1] = sx17(t.y1);
    s.vx[2] = sx17(t.x2);
    s.vy[2] = sx17(t.y2);
    area = (s.vx[1] - s.vx[0]) * (s.vy[2] - s.vy[0]) - (s.vx[2] - s.vx[0]) * (s.vy[1] - s.vy[0]);
    s.valid = (area != 0);
    if (area < 0) begin
      swap_x = s.vx[1];
      swap_y = s.vy[1];
      s.vx[1] = s.vx[2];
      s.vy[1] = s.vy[2];
      s.vx[2] = swap_x;
      s.vy[2] = swap_y;
    end
    for (int k = 0; k < 3; k++) begin
      dx = s.vx[(k + 1) % 3] - s.vx[k];
      dy = s.vy[(k + 1) % 3] - s.vy[k];
      s.bias[k] = (dy < 0 || (dy == 0 && dx > 0)) ? 0 : 1;
    end

    // The box holds every covered centre, so it only bounds the search
    s.min_px = floor16(s.vx[0]);
    s.max_px = floor16(s.vx[0]);
    s.min_py = floor16(s.vy[0]);
    s.max_py = floor16(s.vy[0]);
    for (int k = 1; k < 3; k++) begin
      if (floor16(s.vx[k]) < s.min_px) s.min_px = floor16(s.vx[k]);
      if (floor16(s.vx[k]) > s.max_px) s.max_px = floor16(s.vx[k]);
      if (floor16(s.vy[k]) < s.min_py) s.min_py = floor16(s.vy[k]);
      if (floor16(s.vy[k]) > s.max_py) s.max_py = floor16(s.vy[k]);
    end
    return s;
  endfunction

  function automatic longint edge_value(setup_t s, int k, longint x, longint y);
    longint xa;
    longint ya;
    xa = s.vx[k];
    ya = s.vy[k];
    return (s.vx[(k + 1) % 3] - xa) * (y - ya) - (s.vy[(k + 1) % 3] - ya) * (x - xa);
  endfunction

  // Screen pixel (px, py) covered, without the bin test
  function automatic bit setup_covers(setup_t s, longint px, longint py);
    longint x;
    longint y;
    if (!s.valid)
      return 0;
    x = 16 * px + 8;
    y = 16 * py + 8;
    for (int k = 0; k < 3; k++)
      if (edge_value(s, k, x, y) - s.bias[k] < 0)
        return 0;
    return 1;
  endfunction

  function automatic bit covers(triangle_t t, int px, int py);
    return setup_covers(triangle_setup(t), px, py);
  endfunction

  // Depth: twice the plane, rounded to nearest (ties up) and clamped
  function automatic logic [23:0] depth_code(triangle_t t, int px, int py);
    longint zfix;
    longint code;
    zfix = 16 * sx32(t.z0)
         + sx32(t.dzdx) * (16 * longint'(px) + 8 - sx17(t.x0))
         + sx32(t.dzdy) * (16 * longint'(py) + 8 - sx17(t.y0));
    code = (zfix + 1024) >>> 11;
    if (code < 0)
      code = 0;
    if (code > 16777215)
      code = 16777215;
    return code[23:0];
  endfunction

  function automatic bit depth_compare(logic [2:0] func, logic [23:0] z_new, logic [23:0] z_old);
    case (func)
      CMP_NEVER: return 0;
      CMP_LESS: return z_new < z_old;
      CMP_EQUAL: return z_new == z_old;
      CMP_LEQUAL: return z_new <= z_old;
      CMP_GREATER: return z_new > z_old;
      CMP_NOTEQUAL: return z_new != z_old;
      CMP_GEQUAL: return z_new >= z_old;
      default: return 1;
    endcase
  endfunction

  // Blend
  function automatic logic [7:0] blend_mul(logic [7:0] x, logic [7:0] y);
    logic [16:0] t;
    logic [16:0] sum;
    t = 17'(x) * 17'(y) + 17'd128;
    sum = t + (t >> 8);
    return sum[15:8];
  endfunction

  function automatic logic [7:0] blend_factor(logic [1:0] factor, logic [7:0] src_alpha);
    case (factor)
      FACTOR_ZERO: return 8'd0;
      FACTOR_ONE: return 8'd255;
      FACTOR_SRC_ALPHA: return src_alpha;
      default: return 8'd255 - src_alpha;
    endcase
  endfunction

  function automatic logic [31:0] blend_pixel(logic [31:0] src, logic [31:0] dst,
                                              logic [1:0] src_factor, logic [1:0] dst_factor);
    logic [31:0] out;
    logic [7:0] fs;
    logic [7:0] fd;
    logic [8:0] sum;
    fs = blend_factor(src_factor, src[31:24]);
    fd = blend_factor(dst_factor, src[31:24]);
    for (int c = 0; c < 4; c++) begin
      sum = 9'(blend_mul(src[8*c +: 8], fs)) + 9'(blend_mul(dst[8*c +: 8], fd));
      out[8*c +: 8] = sum[8] ? 8'd255 : sum[7:0];
    end
    return out;
  endfunction

  // Shader function shared by the bench's shader cluster and the model
  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] v;
    v = value;
    v = v ^ (v >> 16);
    v = v * 32'h7feb352d;
    v = v ^ (v >> 15);
    v = v * 32'h846ca68b;
    v = v ^ (v >> 16);
    return v;
  endfunction

  function automatic logic [31:0] shade_color(logic [30:0] handle, int px, int py);
    logic [31:0] h;
    h = mix32({1'b0, handle} ^ mix32({px[15:0], py[15:0]} + 32'h9e3779b9));
    case (handle[30:28])
      SHADE_OPAQUE: return {8'hFF, h[23:0]};
      SHADE_CLEAR: return {8'h00, h[23:0]};
      SHADE_FLAT: return mix32({1'b0, handle});
      SHADE_BRIGHT: return {8'hFF, h[23:0] | 24'hC0C0C0};
      SHADE_FIXED_ALPHA: return {handle[7:0], h[23:0]};
      default: return h;
    endcase
  endfunction

  // Quad-level discard, only for handles with bit 27 set
  function automatic bit shade_discard(logic [30:0] handle, int quad_x, int quad_y);
    logic [31:0] h;
    h = mix32({1'b0, handle} ^ mix32({quad_x[15:0], quad_y[15:0]} ^ 32'h5bd1e995));
    return handle[27] && (h[1:0] == 2'b00);
  endfunction

  // L2 layout of a resolved bin
  function automatic logic [31:0] bin_address(logic [17:0] resolve_base, int bin_x, int bin_y);
    logic [31:0] offset;
    offset = (32'(bin_y[5:0]) * 32'd64 + 32'(bin_x[5:0])) << 14;
    return {resolve_base, 14'b0} + offset;
  endfunction

  // Bin-relative pixel of 32-bit lane `lane` (0..7) of resolve beat `beat`
  function automatic void beat_pixel(int beat, int lane, output int x, output int y);
    int tile;
    int quad;
    int pixel;
    tile = beat >> 1;
    quad = 2 * (beat & 1) + (lane >> 2);
    pixel = lane & 3;
    x = 4 * (tile % 16) + 2 * (quad & 1) + (pixel & 1);
    y = 4 * (tile / 16) + 2 * (quad >> 1) + (pixel >> 1);
  endfunction

  // Hand-worked cases of the arithmetic and the layout; returns the misses
  function automatic int self_check();
    int misses;
    int count;
    int x;
    int y;
    triangle_t t;
    triangle_t u;
    misses = 0;

    // Rounded products and saturation
    if (blend_mul(8'd255, 8'd255) != 8'd255 || blend_mul(8'd128, 8'd255) != 8'd128
        || blend_mul(8'd0, 8'd77) != 8'd0 || blend_mul(8'd1, 8'd128) != 8'd1
        || blend_mul(8'd1, 8'd127) != 8'd0 || blend_mul(8'd100, 8'd200) != 8'd78)
      misses++;
    if (blend_pixel(32'h80FF_4020, 32'h8001_C0F0, FACTOR_ONE, FACTOR_ONE) != 32'hFFFF_FFFF)
      misses++;
    if (blend_pixel(32'h8000_00FF, 32'h0000_FF00, FACTOR_SRC_ALPHA, FACTOR_INV_SRC_ALPHA) != 32'h4000_7F80)
      misses++;

    // Depth codes: 1.0, 0.9, clamps
    t = '0;
    t.z0 = 32'h7FFF_FF80;
    if (depth_code(t, 0, 0) != 24'hFF_FFFF)
      misses++;
    t.z0 = 32'h7333_3300;
    if (depth_code(t, 5, 9) != 24'd15099494)
      misses++;
    t.z0 = 32'h7FFF_FFFF;
    if (depth_code(t, 0, 0) != 24'hFF_FFFF)
      misses++;
    t.z0 = 32'hFFFF_FF00;
    if (depth_code(t, 0, 0) != 24'd0)
      misses++;
    t.z0 = 32'd64;
    t.dzdx = 32'd128;
    if (depth_code(t, 0, 0) != 24'd1 || depth_code(t, 1, 0) != 24'd2)
      misses++;

    // Fill rule: the two halves of an 8x8 square, split along a diagonal
    // through pixel centres, cover 28 and 36 pixels and never the same one
    t = '0;
    t.x1 = 17'd128;
    t.y2 = 17'd128;
    u = '0;
    u.x0 = 17'd128;
    u.x1 = 17'd128;
    u.y1 = 17'd128;
    u.y2 = 17'd128;
    count = 0;
    for (int i = 0; i < 64; i++) begin
      x = i % 8;
      y = i / 8;
      if (covers(t, x, y) != (x + y <= 6) || covers(u, x, y) != (x + y >= 7))
        misses++;
      count += covers(t, x, y);
    end
    if (count != 28)
      misses++;

    // Orientation and degenerate triangles
    u = t;
    u.x1 = t.x2;
    u.y1 = t.y2;
    u.x2 = t.x1;
    u.y2 = t.y1;
    for (int i = 0; i < 64; i++)
      if (covers(u, i % 8, i / 8) != covers(t, i % 8, i / 8))
        misses++;
    u.x2 = 17'd64;
    u.y2 = 17'd64;
    u.x1 = 17'd128;
    u.y1 = 17'd128;
    if (triangle_setup(u).valid)
      misses++;

    // Resolve layout: the byte offset of every pixel of the bin
    if (bin_address(18'h2_0000, 2, 1) != 32'h8010_8000)
      misses++;
    for (int b = 0; b < 512; b++)
      for (int lane = 0; lane < 8; lane++) begin
        beat_pixel(b, lane, x, y);
        if (32 * b + 4 * lane != 64 * (16 * (y >> 2) + (x >> 2)) + 16 * (2 * ((y >> 1) & 1) + ((x >> 1) & 1))
                                 + 4 * (2 * (y & 1) + (x & 1)))
          misses++;
      end
    return misses;
  endfunction

  // One resolved bin
  class rop_image;
    logic [31:0] address;
    int bin_x;
    int bin_y;
    logic [255:0] beats [512];
  endclass

  // Bin state: buffers, front copy and back copy
  class rop_model;
    logic [23:0] depth [4096];
    logic [31:0] color [4096];
    bit buffers_known;
    bit in_bin;
    int bin_x;
    int bin_y;
    front_t front;
    back_t back;

    function new();
      reset();
    endfunction

    // Core reset: buffers keep whatever the macros hold, and the primitive
    // port drops records until the next bin start
    function void reset();
      buffers_known = 0;
      in_bin = 0;
      bin_x = 0;
      bin_y = 0;
      front = '0;
      back = '0;
    endfunction

    function void bin_start(int x, int y, bit clear, state_t state);
      bin_x = x;
      bin_y = y;
      in_bin = 1;
      front.clear_depth = state.clear_depth;
      front.depth_write = state.depth_write;
      front.depth_func = state.depth_func;
      back.resolve_base = state.resolve_base;
      back.clear_color = state.clear_color;
      back.dst_factor = state.dst_factor;
      back.src_factor = state.src_factor;
      if (clear) begin
        for (int i = 0; i < 4096; i++) begin
          depth[i] = state.clear_depth;
          color[i] = state.clear_color;
        end
        buffers_known = 1;
      end
    endfunction

    // Draws one triangle; appends its visible quads in walk order and
    // returns how many of them are blended (not discarded)
    function int draw(triangle_t t, ref quad_t quads[$]);
      setup_t s;
      bit pass [4096];
      logic [23:0] z;
      int blended;
      int base_x;
      int base_y;
      int x0;
      int x1;
      int y0;
      int y1;
      int x;
      int y;
      int index;
      quad_t quad;

      blended = 0;
      if (!in_bin)
        return 0;
      s = triangle_setup(t);
      if (!s.valid)
        return 0;
      base_x = 64 * bin_x;
      base_y = 64 * bin_y;

      // Box clipped to the bin, bin-relative
      x0 = (s.min_px < base_x) ? 0 : int'(s.min_px - base_x);
      x1 = (s.max_px > base_x + 63) ? 63 : int'(s.max_px - base_x);
      y0 = (s.min_py < base_y) ? 0 : int'(s.min_py - base_y);
      y1 = (s.max_py > base_y + 63) ? 63 : int'(s.max_py - base_y);
      if (x0 > x1 || y0 > y1)
        return 0;

      for (int i = 0; i < 4096; i++)
        pass[i] = 0;
      for (int j = y0; j <= y1; j++)
        for (int i = x0; i <= x1; i++)
          if (setup_covers(s, base_x + i, base_y + j)) begin
            index = 64 * j + i;
            z = depth_code(t, base_x + i, base_y + j);
            pass[index] = depth_compare(front.depth_func, z, depth[index]);
            if (front.depth_write && pass[index])
              depth[index] = z;
          end

      // Walk order: 16x16 tiles, 4x4 tiles within them, then quads
      for (int n = 0; n < 1024; n++) begin
        int coarse;
        int fine;
        int q;
        int tile_x;
        int tile_y;
        coarse = n / 64;
        fine = (n / 4) % 16;
        q = n % 4;
        tile_x = 4 * (coarse % 4) + (fine % 4);
        tile_y = 4 * (coarse / 4) + (fine / 4);
        if (4 * tile_x + 3 < x0 || 4 * tile_x > x1 || 4 * tile_y + 3 < y0 || 4 * tile_y > y1)
          continue;
        quad.coverage = '0;
        for (int p = 0; p < 4; p++) begin
          x = 4 * tile_x + 2 * (q & 1) + (p & 1);
          y = 4 * tile_y + 2 * (q >> 1) + (p >> 1);
          quad.coverage[p] = pass[64 * y + x];
        end
        if (quad.coverage != 0) begin
          quad.handle = t.handle;
          quad.quad_x = 11'(32 * bin_x + 2 * tile_x + (q & 1));
          quad.quad_y = 11'(32 * bin_y + 2 * tile_y + (q >> 1));
          quads.push_back(quad);
          if (!shade_discard(t.handle, quad.quad_x, quad.quad_y)) begin
            blended++;
            for (int p = 0; p < 4; p++)
              if (quad.coverage[p]) begin
                x = 4 * tile_x + 2 * (q & 1) + (p & 1);
                y = 4 * tile_y + 2 * (q >> 1) + (p >> 1);
                index = 64 * y + x;
                color[index] = blend_pixel(shade_color(t.handle, base_x + x, base_y + y),
                                           color[index], back.src_factor, back.dst_factor);
              end
          end
        end
      end
      return blended;
    endfunction

    // Resolved image, or null for a bin end with no bin open
    function rop_image bin_end();
      rop_image image;
      int x;
      int y;
      if (!in_bin)
        return null;
      image = new();
      image.address = bin_address(back.resolve_base, bin_x, bin_y);
      image.bin_x = bin_x;
      image.bin_y = bin_y;
      for (int b = 0; b < 512; b++)
        for (int lane = 0; lane < 8; lane++) begin
          beat_pixel(b, lane, x, y);
          image.beats[b][32 * lane +: 32] = color[64 * y + x];
        end
      return image;
    endfunction
  endclass

endpackage

`timescale 1ns/1ps
// Scene building blocks: handles, depth planes, meshes and their coverage check
package rop_stimulus_pkg;

  import rop_pkg::*;
  import rop_model_pkg::*;
  import rop_scoreboard_pkg::*;

  int handle_count = 0;

  class scene;

    static function logic [30:0] new_handle(logic [2:0] mode, bit discard = 0, int alpha = -1);
      logic [7:0] low;
      handle_count++;
      low = (alpha < 0) ? 8'($urandom) : 8'(alpha);
      return {mode, discard, 19'(handle_count), low};
    endfunction

    static function int random_between(int low, int high);
      return low + int'($urandom_range(high - low, 0));
    endfunction

    // Plane value (1/256 of half a code) at (x, y) in 1/16 px, for a plane of
    // `code` at (ox, oy) with slopes in codes per pixel
    static function longint plane_at(longint code, longint slope_x, longint slope_y,
                                     longint x, longint y, longint ox, longint oy);
      return 128 * code + 8 * slope_x * (x - ox) + 8 * slope_y * (y - oy);
    endfunction

    static function triangle_t make_triangle(int x0, int y0, int x1, int y1, int x2, int y2,
                                             longint z0, longint dzdx, longint dzdy, logic [30:0] handle);
      triangle_t t;
      int coordinates [6];
      coordinates = '{x0, y0, x1, y1, x2, y2};
      foreach (coordinates[i])
        if (coordinates[i] < -65536 || coordinates[i] > 65535)
          fail($sformatf("bench: coordinate %0d outside S12.4", coordinates[i]));
      if (z0 < -64'sd2147483648 || z0 > 64'sd2147483647 || dzdx < -64'sd2147483648 || dzdx > 64'sd2147483647
          || dzdy < -64'sd2147483648 || dzdy > 64'sd2147483647)
        fail($sformatf("bench: plane %0d %0d %0d outside 32 bits", z0, dzdx, dzdy));
      t.x0 = 17'(x0);
      t.y0 = 17'(y0);
      t.x1 = 17'(x1);
      t.y1 = 17'(y1);
      t.x2 = 17'(x2);
      t.y2 = 17'(y2);
      t.z0 = 32'(z0);
      t.dzdx = 32'(dzdx);
      t.dzdy = 32'(dzdy);
      t.handle = handle;
      return t;
    endfunction

    // Triangle on a plane of `code` at (ox, oy)
    static function triangle_t plane_triangle(int x0, int y0, int x1, int y1, int x2, int y2,
                                              longint code, longint slope_x, longint slope_y,
                                              int ox, int oy, logic [30:0] handle);
      return make_triangle(x0, y0, x1, y1, x2, y2, plane_at(code, slope_x, slope_y, x0, y0, ox, oy),
                           128 * slope_x, 128 * slope_y, handle);
    endfunction

    // Sends a triangle with a random first vertex and a random orientation
    static function void send_shuffled(int x [3], int y [3], longint code, longint slope_x, longint slope_y,
                                       int ox, int oy, logic [30:0] handle, ref triangle_t drawn [$]);
      int first;
      int order [3];
      triangle_t t;
      first = $urandom_range(2, 0);
      order[0] = first;
      order[1] = (first + 1) % 3;
      order[2] = (first + 2) % 3;
      if ($urandom_range(1, 0)) begin
        order[1] = (first + 2) % 3;
        order[2] = (first + 1) % 3;
      end
      t = plane_triangle(x[order[0]], y[order[0]], x[order[1]], y[order[1]], x[order[2]], y[order[2]],
                         code, slope_x, slope_y, ox, oy, handle);
      void'(send_triangle(t));
      drawn.push_back(t);
    endfunction

    // Grid of cells over a rectangle in pixels, each cell split along a random
    // diagonal. Inner points move by up to `jitter` sixteenths (snapped to
    // `snap`), so neighbours share their edges exactly.
    static function void mesh(int left, int top, int width, int height, int cells_x, int cells_y,
                              int jitter, int snap, longint code, longint slope_x, longint slope_y,
                              logic [2:0] mode, bit discard, ref triangle_t drawn [$]);
      int xs [$];
      int ys [$];
      int a;
      int b;
      int c;
      int d;
      int x [3];
      int y [3];
      int px;
      int py;
      for (int j = 0; j <= cells_y; j++)
        for (int i = 0; i <= cells_x; i++) begin
          px = 16 * left + (16 * width * i) / cells_x;
          py = 16 * top + (16 * height * j) / cells_y;
          if (i > 0 && i < cells_x && jitter > 0)
            px += (random_between(-jitter, jitter) / snap) * snap;
          if (j > 0 && j < cells_y && jitter > 0)
            py += (random_between(-jitter, jitter) / snap) * snap;
          xs.push_back(px > 65535 ? 65535 : px);
          ys.push_back(py > 65535 ? 65535 : py);
        end
      for (int j = 0; j < cells_y; j++)
        for (int i = 0; i < cells_x; i++) begin
          a = j * (cells_x + 1) + i;
          b = a + 1;
          c = a + cells_x + 1;
          d = c + 1;
          if ($urandom_range(1, 0)) begin
            x = '{xs[a], xs[b], xs[d]};
            y = '{ys[a], ys[b], ys[d]};
            send_shuffled(x, y, code, slope_x, slope_y, 16 * left, 16 * top, new_handle(mode, discard), drawn);
            x = '{xs[a], xs[d], xs[c]};
            y = '{ys[a], ys[d], ys[c]};
            send_shuffled(x, y, code, slope_x, slope_y, 16 * left, 16 * top, new_handle(mode, discard), drawn);
          end else begin
            x = '{xs[a], xs[b], xs[c]};
            y = '{ys[a], ys[b], ys[c]};
            send_shuffled(x, y, code, slope_x, slope_y, 16 * left, 16 * top, new_handle(mode, discard), drawn);
            x = '{xs[b], xs[d], xs[c]};
            y = '{ys[b], ys[d], ys[c]};
            send_shuffled(x, y, code, slope_x, slope_y, 16 * left, 16 * top, new_handle(mode, discard), drawn);
          end
        end
    endfunction

    // One layer over a whole bin
    static function void bin_layer(int bin_x, int bin_y, int cells, longint code, longint slope,
                                   logic [2:0] mode, bit discard = 0);
      triangle_t drawn [$];
      int jitter;
      jitter = cells > 1 ? 16 * 64 / cells / 3 : 0;
      mesh(64 * bin_x, 64 * bin_y, 64, 64, cells, cells, jitter, 1, code,
           random_between(-slope, slope), random_between(-slope, slope), mode, discard, drawn);
    endfunction

    // Random triangle around a point of the bin
    static function triangle_t random_triangle(int bin_x, int bin_y, int size, longint code, longint slope,
                                               logic [30:0] handle);
      int cx;
      int cy;
      int x [3];
      int y [3];
      cx = 16 * (64 * bin_x + random_between(0, 63));
      cy = 16 * (64 * bin_y + random_between(0, 63));
      for (int k = 0; k < 3; k++) begin
        x[k] = cx + random_between(-16 * size, 16 * size);
        y[k] = cy + random_between(-16 * size, 16 * size);
        if (x[k] > 65535) x[k] = 65535;
        if (y[k] > 65535) y[k] = 65535;
      end
      return plane_triangle(x[0], y[0], x[1], y[1], x[2], y[2], code, random_between(-slope, slope),
                            random_between(-slope, slope), cx, cy, handle);
    endfunction

    // A bin's worth of mixed traffic
    static function void bin_content(int bx, int by, int triangles);
      bin_layer(bx, by, 2, 9000000, 3000, SHADE_RANDOM);
      for (int k = 0; k < triangles; k++)
        void'(send_triangle(random_triangle(bx, by, random_between(4, 30), random_between(2000000, 14000000),
                                            30000, new_handle(3'($urandom_range(2, 0))))));
      bin_layer(bx, by, 4, 7000000, 3000, SHADE_RANDOM);
    endfunction

    static function void traffic_bin(int bx, int by, int triangles = 15);
      send_bin_start(bx, by, 1);
      bin_content(bx, by, triangles);
      send_bin_end();
    endfunction

    // Flat squares of one tile each: one at the stored depth and one at
    // every single-bit change of it, in tile rows 0 and 2
    static function void one_bit_tiles(int bin_x, int bin_y, logic [23:0] stored);
      triangle_t drawn [$];
      logic [23:0] code;
      for (int k = 0; k <= 24; k++) begin
        code = k == 24 ? stored : stored ^ (24'd1 << k);
        mesh(64 * bin_x + 4 * (k % 16), 64 * bin_y + 8 * (k / 16), 4, 4, 1, 1, 0, 1, longint'(code), 0, 0,
             SHADE_OPAQUE, 0, drawn);
      end
    endfunction

    // Model check of the fill rule: every pixel of the rectangle is covered
    // by exactly one of the triangles
    static function void check_tiling(triangle_t drawn [$], int left, int top, int width, int height);
      int hits [];
      setup_t s;
      longint x0;
      longint x1;
      longint y0;
      longint y1;
      hits = new[width * height];
      foreach (hits[i])
        hits[i] = 0;
      foreach (drawn[k]) begin
        s = triangle_setup(drawn[k]);
        if (!s.valid)
          continue;
        x0 = s.min_px < left ? left : s.min_px;
        x1 = s.max_px > left + width - 1 ? left + width - 1 : s.max_px;
        y0 = s.min_py < top ? top : s.min_py;
        y1 = s.max_py > top + height - 1 ? top + height - 1 : s.max_py;
        for (longint py = y0; py <= y1; py++)
          for (longint px = x0; px <= x1; px++)
            if (setup_covers(s, px, py))
              hits[(py - top) * width + (px - left)]++;
      end
      foreach (hits[i])
        if (hits[i] != 1) begin
          fail($sformatf("model fill rule: pixel (%0d,%0d) covered %0d times by a closed mesh",
                         left + i % width, top + i / width, hits[i]));
          return;
        end
    endfunction

  endclass

  // Package-level names for the callers. Verilator inlines a package function
  // at every call site, so the bodies sit in static methods, compiled once.

  function automatic logic [30:0] new_handle(logic [2:0] mode, bit discard = 0, int alpha = -1);
    return scene::new_handle(mode, discard, alpha);
  endfunction

  function automatic int random_between(int low, int high);
    return scene::random_between(low, high);
  endfunction

  function automatic longint plane_at(longint code, longint slope_x, longint slope_y,
                                      longint x, longint y, longint ox, longint oy);
    return scene::plane_at(code, slope_x, slope_y, x, y, ox, oy);
  endfunction

  function automatic triangle_t make_triangle(int x0, int y0, int x1, int y1, int x2, int y2,
                                              longint z0, longint dzdx, longint dzdy, logic [30:0] handle);
    return scene::make_triangle(x0, y0, x1, y1, x2, y2, z0, dzdx, dzdy, handle);
  endfunction

  function automatic triangle_t plane_triangle(int x0, int y0, int x1, int y1, int x2, int y2,
                                               longint code, longint slope_x, longint slope_y,
                                               int ox, int oy, logic [30:0] handle);
    return scene::plane_triangle(x0, y0, x1, y1, x2, y2, code, slope_x, slope_y, ox, oy, handle);
  endfunction

  function automatic void send_shuffled(int x [3], int y [3], longint code, longint slope_x, longint slope_y,
                                        int ox, int oy, logic [30:0] handle, ref triangle_t drawn [$]);
    scene::send_shuffled(x, y, code, slope_x, slope_y, ox, oy, handle, drawn);
  endfunction

  function automatic void mesh(int left, int top, int width, int height, int cells_x, int cells_y,
                               int jitter, int snap, longint code, longint slope_x, longint slope_y,
                               logic [2:0] mode, bit discard, ref triangle_t drawn [$]);
    scene::mesh(left, top, width, height, cells_x, cells_y, jitter, snap, code, slope_x, slope_y, mode, discard,
                drawn);
  endfunction

  function automatic void bin_layer(int bin_x, int bin_y, int cells, longint code, longint slope,
                                    logic [2:0] mode, bit discard = 0);
    scene::bin_layer(bin_x, bin_y, cells, code, slope, mode, discard);
  endfunction

  function automatic triangle_t random_triangle(int bin_x, int bin_y, int size, longint code, longint slope,
                                                logic [30:0] handle);
    return scene::random_triangle(bin_x, bin_y, size, code, slope, handle);
  endfunction

  function automatic void bin_content(int bx, int by, int triangles);
    scene::bin_content(bx, by, triangles);
  endfunction

  function automatic void traffic_bin(int bx, int by, int triangles = 15);
    scene::traffic_bin(bx, by, triangles);
  endfunction

  function automatic void one_bit_tiles(int bin_x, int bin_y, logic [23:0] stored);
    scene::one_bit_tiles(bin_x, bin_y, stored);
  endfunction

  function automatic void check_tiling(triangle_t drawn [$], int left, int top, int width, int height);
    scene::check_tiling(drawn, left, top, width, height);
  endfunction

endpackage

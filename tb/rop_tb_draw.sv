`timescale 1ns/1ps
// Drawing runs: workload, backpressure, depth, blend, fill rule and protocol cases
module rop_tb_draw;

  import rop_pkg::*;
  import rop_model_pkg::*;
  import rop_scoreboard_pkg::*;
  import rop_stimulus_pkg::*;

  task automatic set_state(logic [2:0] func, bit write, logic [1:0] src, logic [1:0] dst,
                           logic [31:0] clear_color, logic [23:0] clear_depth, logic [31:0] base);
    limmat_rop_tb.u_control.write_state({28'h0, write, func}, {26'h0, dst, 2'b00, src}, clear_color,
                                        {8'h0, clear_depth}, base);
  endtask

  // Bins of depth complexity five drawn back to front, most quads passing
  task automatic workload();
    int bx;
    int by;
    shade_latency_min = 8;
    shade_latency_max = 64;
    resolve_rate_check = 1;
    set_state(CMP_LESS, 1, FACTOR_SRC_ALPHA, FACTOR_INV_SRC_ALPHA, 32'hFF30_2010, 24'hFF_FFFF, 32'h4000_0000);
    for (int n = 0; n < 4; n++) begin
      bx = 8 + 3 * n;
      by = 20 + n;
      send_bin_start(bx, by, 1);
      bin_layer(bx, by, 1, 15000000, 2000, SHADE_RANDOM);
      bin_layer(bx, by, 2, 12000000, 2000, SHADE_RANDOM);
      for (int k = 0; k < 6; k++)
        void'(send_triangle(random_triangle(bx, by, 24, 15500000, 1000, new_handle(SHADE_OPAQUE))));
      bin_layer(bx, by, 4, 9000000, 2000, SHADE_OPAQUE);
      bin_layer(bx, by, 2, 6000000, 2000, SHADE_RANDOM);
      bin_layer(bx, by, 1, 3000000, 2000, SHADE_RANDOM);
      send_bin_end();
    end
  endtask

  // Random backpressure on dispatch, return and resolve
  task automatic backpressure();
    int bx [5];
    int by [5];
    bit clear [5];
    int cells [3];
    bx = '{3, 3, 60, 0, 63};
    by = '{7, 7, 2, 0, 63};
    clear = '{1, 0, 1, 1, 0};
    cells = '{1, 2, 4};
    disp_ready_pct = 85;
    disp_dip_pct = 15;
    disp_low_max = 16;
    shade_latency_min = 2;
    shade_latency_max = 150;
    shade_long_pct = 2;
    shade_long_max = 600;
    shade_return_pct = 70;
    awready_pct = 40;
    wready_pct = 60;
    bresp_delay_max = 40;
    prim_gap_pct = 15;
    set_state(CMP_LEQUAL, 1, FACTOR_ONE, FACTOR_INV_SRC_ALPHA, 32'h8040_2010, 24'hF0_0000, 32'h0123_4000);
    for (int n = 0; n < 5; n++) begin
      send_bin_start(bx[n], by[n], clear[n]);
      bin_layer(bx[n], by[n], cells[$urandom_range(2, 0)], 14000000, 3000, SHADE_RANDOM);
      for (int k = 0; k < 30; k++)
        void'(send_triangle(random_triangle(bx[n], by[n], random_between(2, 40),
                                            random_between(1000000, 15000000), 20000,
                                            new_handle(3'($urandom_range(2, 0))))));
      send_malformed();
      send_hidden_records(random_triangle(bx[n], by[n], 30, 0, 0, new_handle(SHADE_OPAQUE)));
      bin_layer(bx[n], by[n], cells[$urandom_range(2, 0)], 8000000, 3000, SHADE_RANDOM);
      send_bin_end();
    end
  endtask

  // A shader cluster that raises disp_ready only while it sees disp_valid,
  // first at random and then in every such cycle. The first bin follows the
  // reset, so a bin start is the first item at the port side.
  task automatic ready_after_valid();
    disp_ready_waits_valid = 1;
    disp_ready_pct = 60;
    shade_latency_max = 80;
    set_state(CMP_LESS, 1, FACTOR_SRC_ALPHA, FACTOR_INV_SRC_ALPHA, 32'h2040_6080, 24'hFF_FFFF, 32'h0ABC_0000);
    traffic_bin(14, 30, 8);
    traffic_bin(15, 30, 8);
    limmat_rop_tb.u_control.wait_idle("bins with disp_ready after disp_valid at random");
    disp_ready_pct = 100;
    traffic_bin(16, 30, 8);
    send_bin_start(17, 30, 0);
    bin_layer(17, 30, 2, 5000000, 2000, SHADE_OPAQUE);
    send_bin_end();
  endtask

  // One bin of the depth run: flat planes at and around the clear depth,
  // a plane crossing it, the same plane again and a clamping ramp
  task automatic depth_bin(int bx, int by, logic [2:0] func, bit write, logic [23:0] clear_depth, bit clear);
    int ox;
    int oy;
    longint cd;
    limmat_rop_tb.u_control.wait_bin_started();
    set_state(func, write, FACTOR_ONE, FACTOR_ZERO, $urandom, clear_depth, {$urandom, 14'h0});
    send_bin_start(bx, by, clear);
    ox = 1024 * bx;
    oy = 1024 * by;
    cd = clear_depth;
    void'(send_triangle(plane_triangle(ox, oy, ox + 1024, oy, ox, oy + 1024, cd, 0, 0, 0, 0,
                                       new_handle(SHADE_OPAQUE))));
    void'(send_triangle(plane_triangle(ox + 1024, oy + 1024, ox + 1024, oy, ox, oy + 1024, cd - 1000, 0, 0, 0, 0,
                                       new_handle(SHADE_OPAQUE))));
    for (int k = 0; k < 2; k++) begin
      void'(send_triangle(plane_triangle(ox - 160, oy - 160, ox + 1184, oy - 160, ox - 160, oy + 1184,
                                         cd, 3000, -1000, ox + 512, oy + 512, new_handle(SHADE_OPAQUE))));
      void'(send_triangle(plane_triangle(ox + 1184, oy + 1184, ox - 160, oy + 1184, ox + 1184, oy - 160,
                                         cd, 3000, -1000, ox + 512, oy + 512, new_handle(SHADE_OPAQUE))));
    end
    void'(send_triangle(plane_triangle(ox + 200, oy + 100, ox + 900, oy + 300, ox + 400, oy + 1000,
                                       cd + 1000, 0, 0, 0, 0, new_handle(SHADE_OPAQUE))));
    void'(send_triangle(make_triangle(ox + 100, oy + 600, ox + 1000, oy + 500, ox + 700, oy + 900,
                                      128 * cd, 1 << 28, -(1 << 27), new_handle(SHADE_OPAQUE))));
    send_bin_end();
  endtask

  // One bin of planes one bit away from the stored depth
  task automatic one_bit_bin(int bx, int by, logic [2:0] func, logic [23:0] stored);
    limmat_rop_tb.u_control.wait_bin_started();
    set_state(func, 1, FACTOR_ONE, FACTOR_ZERO, $urandom, stored, {$urandom, 14'h0});
    send_bin_start(bx, by, 1);
    one_bit_tiles(bx, by, stored);
    send_bin_end();
  endtask

  task automatic depth();
    logic [23:0] stored [2];
    logic [2:0] funcs [$];
    bit writes [$];
    logic [23:0] clear_depths [$];
    bit clears [$];
    int bin_columns [$];
    int steps [$];
    int ox;
    int oy;
    funcs = '{CMP_NEVER, CMP_LESS, CMP_EQUAL, CMP_LEQUAL, CMP_GREATER, CMP_NOTEQUAL, CMP_GEQUAL, CMP_ALWAYS,
              CMP_LESS, CMP_EQUAL, CMP_GEQUAL};
    writes = '{1, 1, 1, 1, 1, 1, 1, 1, 0, 1, 0};
    clear_depths = '{24'h80_0000, 24'h80_0000, 24'h80_0000, 24'h80_0000, 24'h80_0000, 24'h80_0000,
                     24'h80_0000, 24'h80_0000, 24'h40_0000, 24'h40_0000, 24'hC0_0000};
    clears = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 0, 1};
    bin_columns = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 9, 10};
    shade_latency_max = 100;

    // Every compare; then writes off, and the same buffer tested again
    // without a clear
    foreach (funcs[i])
      depth_bin(bin_columns[i], 1, funcs[i], writes[i], clear_depths[i], clears[i]);

    // Flat planes at depth 1.0 and 0.9 against a clear to 1.0
    steps = '{0, 1};
    foreach (steps[n]) begin
      limmat_rop_tb.u_control.wait_bin_started();
      set_state(n == 0 ? CMP_LESS : CMP_LEQUAL, 1, FACTOR_ONE, FACTOR_ZERO, 32'h0, 24'hFF_FFFF, 32'h8000_0000);
      send_bin_start(11 + n, 2, 1);
      ox = 1024 * (11 + n);
      oy = 2048;
      void'(send_triangle(make_triangle(ox, oy, ox + 1024, oy, ox, oy + 1024, 32'h7FFF_FF80, 0, 0,
                                        new_handle(SHADE_OPAQUE))));
      void'(send_triangle(make_triangle(ox + 1024, oy + 1024, ox, oy + 1024, ox + 1024, oy, 32'h7FFF_FFFF, 0, 0,
                                        new_handle(SHADE_OPAQUE))));
      void'(send_triangle(make_triangle(ox + 64, oy + 64, ox + 960, oy + 128, ox + 512, oy + 960, 32'h7333_3300,
                                        0, 0, new_handle(SHADE_OPAQUE))));
      send_bin_end();
    end

    // Steep planes with vertex 0 far from the bin and from the origin
    limmat_rop_tb.u_control.wait_bin_started();
    set_state(CMP_ALWAYS, 1, FACTOR_ONE, FACTOR_ZERO, 32'h1111_1111, 24'h80_0000, 32'hFFFF_C000);
    send_bin_start(62, 61, 1);
    void'(send_triangle(plane_triangle(-64000, -48000, 65535, 60000, 50000, 65535, 8000000, 1900, -1500,
                                       16 * 3998, 16 * 3934, new_handle(SHADE_OPAQUE))));
    void'(send_triangle(plane_triangle(65535, 65535, 63600, 62500, 64500, 62600, 8000000, -30000, 40000,
                                       16 * 3998, 16 * 3934, new_handle(SHADE_OPAQUE))));
    void'(send_triangle(make_triangle(-65536, 65535, 65535, 62600, 63900, 62550, -64'sd2000000000,
                                      379500, -256000, new_handle(SHADE_RANDOM))));
    send_bin_end();

    // Every bit of every byte one above and one below the stored depth,
    // under the compares that tell equal from less and from greater
    stored = '{24'h55_5555, 24'hAA_AAAA};
    funcs = '{CMP_EQUAL, CMP_NOTEQUAL, CMP_LEQUAL, CMP_GEQUAL, CMP_LESS, CMP_GREATER};
    foreach (stored[v])
      foreach (funcs[f])
        one_bit_bin(40 + 6 * v + f, 50, funcs[f], stored[v]);
  endtask

  // Every factor pair; odd pairs use discarding shaders with depth writes off
  task automatic blend();
    int bx;
    int by;
    int left;
    int top;
    bit discard;
    int alphas [6];
    int pairs [$];
    triangle_t drawn [$];
    for (int pair = 0; pair < 16; pair++)
      pairs.push_back(pair);
    alphas = '{0, 1, 127, 128, 254, 255};
    shade_latency_max = 80;
    foreach (pairs[pair]) begin
      bx = 20 + pair;
      by = 40 - pair;
      discard = pair[0];
      left = 64 * bx + 16 * (pair % 3);
      top = 64 * by + 16 * (pair % 2);
      limmat_rop_tb.u_control.wait_bin_started();
      set_state(CMP_ALWAYS, !discard, 2'(pair >> 2), 2'(pair), $urandom, 24'hFF_FFFF, {4'(pair), 28'h0});
      send_bin_start(bx, by, 1);
      mesh(left, top, 32, 32, 2, 2, 100, 1, 5000000, 0, 0, SHADE_RANDOM, discard, drawn);
      mesh(left + 8, top + 8, 32, 16, 2, 1, 60, 1, 5000000, 0, 0, SHADE_BRIGHT, discard, drawn);
      foreach (alphas[i])
        void'(send_triangle(random_triangle(bx, by, 12, 5000000, 0,
                                            new_handle(SHADE_FIXED_ALPHA, discard, alphas[i]))));
      mesh(left, top + 16, 16, 16, 1, 1, 0, 1, 5000000, 0, 0, SHADE_CLEAR, discard, drawn);
      mesh(left + 4, top + 4, 24, 24, 2, 2, 40, 1, 5000000, 0, 0, SHADE_OPAQUE, discard, drawn);
      send_bin_end();
    end
  endtask

  // Shared edges, centres on edges, degenerate and off-bin triangles, and
  // coordinates at the ends of the S12.4 range
  task automatic fill_rule();
    triangle_t drawn [$];
    int ox;
    int oy;
    int cx;
    int cy;
    int ring_x [$];
    int ring_y [$];
    int x [3];
    int y [3];
    shade_latency_max = 60;
    set_state(CMP_ALWAYS, 1, FACTOR_ONE, FACTOR_ZERO, 32'h0000_0000, 24'hFF_FFFF, 32'h2000_0000);

    // Jittered meshes, the second with every point on a half pixel
    send_bin_start(5, 9, 1);
    mesh(320, 576, 64, 64, 8, 8, 40, 1, 5000000, 0, 0, SHADE_FLAT, 0, drawn);
    check_tiling(drawn, 320, 576, 64, 64);
    send_malformed();
    send_hidden_records(random_triangle(5, 9, 30, 0, 0, new_handle(SHADE_OPAQUE)));
    drawn.delete();
    mesh(320, 576, 64, 64, 16, 16, 24, 8, 5000000, 0, 0, SHADE_FLAT, 0, drawn);
    check_tiling(drawn, 320, 576, 64, 64);
    drawn.delete();
    send_bin_end();

    // Fan around a pixel centre with its rim on half pixels
    send_bin_start(6, 9, 1);
    ox = 16 * 384;
    oy = 16 * 576;
    cx = ox + 16 * 29 + 8;
    cy = oy + 16 * 33 + 8;
    for (int k = 0; k < 8; k++) begin
      ring_x.push_back(ox + 8 * 16 * k);
      ring_y.push_back(oy);
    end
    for (int k = 0; k < 8; k++) begin
      ring_x.push_back(ox + 1024);
      ring_y.push_back(oy + 8 * 16 * k);
    end
    for (int k = 0; k < 8; k++) begin
      ring_x.push_back(ox + 1024 - 8 * 16 * k);
      ring_y.push_back(oy + 1024);
    end
    for (int k = 0; k < 8; k++) begin
      ring_x.push_back(ox);
      ring_y.push_back(oy + 1024 - 8 * 16 * k);
    end
    foreach (ring_x[k]) begin
      x = '{cx, ring_x[k], ring_x[(k + 1) % 32]};
      y = '{cy, ring_y[k], ring_y[(k + 1) % 32]};
      send_shuffled(x, y, 5000000, 0, 0, 0, 0, new_handle(SHADE_FLAT), drawn);
    end
    check_tiling(drawn, 384, 576, 64, 64);
    drawn.delete();

    // Degenerate, sliver and off-bin triangles
    void'(send_triangle(make_triangle(ox + 100, oy + 100, ox + 300, oy + 300, ox + 500, oy + 500, 0, 0, 0,
                                      new_handle(SHADE_FLAT))));
    void'(send_triangle(make_triangle(ox + 100, oy + 100, ox + 100, oy + 100, ox + 900, oy + 40, 0, 0, 0,
                                      new_handle(SHADE_FLAT))));
    void'(send_triangle(make_triangle(ox + 8, oy + 8, ox + 8, oy + 8, ox + 8, oy + 8, 0, 0, 0,
                                      new_handle(SHADE_FLAT))));
    void'(send_triangle(make_triangle(ox + 8, oy + 8, ox + 1016, oy + 24, ox + 1016, oy + 25, 0, 0, 0,
                                      new_handle(SHADE_FLAT))));
    void'(send_triangle(make_triangle(ox + 40, oy + 40, ox + 1000, oy + 40, ox + 41, oy + 1000, 0, 0, 0,
                                      new_handle(SHADE_FLAT))));
    void'(send_triangle(make_triangle(ox - 400, oy + 10, ox - 20, oy + 500, ox - 300, oy + 900, 0, 0, 0,
                                      new_handle(SHADE_FLAT))));
    void'(send_triangle(make_triangle(ox + 1030, oy + 10, ox + 1500, oy + 500, ox + 1100, oy + 900, 0, 0, 0,
                                      new_handle(SHADE_FLAT))));
    void'(send_triangle(make_triangle(ox + 10, oy - 900, ox + 500, oy - 10, ox + 900, oy - 300, 0, 0, 0,
                                      new_handle(SHADE_FLAT))));
    void'(send_triangle(make_triangle(ox + 10, oy + 1025, ox + 500, oy + 1600, ox + 900, oy + 1300, 0, 0, 0,
                                      new_handle(SHADE_FLAT))));
    void'(send_triangle(make_triangle(ox + 18, oy + 18, ox + 22, oy + 18, ox + 18, oy + 22, 0, 0, 0,
                                      new_handle(SHADE_FLAT))));
    void'(send_triangle(make_triangle(ox + 1010, oy - 100, ox + 1200, oy + 30, ox + 1018, oy + 6, 0, 0, 0,
                                      new_handle(SHADE_FLAT))));
    send_bin_end();

    // The screen split along its diagonal, seen in the corner bins
    for (int n = 0; n < 2; n++) begin
      send_bin_start(63 * n, 63 * n, 1);
      x = '{-65536, 65535, -65536};
      y = '{-65536, 65535, 65535};
      send_shuffled(x, y, 5000000, 0, 0, 0, 0, new_handle(SHADE_FLAT), drawn);
      x = '{-65536, 65535, 65535};
      y = '{-65536, -65536, 65535};
      send_shuffled(x, y, 5000000, 0, 0, 0, 0, new_handle(SHADE_FLAT), drawn);
      check_tiling(drawn, 4032 * n, 4032 * n, 64, 64);
      drawn.delete();
      mesh(64 * 63 * n + 8, 64 * 63 * n + 8, 48, 48, 6, 6, 20, 1, 5000000, 0, 0, SHADE_FLAT, 0, drawn);
      drawn.delete();
      x = '{n ? 65535 : -65536, n ? 65535 : -65536, n ? 64600 : -64600};
      y = '{n ? 64700 : -64700, n ? 65535 : -65536, n ? 65535 : -65536};
      send_shuffled(x, y, 4000000, 0, 0, 0, 0, new_handle(SHADE_FLAT), drawn);
      drawn.delete();
      send_bin_end();
    end

    // Short bins back to back, so that bin starts wait in setup for the
    // drain
    for (int n = 0; n < 7; n++) begin
      send_bin_start(50 + n, 5, n % 3 != 2);
      void'(send_triangle(random_triangle(50 + n, 5, 6, 5000000, 0, new_handle(SHADE_FLAT))));
      send_bin_end();
    end

    // Coordinates at the range limits seen from the opposite corner bins
    send_bin_start(0, 63, 1);
    x = '{-65536, 65535, -65536};
    y = '{-65536, 65535, 65535};
    send_shuffled(x, y, 5000000, 0, 0, 0, 0, new_handle(SHADE_FLAT), drawn);
    x = '{-65536, 65535, 65535};
    y = '{-65536, -65536, 65535};
    send_shuffled(x, y, 5000000, 0, 0, 0, 0, new_handle(SHADE_FLAT), drawn);
    x = '{-65536, 65535, 60000};
    y = '{65535, -65536, 65535};
    send_shuffled(x, y, 4000000, 0, 0, 0, 0, new_handle(SHADE_FLAT), drawn);
    send_bin_end();
  endtask

  // Cases from the protocol models: returns for tags never allocated, the
  // reorder buffer filled behind a held resolve, the quad queue at its mark,
  // one-cycle dips, recovery after long holds, and returns in reverse order
  // across the tag wrap with bin markers between the quads
  task automatic protocol();
    int first_bin;
    int second_bin;
    int marker;
    longint held;
    longint start;
    shade_latency_min = 2;
    shade_latency_max = 6;
    set_state(CMP_ALWAYS, 1, FACTOR_SRC_ALPHA, FACTOR_INV_SRC_ALPHA, 32'h2040_6080, 24'hFF_FFFF, 32'h6000_0000);

    // Tags never allocated
    stray_tags = '{0, 64, 127};
    while (stray_tags.size() != 0)
      @(posedge limmat_rop_tb.clk);

    // Reorder buffer full. With wready low the first bin's resolve holds the
    // drain at the second bin's start, and the buffer fills with quads that
    // return within a few cycles. The drain may take a few entries out of the
    // buffer before it stops, so only the lower bound is checked here; an
    // allocation into a full buffer shows in the images.
    wready_hold_beat = 0;
    send_bin_start(24, 30, 1);
    first_bin = current_bin;
    bin_layer(24, 30, 2, 8000000, 0, SHADE_RANDOM);
    send_bin_end();
    send_bin_start(25, 30, 1);
    second_bin = current_bin;
    bin_layer(25, 30, 1, 8000000, 0, SHADE_RANDOM);
    bin_layer(25, 30, 2, 7000000, 0, SHADE_RANDOM);
    send_bin_end();
    start = cycle;
    while (!(bin_dispatched.exists(second_bin) && cycle - last_dispatch_cycle > 400 && outstanding_count == 0)) begin
      @(posedge limmat_rop_tb.clk);
      if (cycle - start > 50000) begin
        fail("bench: the second bin never stopped behind the held resolve");
        break;
      end
    end
    held = bin_dispatched.exists(second_bin) ? bin_dispatched[second_bin] : 0;
    note($sformatf("%0d quads of bin %0d sent behind the held resolve of bin %0d", held, second_bin, first_bin));
    if (held + 1 < 128)
      fail($sformatf("reorder buffer stopped at %0d entries behind a held resolve, short of its 128", held + 1));
    if (groups.size() == 0)
      fail("bench: the resolve did not hold the second bin");

    // Strays while the buffer is full: the second bin's start marker, the
    // first bin's end marker, and the oldest and newest quads, returned and
    // waiting at the drain
    marker = (bin_first_tag[second_bin] + 127) % 128;
    stray_tags = '{marker, (marker + 127) % 128, bin_first_tag[second_bin], last_tag};
    while (stray_tags.size() != 0)
      @(posedge limmat_rop_tb.clk);
    limmat_rop_tb.u_control.wait_cycles(20);
    if (bin_dispatched[second_bin] != held)
      fail("quads sent after strays while the reorder buffer was full");
    wready_hold_beat = -1;
    limmat_rop_tb.u_control.wait_idle("bins behind a held resolve");

    // Quad queue at its mark: full tiles with disp_ready toggling every
    // cycle, then low for several cycles, then one-cycle dips
    disp_pattern = '{1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 0, 0, 0, 0, 0, 0,
                     1, 1, 1, 0, 1, 1, 1, 0, 1, 1, 1, 0};
    send_bin_start(26, 30, 1);
    bin_layer(26, 30, 1, 8000000, 0, SHADE_RANDOM);
    send_bin_end();
    limmat_rop_tb.u_control.wait_idle("bin with disp_ready toggling");
    disp_pattern.delete();

    // Recovery after long holds in the middle of a bin-covering layer
    resume_check = 1;
    disp_holds = '{'{quads_dispatched + 150, 50}, '{quads_dispatched + 450, 50}, '{quads_dispatched + 800, 80}};
    send_bin_start(27, 30, 1);
    bin_layer(27, 30, 1, 8000000, 0, SHADE_RANDOM);
    send_bin_end();
    limmat_rop_tb.u_control.wait_idle("bin with long disp_ready holds");
    if (resume_checks != 3)
      fail($sformatf("bench: %0d of 3 recoveries after a hold checked", resume_checks));
    resume_check = 0;

    // Returns in reverse order, in batches that cross bin markers and the
    // wrap from tag 127 to tag 0
    reverse_batch = 24;
    for (int n = 0; n < 14; n++) begin
      send_bin_start(30 + n, 31, n % 2 == 0);
      for (int k = 0; k < 4; k++)
        void'(send_triangle(random_triangle(30 + n, 31, 8, 8000000, 0, new_handle(SHADE_RANDOM))));
      send_bin_end();
    end
    limmat_rop_tb.u_control.wait_idle("bins with returns in reverse order");
    reverse_batch = 0;
    note($sformatf("%0d batches across the tag wrap; strays to %0d marker entries, %0d waiting entries, %0d %s",
                   wrap_batches, marker_strays, held_strays, returned_strays, "returned entries"));
    if (wrap_batches == 0 || marker_strays == 0 || held_strays == 0 || returned_strays == 0)
      fail("bench: reverse returns missed the tag wrap or a kind of stray");

    // The stray count saturates
    for (int i = 0; i < 260; i++)
      stray_tags.push_back($urandom_range(127, 0));
    while (stray_tags.size() != 0)
      @(posedge limmat_rop_tb.clk);
  endtask

endmodule

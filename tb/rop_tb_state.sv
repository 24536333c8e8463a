`timescale 1ns/1ps
// State and reset runs: state changes between bins, core reset, fabric reset
module rop_tb_state;

  import rop_pkg::*;
  import rop_model_pkg::*;
  import rop_scoreboard_pkg::*;
  import rop_stimulus_pkg::*;

  task automatic set_state(logic [2:0] func, bit write, logic [1:0] src, logic [1:0] dst,
                           logic [31:0] clear_color, logic [23:0] clear_depth, logic [31:0] base);
    limmat_rop_tb.u_control.write_state({28'h0, write, func}, {26'h0, dst, 2'b00, src}, clear_color,
                                        {8'h0, clear_depth}, base);
  endtask

  // Consecutive bins with their own compare, blend, clear values and base.
  // Each set is written once the bin before has passed setup, while its
  // quads are still at the shader.
  task automatic state_change();
    logic [2:0] funcs [$];
    logic [1:0] sources [$];
    logic [1:0] destinations [$];
    bit clears [$];
    funcs = '{CMP_LESS, CMP_GREATER, CMP_ALWAYS, CMP_LEQUAL, CMP_NOTEQUAL, CMP_GEQUAL};
    sources = '{FACTOR_ONE, FACTOR_SRC_ALPHA, FACTOR_ONE, FACTOR_INV_SRC_ALPHA, FACTOR_SRC_ALPHA, FACTOR_ZERO};
    destinations = '{FACTOR_ZERO, FACTOR_INV_SRC_ALPHA, FACTOR_ONE, FACTOR_SRC_ALPHA, FACTOR_ZERO, FACTOR_ONE};
    clears = '{1, 1, 0, 1, 0, 1};
    shade_latency_min = 20;
    shade_latency_max = 200;
    shade_long_pct = 5;
    shade_long_max = 500;
    foreach (funcs[n]) begin
      if (n > 0)
        limmat_rop_tb.u_control.wait_bin_started();
      if (n == 3) begin
        limmat_rop_tb.u_control.ahb_write(12'h004, 32'h0000_0022);
        limmat_rop_tb.u_control.ahb_write(12'h008, 32'h1234_5678);
      end
      set_state(funcs[n], n != 4, sources[n], destinations[n], $urandom,
                n == 1 ? 24'h00_0000 : 24'hA0_0000 + 24'(n), {$urandom, 14'h0});
      send_bin_start(30 + n, 12 + n % 2, clears[n]);
      bin_content(30 + n, 12 + n % 2, 20);
      send_bin_end();
    end

    // Two bins back to back with no write between them, the second without
    // a clear, so it waits for the resolve of the first
    send_bin_start(40, 40, 1);
    bin_content(40, 40, 10);
    send_bin_end();
    send_bin_start(41, 40, 0);
    bin_content(41, 40, 10);
    send_bin_end();
  endtask

  // Bins whose state changes while an earlier bin still holds the pipeline.
  // Each set is written once the bin before has passed setup, and each bin
  // must come out with its own set.
  task automatic bin_order();
    int ox;
    int oy;
    shade_latency_max = 60;

    // The last triangle of a bin covers it and is hidden under its less-than
    // compare. The next bin's start, with greater-than, passes setup while
    // the raster still walks that triangle.
    set_state(CMP_LESS, 1, FACTOR_ONE, FACTOR_ZERO, 32'h1020_3040, 24'h80_0000, 32'h1100_0000);
    ox = 1024 * 20;
    oy = 1024 * 6;
    send_bin_start(20, 6, 1);
    void'(send_triangle(plane_triangle(ox + 100, oy + 100, ox + 300, oy + 120, ox + 150, oy + 400,
                                       24'h20_0000, 0, 0, 0, 0, new_handle(SHADE_OPAQUE))));
    void'(send_triangle(plane_triangle(ox - 160, oy - 160, ox + 2400, oy - 160, ox - 160, oy + 2400,
                                       24'h40_0000, 0, 0, 0, 0, new_handle(SHADE_OPAQUE))));
    void'(send_triangle(plane_triangle(ox - 160, oy - 160, ox + 2400, oy - 160, ox - 160, oy + 2400,
                                       24'h60_0000, 0, 0, 0, 0, new_handle(SHADE_OPAQUE))));
    send_bin_end();
    limmat_rop_tb.u_control.wait_bin_started();
    set_state(CMP_GREATER, 1, FACTOR_SRC_ALPHA, FACTOR_INV_SRC_ALPHA, 32'h5060_7080, 24'h00_0000, 32'h2200_0000);
    traffic_bin(21, 6, 6);
    limmat_rop_tb.u_control.wait_idle("bin behind a bin-covering triangle");

    // A sparse bin waits behind a resolve held at beat 100, and the next
    // bin's set arrives and its start passes setup in the meantime
    set_state(CMP_LESS, 1, FACTOR_SRC_ALPHA, FACTOR_INV_SRC_ALPHA, 32'hFF00_00FF, 24'hFF_FFFF, 32'h3300_0000);
    wready_hold_beat = 100;
    traffic_bin(22, 7, 10);
    limmat_rop_tb.u_control.wait_bin_started();
    set_state(CMP_ALWAYS, 1, FACTOR_ONE, FACTOR_ONE, 32'h0101_0101, 24'hFF_FFFF, 32'h4400_0000);
    ox = 1024 * 23;
    oy = 1024 * 7;
    send_bin_start(23, 7, 1);
    void'(send_triangle(plane_triangle(ox, oy, ox + 64, oy, ox, oy + 64, 24'h10_0000, 0, 0, 0, 0,
                                       new_handle(SHADE_RANDOM))));
    send_bin_end();
    limmat_rop_tb.u_control.wait_bin_started();
    set_state(CMP_GREATER, 1, FACTOR_ZERO, FACTOR_ONE, 32'h7777_7777, 24'h00_0000, 32'h5500_0000);
    traffic_bin(24, 7, 6);
    limmat_rop_tb.u_control.wait_bin_started();
    while (beats_in_bin < 100)
      @(posedge limmat_rop_tb.clk);
    limmat_rop_tb.u_control.wait_cycles(300);
    wready_hold_beat = -1;
    limmat_rop_tb.u_control.wait_idle("sparse bin behind a held resolve");

    // A bin cleared to white, with a depth clear of all ones, reaches the
    // drain at beat 200 of the resolve of a bin cleared to black with a
    // depth clear of zero
    set_state(CMP_GREATER, 1, FACTOR_ONE, FACTOR_ZERO, 32'h0000_0000, 24'h00_0000, 32'h6600_0000);
    wready_hold_beat = 200;
    traffic_bin(25, 8, 10);
    limmat_rop_tb.u_control.wait_bin_started();
    set_state(CMP_LESS, 1, FACTOR_SRC_ALPHA, FACTOR_INV_SRC_ALPHA, 32'hFFFF_FFFF, 24'hFF_FFFF, 32'h7700_0000);
    while (beats_in_bin < 200)
      @(posedge limmat_rop_tb.clk);
    send_bin_start(26, 8, 1);
    for (int k = 0; k < 4; k++)
      void'(send_triangle(random_triangle(26, 8, random_between(6, 12), random_between(2000000, 14000000),
                                          20000, new_handle(SHADE_OPAQUE))));
    send_bin_end();
    limmat_rop_tb.u_control.wait_bin_started();
    limmat_rop_tb.u_control.wait_cycles(100);
    wready_hold_beat = -1;
  endtask

  // Core reset alone in mid-record and in mid-burst, each followed by a bin
  // start in the first cycle; then both resets with the fabric held longer
  task automatic core_reset();
    triangle_t t;
    longint release_cycle;
    shade_latency_max = 100;
    set_state(CMP_GREATER, 1, FACTOR_SRC_ALPHA, FACTOR_INV_SRC_ALPHA, 32'h4020_10FF, 24'h10_0000, 32'h5000_0000);

    // A failed write response shows in STATUS until the core reset
    error_bursts = 1;
    traffic_bin(2, 3);
    limmat_rop_tb.u_control.wait_idle("bin with a failed burst");
    limmat_rop_tb.u_control.check_status("after a failed burst");

    // Mid-record, with quads in flight
    send_bin_start(4, 3, 1);
    bin_content(4, 3, 15);
    t = random_triangle(4, 3, 20, 15000000, 0, new_handle(SHADE_OPAQUE));
    send_word(triangle_word(t, 0), 0);
    send_word(triangle_word(t, 1), 0);
    limmat_rop_tb.u_control.wait_sent();
    limmat_rop_tb.u_control.wait_cycles(random_between(0, 20));
    #(0.1 * random_between(1, 9) * clk_period_ns);
    note("core reset in mid-record");
    limmat_rop_tb.u_control.core_reset_assert();
    traffic_bin(5, 3);
    repeat (4) @(posedge limmat_rop_tb.hclk);
    limmat_rop_tb.u_control.ahb_check_read(12'h014, 32'h0000_0000, "STATUS in core reset");
    limmat_rop_tb.u_control.core_reset_release();
    release_cycle = cycle;
    limmat_rop_tb.u_control.wait_cycles(6);
    stray_tags = '{5, 77, 126};
    limmat_rop_tb.u_control.wait_idle("bin after a core reset");
    note($sformatf("bin start taken %0d cycles after the reset ended", bin_start_accept_cycle - release_cycle));
    if (bin_start_accept_cycle <= release_cycle)
      fail("bin start taken before the reset ended");
    limmat_rop_tb.u_control.check_status("after a core reset");

    // Mid-burst; records before the next bin start are dropped
    traffic_bin(6, 3);
    while (beats_in_bin < 200)
      @(posedge limmat_rop_tb.clk);
    #(0.1 * random_between(1, 9) * clk_period_ns);
    note("core reset in mid-burst");
    limmat_rop_tb.u_control.core_reset_assert();
    void'(send_triangle(random_triangle(7, 3, 20, 1000000, 0, new_handle(SHADE_OPAQUE))));
    send_bin_end();
    send_malformed();
    traffic_bin(7, 3);
    limmat_rop_tb.u_control.wait_cycles(5);
    limmat_rop_tb.u_control.core_reset_release();
    release_cycle = cycle;
    limmat_rop_tb.u_control.wait_idle("bin after a core reset in mid-burst");
    note($sformatf("bin start taken %0d cycles after the reset ended", bin_start_accept_cycle - release_cycle));
    limmat_rop_tb.u_control.check_status("after a core reset in mid-burst");

    // Mid-resolve with the next bin's clear merged into it: wready falls at
    // beat 440, then 441, and the reset comes while the resolve is held.
    // The bin after it must come out whole.
    for (int n = 0; n < 2; n++) begin
      wready_hold_beat = 440 + n;
      traffic_bin(10 + 2 * n, 4);
      traffic_bin(11 + 2 * n, 4);
      while (beats_in_bin < 440 + n)
        @(posedge limmat_rop_tb.clk);
      limmat_rop_tb.u_control.wait_cycles(1500);
      #(0.1 * random_between(1, 9) * clk_period_ns);
      note("core reset in a resolve with a merged clear");
      limmat_rop_tb.u_control.core_reset_assert();
      wready_hold_beat = -1;
      traffic_bin(14 + n, 4);
      limmat_rop_tb.u_control.wait_cycles(5);
      limmat_rop_tb.u_control.core_reset_release();
      limmat_rop_tb.u_control.wait_idle("bin after a core reset in a merged clear");
    end

    // Both resets; the bin start waits until the fabric sends its defaults
    send_bin_start(8, 3, 1);
    bin_content(8, 3, 10);
    limmat_rop_tb.u_control.wait_cycles(300);
    note("both resets");
    limmat_rop_tb.u_control.ahb_reset(2);
    limmat_rop_tb.u_control.core_reset_assert();
    traffic_bin(9, 3);
    limmat_rop_tb.u_control.wait_cycles(4);
    limmat_rop_tb.u_control.core_reset_release();
    release_cycle = cycle;
    limmat_rop_tb.u_control.wait_cycles(300);
    if (bin_start_accept_cycle > release_cycle)
      fail("bin start taken while the fabric was in reset and the core had no state");
    limmat_rop_tb.u_control.ahb_run(1);
    limmat_rop_tb.u_control.wait_idle("bin after both resets");

    // Returns with nothing outstanding, enough to saturate the stray count
    for (int i = 0; i < 260; i++)
      stray_tags.push_back($urandom_range(127, 0));
    while (stray_tags.size() != 0)
      @(posedge limmat_rop_tb.clk);
  endtask

  // Register file rules, then fabric resets in mid-traffic with a read or a
  // write in the first cycle after each
  task automatic fabric_reset();
    logic [31:0] expected;
    limmat_rop_tb.u_control.ahb_check_read(12'h000, 32'h0000_0009, "DEPTH_CTRL default");
    limmat_rop_tb.u_control.ahb_check_read(12'h004, 32'h0000_0001, "BLEND_CTRL default");
    limmat_rop_tb.u_control.ahb_check_read(12'h008, 32'h0000_0000, "CLEAR_COLOR default");
    limmat_rop_tb.u_control.ahb_check_read(12'h00C, 32'h00FF_FFFF, "CLEAR_DEPTH default");
    limmat_rop_tb.u_control.ahb_check_read(12'h010, 32'h0000_0000, "RESOLVE_BASE default");
    limmat_rop_tb.u_control.ahb_check_read(12'h014, 32'h0000_0001, "STATUS");
    limmat_rop_tb.u_control.ahb_check_read(12'h018, 32'h0000_0000, "unmapped offset");

    // Byte lanes, reserved bits, ignored writes
    ahb_ops = '{ahb_op(1, 12'h008, 32'h0000_00A1, 3'd0),
                                ahb_op(1, 12'h009, 32'h0000_B200, 3'd0),
                                ahb_op(1, 12'h00A, 32'h00C3_0000, 3'd0),
                                ahb_op(1, 12'h00B, 32'hD400_0000, 3'd0),
                                ahb_op(1, 12'h00E, 32'h5566_0000, 3'd1),
                                ahb_op(1, 12'h000, 32'hFFFF_FFFE),
                                ahb_op(1, 12'h004, 32'hFFFF_FFFF),
                                ahb_op(1, 12'h010, 32'hFFFF_FFFF),
                                ahb_op(1, 12'h014, 32'hFFFF_FFFF),
                                ahb_op(1, 12'h018, 32'hFFFF_FFFF),
                                ahb_op(1, 12'h00C, 32'h1234_5678, 3'd2, 2'b00),
                                ahb_op(1, 12'h00C, 32'h1234_5678, 3'd2, 2'b01),
                                ahb_op(1, 12'h008, 32'h1234_5678, 3'd2, 2'b10, 0)};
    limmat_rop_tb.u_control.ahb_run();
    limmat_rop_tb.u_control.ahb_check_read(12'h000, regs[0], "DEPTH_CTRL after writes");
    limmat_rop_tb.u_control.ahb_check_read(12'h004, regs[1], "BLEND_CTRL after writes");
    limmat_rop_tb.u_control.ahb_check_read(12'h008, regs[2], "CLEAR_COLOR after byte writes");
    limmat_rop_tb.u_control.ahb_check_read(12'h00C, regs[3], "CLEAR_DEPTH after a halfword write");
    limmat_rop_tb.u_control.ahb_check_read(12'h010, regs[4], "RESOLVE_BASE after writes");
    limmat_rop_tb.u_control.ahb_check_read(12'h014, 32'h0000_0001, "STATUS after a write");
    limmat_rop_tb.u_control.ahb_check_read(12'h018, 32'h0000_0000, "unmapped offset after a write");
    if (regs[2] != 32'hD4C3_B2A1 || regs[3] != 32'h0066_FFFF || regs[0] != 32'h0000_000E)
      fail("bench: register model");

    // A read in the cycle after a write to the same register
    ahb_ops = '{ahb_op(1, 12'h008, 32'hCAFE_F00D),
                                ahb_op(0, 12'h008, 32'h0)};
    limmat_rop_tb.u_control.ahb_run();
    if (ahb_read_data[0] !== 32'hCAFE_F00D)
      fail($sformatf("read after write returned %h", ahb_read_data[0]));

    // Traffic, then a fabric reset with a read in the first cycle after it
    shade_latency_max = 120;
    set_state(CMP_LEQUAL, 1, FACTOR_INV_SRC_ALPHA, FACTOR_ONE, 32'h3344_5566, 24'hE0_0000, 32'h7000_0000);
    traffic_bin(10, 10);
    traffic_bin(11, 10);
    limmat_rop_tb.u_control.wait_bin_started();
    limmat_rop_tb.u_control.wait_cycles(200);
    note("fabric reset with a read after it");
    limmat_rop_tb.u_control.ahb_reset(3);
    for (int i = 0; i < 5; i++)
      ahb_ops.push_back(ahb_op(0, 12'(4 * i), 32'h0));
    limmat_rop_tb.u_control.ahb_run(1);
    foreach (ahb_read_data[i])
      if (ahb_read_data[i] !== regs[i])
        fail($sformatf("register %h read %h after a fabric reset, expected %h", 4 * i,
                       ahb_read_data[i], regs[i]));

    // The core keeps its set: this bin is drawn with the set before the reset
    traffic_bin(12, 10);
    limmat_rop_tb.u_control.wait_bin_started();
    limmat_rop_tb.u_control.wait_cycles(100);

    // Second fabric reset, a write in the first cycle and a read after it
    note("fabric reset with a write after it");
    limmat_rop_tb.u_control.ahb_reset(5);
    ahb_ops = '{ahb_op(1, 12'h008, 32'h0BAD_CAFE),
                                ahb_op(0, 12'h008, 32'h0),
                                ahb_op(0, 12'h000, 32'h0)};
    limmat_rop_tb.u_control.ahb_run(1);
    expected = ahb_read_data[0];
    if (expected !== 32'h0BAD_CAFE || ahb_read_data[1] !== DEPTH_CTRL_RESET)
      fail($sformatf("reads after a write in the first cycle: %h %h", expected, ahb_read_data[1]));
    limmat_rop_tb.u_control.settle();
    core_state = regs_state();
    traffic_bin(13, 10);

    // A resolve base written just before a fabric reset: the reset comes in
    // the hclk cycle after the crossing's request rose, on even and on odd
    // hclk edges (the core's capture falls on either side of the reset edge),
    // and then one and two cycles later. The core takes the whole set that
    // was sent.
    for (int n = 0; n < 4; n++) begin
      limmat_rop_tb.u_control.wait_bin_started();
      @(posedge limmat_rop_tb.hclk);
      if (hclk_cycle % 2 != n % 2)
        @(posedge limmat_rop_tb.hclk);
      limmat_rop_tb.u_control.ahb_write(12'h010, {8'h80 + 8'(n), 10'($urandom_range(1023, 0)), 14'h0});
      core_state = regs_state();
      repeat (n < 2 ? 0 : n - 1) @(posedge limmat_rop_tb.hclk);
      note($sformatf("fabric reset %0d cycles after a state request", n < 2 ? 0 : n - 1));
      limmat_rop_tb.u_control.ahb_reset(2);
      limmat_rop_tb.u_control.ahb_run(1);
      traffic_bin(14 + n, 10, 4);
    end
  endtask

endmodule

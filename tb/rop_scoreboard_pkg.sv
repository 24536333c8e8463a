`timescale 1ns/1ps
// Shared testbench state: knobs, scoreboard and stimulus queue
package rop_scoreboard_pkg;

  import rop_pkg::*;
  import rop_model_pkg::*;

  // Run bookkeeping
  real clk_period_ns = 1.0;
  real hclk_period_ns = 2.5;
  longint cycle = 0;
  longint hclk_cycle = 0;
  int errors = 0;
  int max_errors = 10;
  longint last_progress = 0;

  // Traffic knobs, set by each test
  int disp_ready_pct = 100;
  int disp_dip_pct = 0;
  int disp_low_max = 1;
  bit disp_ready_waits_valid = 0;
  int shade_latency_min = 6;
  int shade_latency_max = 40;
  int shade_long_pct = 0;
  int shade_long_max = 400;
  int shade_return_pct = 100;
  int awready_pct = 100;
  int wready_pct = 100;
  int bresp_delay_max = 6;
  int prim_gap_pct = 0;
  bit resolve_rate_check = 0;
  int error_bursts = 0;
  int wready_hold_beat = -1;
  bit disp_pattern [$];
  int reverse_batch = 0;
  bit resume_check = 0;

  // Holds of disp_ready: low for `cycles` once `after` quads have been sent
  typedef struct {
    longint after;
    int cycles;
  } disp_hold_t;

  disp_hold_t disp_holds [$];

  // Fault injection, to see the checks fire
  string inject = "";

  // AHB transfers for the fabric master, run back to back on request
  typedef struct packed {
    logic sel;
    logic [1:0] trans;
    logic write;
    logic [2:0] size;
    logic [11:0] address;
    logic [31:0] data;
  } ahb_op_t;

  ahb_op_t ahb_ops [$];
  logic [31:0] ahb_read_data [$];
  bit ahb_request = 0;
  bit ahb_release = 0;
  int ahb_reset_cycles = 0;

  // Register set as written, and the set the core holds
  logic [31:0] regs [5];
  state_t core_state = '0;
  int strays_sent = 0;
  int stray_tags [$];
  bit axi_error_expected = 0;

  localparam logic [31:0] REG_MASK [5] = '{32'h0000_000F, 32'h0000_0033, 32'hFFFF_FFFF,
                                          32'h00FF_FFFF, 32'hFFFF_C000};

  // Expected dispatch stream: one group of quads per drawn triangle
  class quad_group;
    int bin;
    int markers_before;
    logic [30:0] handle;
    int count [logic [56:0]];
    int remaining;
    bit started = 0;
  endclass

  rop_model model;
  quad_group groups [$];
  int markers_pending = 0;
  rop_image images [$];
  int image_bins [$];
  int bins_sent = 0;
  int current_bin = 0;
  int last_tag = -1;
  longint quads_expected = 0;
  longint quads_dispatched = 0;

  // Primitive words, {last, data}
  logic [64:0] prim_words [$];
  bit binner_holding = 0;

  // Progress and figures
  longint first_word_cycle = -1;
  longint last_beat_cycle = -1;
  longint bin_start_accept_cycle = -1;
  int last_dispatched_bin = 0;
  int last_resolved_bin = 0;
  int outstanding_count = 0;
  int outstanding_peak = 0;
  int rob_span_peak = 0;
  longint disp_idle_cycles = 0;
  longint disp_wait_cycles = 0;
  longint w_wait_cycles = 0;
  longint aw_wait_cycles = 0;
  longint blended_returns = 0;
  longint bin_first_return [int];
  longint bin_last_return [int];
  longint bin_blended [int];
  longint bin_resolved [int];
  longint bin_resolve_start [int];
  int beats_in_bin = 0;
  int burst_index = 0;
  longint bin_dispatched [int];
  int bin_first_tag [int];
  longint last_dispatch_cycle = 0;

  // Tags of marker entries, with the number of quads sent before each
  typedef struct {
    int tag;
    longint quads_before;
  } marker_entry_t;

  marker_entry_t marker_entries [$];

  // Protocol cases seen
  int resume_checks = 0;
  int wrap_batches = 0;
  int marker_strays = 0;
  int held_strays = 0;
  int returned_strays = 0;

  class scoreboard;

    static function void fail(string reason);
      if (errors >= max_errors)
        return;
      errors++;
      $display("BENCH FAIL cycle %0d: %s", cycle, reason);
      if (errors >= max_errors) begin
        $display("BENCH FAIL stopping after %0d errors", errors);
        $finish;
      end
    endfunction

    static function void note(string text);
      $display("[cycle %0d] %s", cycle, text);
    endfunction

    static function ahb_op_t ahb_op(bit write, logic [11:0] address, logic [31:0] data,
                                    logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10, bit sel = 1);
      ahb_op_t value;
      value.sel = sel;
      value.trans = trans;
      value.write = write;
      value.size = size;
      value.address = address;
      value.data = data;
      return value;
    endfunction

    static function void regs_default();
      regs[0] = DEPTH_CTRL_RESET;
      regs[1] = BLEND_CTRL_RESET;
      regs[2] = CLEAR_COLOR_RESET;
      regs[3] = CLEAR_DEPTH_RESET;
      regs[4] = RESOLVE_BASE_RESET;
    endfunction

    static function state_t regs_state();
      return state_from_registers(regs[0], regs[1], regs[2], regs[3], regs[4]);
    endfunction

    // Register write with byte lanes; returns 1 when it marks the set dirty
    static function bit reg_write(logic [11:0] address, logic [2:0] size, logic [31:0] bus);
      int index;
      logic [3:0] lanes;
      index = address[11:2];
      case (size)
        3'd0: lanes = 4'b0001 << address[1:0];
        3'd1: lanes = address[1] ? 4'b1100 : 4'b0011;
        default: lanes = 4'b1111;
      endcase
      if (index > 4)
        return 0;
      for (int b = 0; b < 4; b++)
        if (lanes[b])
          regs[index][8*b +: 8] = bus[8*b +: 8];
      regs[index] = regs[index] & REG_MASK[index];
      return 1;
    endfunction

    static function void init();
      model = new();
      regs_default();
      core_state = regs_state();
    endfunction

    // Core reset: the binning unit, the shader cluster and the L2 port go
    // with the core, and the fabric resends its registers
    static function void core_reset_flush();
      groups.delete();
      images.delete();
      image_bins.delete();
      prim_words.delete();
      markers_pending = 0;
      last_tag = -1;
      marker_entries.delete();
      beats_in_bin = 0;
      burst_index = 0;
      model.reset();
      core_state = regs_state();
      strays_sent = 0;
      axi_error_expected = 0;
    endfunction

    static function bit busy();
      return prim_words.size() != 0 || binner_holding || groups.size() != 0 || images.size() != 0
          || outstanding_count != 0;
    endfunction

    // Stimulus with the model's expectations
    static function void send_word(logic [63:0] data, bit last);
      prim_words.push_back({last, data});
    endfunction

    // Random bits in the header fields that the record ignores
    static function logic [63:0] junk();
      return {$urandom, $urandom};
    endfunction

    // Records whose length does not match their kind, which are dropped
    static function void send_malformed();
      logic [63:0] header;
      header = {$urandom, $urandom};
      send_word({header[63:2], KIND_GEOM}, 0);
      send_word({$urandom, $urandom}, 0);
      send_word({$urandom, $urandom}, 1);
      send_word({header[63:2], KIND_GEOM}, 0);
      for (int i = 0; i < 4; i++)
        send_word({$urandom, $urandom}, i == 3);
      send_word({header[63:2], KIND_BIN_END}, 0);
      send_word({$urandom, $urandom}, 1);
      send_word({header[63:2], KIND_BIN_START}, 0);
      send_word({$urandom, $urandom}, 1);
      send_word({header[63:2], 2'd3}, 1);
      send_word({header[63:2], 2'd3}, 0);
      for (int i = 0; i < 3; i++)
        send_word({$urandom, $urandom}, i == 2);
      send_word({header[63:2], KIND_GEOM}, 1);
    endfunction

    // Dropped records whose later words form valid records: a kind-3
    // header, a marker header that is not last and a triangle with a fourth
    // data word each hide a bin end or a triangle behind one skipped word
    static function void send_hidden_records(triangle_t t);
      send_word((junk() << 2) | 64'd3, 0);
      send_word(junk(), 0);
      send_word(bin_end_word() | (junk() << 2), 1);
      send_word((bin_start_word(int'($urandom_range(63, 0)), int'($urandom_range(63, 0)), 1) | (junk() << 15)), 0);
      send_word(junk(), 0);
      send_word(triangle_word(t, 0) | (junk() << 39), 0);
      for (int i = 1; i < 4; i++)
        send_word(triangle_word(t, i), i == 3);
      for (int i = 0; i < 4; i++)
        send_word(triangle_word(t, i), 0);
      send_word(junk(), 0);
      send_word(bin_end_word() | (junk() << 2), 1);
    endfunction

    static function void send_bin_start(int bin_x, int bin_y, bit clear);
      if (!clear && !model.buffers_known)
        fail("bench: bin start without a clear on unknown buffers");
      send_word(bin_start_word(bin_x, bin_y, clear) | (junk() << 15), 1);
      model.bin_start(bin_x, bin_y, clear, core_state);
      markers_pending++;
      bins_sent++;
      current_bin = bins_sent;
    endfunction

    static function int send_triangle(triangle_t t);
      quad_t quads [$];
      quad_group group;
      send_word(triangle_word(t, 0) | (junk() << 39), 0);
      for (int i = 1; i < 4; i++)
        send_word(triangle_word(t, i), i == 3);
      if (!model.in_bin)
        return 0;
      void'(model.draw(t, quads));
      if (inject == "quad" && quads.size() > 1)
        void'(quads.pop_back());
      if (quads.size() == 0)
        return 0;
      group = new();
      group.bin = current_bin;
      group.markers_before = markers_pending;
      group.handle = t.handle;
      group.remaining = quads.size();
      foreach (quads[i])
        if (group.count.exists(quads[i]))
          group.count[quads[i]]++;
        else
          group.count[quads[i]] = 1;
      groups.push_back(group);
      markers_pending = 0;
      quads_expected += quads.size();
      return quads.size();
    endfunction

    static function void send_bin_end();
      rop_image image;
      send_word(bin_end_word() | (junk() << 2), 1);
      image = model.bin_end();
      if (image == null)
        return;
      if (inject == "image")
        image.beats[77][37] = !image.beats[77][37];
      images.push_back(image);
      image_bins.push_back(current_bin);
      markers_pending++;
    endfunction

    // Dispatch check: multiset within a triangle, triangles in order, tags
    // in allocation order with one entry per bin marker
    static function int check_dispatch(logic [6:0] tag, quad_t quad);
      quad_group group;
      int expected_tag;
      int bin;
      quads_dispatched++;
      if (groups.size() == 0) begin
        fail($sformatf("unexpected quad tag %0d handle %h at quad (%0d,%0d) coverage %b",
                       tag, quad.handle, quad.quad_x, quad.quad_y, quad.coverage));
        return 0;
      end
      group = groups[0];
      bin = group.bin;
      if (last_tag >= 0) begin
        expected_tag = (last_tag + 1 + (group.started ? 0 : group.markers_before)) % 128;
        if (tag != expected_tag)
          fail($sformatf("quad of handle %h sent with tag %0d, expected %0d (last tag %0d)",
                         quad.handle, tag, expected_tag, last_tag));
        if (!group.started)
          for (int m = 1; m <= group.markers_before; m++)
            marker_entries.push_back('{(last_tag + m) % 128, quads_dispatched - 1});
        while (marker_entries.size() > 16)
          void'(marker_entries.pop_front());
      end
      last_tag = tag;
      last_dispatch_cycle = cycle;
      if (!bin_dispatched.exists(bin)) begin
        bin_dispatched[bin] = 0;
        bin_first_tag[bin] = tag;
      end
      bin_dispatched[bin]++;
      group.started = 1;
      if (!group.count.exists(quad)) begin
        int found;
        found = -1;
        foreach (groups[g])
          if (found < 0 && groups[g].count.exists(quad))
            found = g;
        fail($sformatf("quad (%0d,%0d) coverage %b handle %h tag %0d not expected now, %s; %s %h has %0d left",
                       quad.quad_x, quad.quad_y, quad.coverage, quad.handle, tag,
                       found < 0 ? "nor later" : $sformatf("but in triangle %0d after the head", found),
                       "head triangle", group.handle, group.remaining));
        return bin;
      end
      group.count[quad]--;
      if (group.count[quad] == 0)
        group.count.delete(quad);
      group.remaining--;
      if (group.remaining == 0)
        void'(groups.pop_front());
      last_dispatched_bin = bin;
      return bin;
    endfunction

    // Burst check against the head image: bursts k = 0..3 at base + 4096k
    static function void check_burst(logic [31:0] address, logic [255:0] beats [128]);
      rop_image image;
      int misses;
      int x;
      int y;
      if (images.size() == 0) begin
        fail($sformatf("unexpected resolve burst at %h", address));
        return;
      end
      image = images[0];
      if (address != image.address + 32'(4096 * burst_index)) begin
        fail($sformatf("resolve burst at %h, expected %h (bin %0d,%0d burst %0d)", address,
                       image.address + 32'(4096 * burst_index), image.bin_x, image.bin_y, burst_index));
      end else begin
        misses = 0;
        for (int b = 0; b < 128; b++)
          for (int lane = 0; lane < 8; lane++)
            if (beats[b][32*lane +: 32] !== image.beats[128*burst_index + b][32*lane +: 32]) begin
              misses++;
              if (misses <= 4) begin
                beat_pixel(128 * burst_index + b, lane, x, y);
                fail($sformatf("bin (%0d,%0d) pixel (%0d,%0d) screen (%0d,%0d): got %h expected %h",
                               image.bin_x, image.bin_y, x, y, 64 * image.bin_x + x, 64 * image.bin_y + y,
                               beats[b][32*lane +: 32], image.beats[128*burst_index + b][32*lane +: 32]));
              end
            end
        if (misses > 4)
          note($sformatf("%0d pixels differ in this burst", misses));
      end
      burst_index++;
      if (burst_index == 4) begin
        burst_index = 0;
        last_resolved_bin = image_bins[0];
        bin_resolved[last_resolved_bin] = cycle;
        void'(images.pop_front());
        void'(image_bins.pop_front());
      end
    endfunction

  endclass

  // Package-level names for the callers. Verilator inlines a package function
  // at every call site, so the bodies sit in static methods, compiled once.

  function automatic void fail(string reason);
    scoreboard::fail(reason);
  endfunction

  function automatic void note(string text);
    scoreboard::note(text);
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  function automatic ahb_op_t ahb_op(bit write, logic [11:0] address, logic [31:0] data,
                                     logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10, bit sel = 1);
    return scoreboard::ahb_op(write, address, data, size, trans, sel);
  endfunction

  function automatic void regs_default();
    scoreboard::regs_default();
  endfunction

  function automatic state_t regs_state();
    return scoreboard::regs_state();
  endfunction

  function automatic bit reg_write(logic [11:0] address, logic [2:0] size, logic [31:0] bus);
    return scoreboard::reg_write(address, size, bus);
  endfunction

  function automatic void init();
    scoreboard::init();
  endfunction

  function automatic void core_reset_flush();
    scoreboard::core_reset_flush();
  endfunction

  function automatic bit busy();
    return scoreboard::busy();
  endfunction

  function automatic void send_word(logic [63:0] data, bit last);
    scoreboard::send_word(data, last);
  endfunction

  function automatic void send_malformed();
    scoreboard::send_malformed();
  endfunction

  function automatic void send_hidden_records(triangle_t t);
    scoreboard::send_hidden_records(t);
  endfunction

  function automatic void send_bin_start(int bin_x, int bin_y, bit clear);
    scoreboard::send_bin_start(bin_x, bin_y, clear);
  endfunction

  function automatic int send_triangle(triangle_t t);
    return scoreboard::send_triangle(t);
  endfunction

  function automatic void send_bin_end();
    scoreboard::send_bin_end();
  endfunction

  function automatic int check_dispatch(logic [6:0] tag, quad_t quad);
    return scoreboard::check_dispatch(tag, quad);
  endfunction

  function automatic void check_burst(logic [31:0] address, logic [255:0] beats [128]);
    scoreboard::check_burst(address, beats);
  endfunction

endpackage

`timescale 1ns/1ps
// Run control: resets, port checks in reset, watchdog, test selection and report
module rop_tb_control (
  input  logic clk,
  input  logic hclk,
  output logic rst_n,
  input  logic ahb_hresetn,
  input  logic ahb_hreadyout,
  input  logic ahb_hresp,
  input  logic prim_ready,
  input  logic disp_valid,
  input  logic [63:0] disp_data,
  input  logic shd_ready,
  input  logic axi_awvalid,
  input  logic [7:0] axi_awlen,
  input  logic axi_wvalid,
  input  logic [255:0] axi_wdata,
  input  logic axi_bready
);

  import rop_pkg::*;
  import rop_model_pkg::*;
  import rop_scoreboard_pkg::*;

  string test = "workload";
  longint cycle_limit = 400000;
  int low_edges = 0;
  int high_edges = 0;
  int fabric_reset_edges = 0;

  // Port values in reset, X after reset, watchdog
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
    end else begin
      low_edges = 0;
      high_edges++;
    end
    if (low_edges >= 3 && {prim_ready, disp_valid, shd_ready, axi_awvalid, axi_wvalid, axi_bready} !== 6'b0)
      fail($sformatf("valid or ready high in core reset: %s %b, %s %b, %s %b, %s %b, %s %b, %s %b",
                     "prim_ready", prim_ready, "disp_valid", disp_valid, "shd_ready", shd_ready,
                     "axi_awvalid", axi_awvalid, "axi_wvalid", axi_wvalid, "axi_bready", axi_bready));
    if (high_edges > 3) begin
      if ($isunknown({prim_ready, disp_valid, shd_ready, axi_awvalid, axi_wvalid, axi_bready}))
        fail("unknown valid or ready out of reset");
      if (disp_valid && $isunknown(disp_data))
        fail("unknown disp_data while disp_valid");
      if (axi_wvalid && $isunknown(axi_wdata))
        fail("unknown axi_wdata while wvalid");
      if (axi_awlen !== 8'd127)
        fail($sformatf("axi_awlen %0d", axi_awlen));
    end
    if (busy() && cycle - last_progress > 20000) begin
      fail($sformatf("no progress for 20000 cycles: %0d words to send, %0d triangles and %0d images %s",
                     prim_words.size() + int'(binner_holding), groups.size(), images.size(),
                     $sformatf("expected, %0d quads at the shader", outstanding_count)));
      $finish;
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("run longer than %0d cycles", cycle_limit));
      $finish;
    end
  end

  always @(posedge hclk) begin
    hclk_cycle++;
    if (!ahb_hresetn && fabric_reset_edges < 2)
      fabric_reset_edges++;
    if (fabric_reset_edges >= 2 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail($sformatf("hreadyout %b hresp %b (reset %b)", ahb_hreadyout, ahb_hresp, ahb_hresetn));
  end

  // Helpers for the tests. A register set needs a few tens of nanoseconds to
  // cross; we allow 200 ns.
  task automatic settle();
    repeat (80) @(posedge hclk);
  endtask

  task automatic ahb_run(bit release_reset = 0);
    ahb_release = release_reset;
    ahb_request = 1;
    wait (!ahb_request);
  endtask

  task automatic ahb_reset(int cycles);
    ahb_reset_cycles = cycles;
    ahb_request = 1;
    wait (!ahb_request);
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    ahb_ops.push_back(ahb_op(1, address, data));
    ahb_run();
  endtask

  task automatic ahb_check_read(logic [11:0] address, logic [31:0] expected, string what);
    ahb_ops.push_back(ahb_op(0, address, 0));
    ahb_run();
    if (ahb_read_data[0] !== expected)
      fail($sformatf("%s: read %h at %h, expected %h", what, ahb_read_data[0], address, expected));
  endtask

  task automatic write_state(logic [31:0] depth_ctrl, logic [31:0] blend_ctrl, logic [31:0] clear_color,
                             logic [31:0] clear_depth, logic [31:0] resolve_base);
    ahb_ops.push_back(ahb_op(1, 12'h000, depth_ctrl));
    ahb_ops.push_back(ahb_op(1, 12'h004, blend_ctrl));
    ahb_ops.push_back(ahb_op(1, 12'h008, clear_color));
    ahb_ops.push_back(ahb_op(1, 12'h00C, clear_depth));
    ahb_ops.push_back(ahb_op(1, 12'h010, resolve_base));
    ahb_run();
    settle();
    core_state = regs_state();
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(string what);
    longint start;
    start = cycle;
    while (busy()) begin
      @(posedge clk);
      if (cycle - start > 200000) begin
        fail($sformatf("%s not finished after 200000 cycles", what));
        $finish;
      end
    end
  endtask

  // Until the last bin start has passed setup, seen by a quad or its image
  task automatic wait_bin_started();
    while (last_dispatched_bin < current_bin && last_resolved_bin < current_bin)
      @(posedge clk);
  endtask

  task automatic wait_sent();
    while (prim_words.size() != 0 || binner_holding)
      @(posedge clk);
  endtask

  task automatic core_reset_assert();
    rst_n = 0;
    core_reset_flush();
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(0.1 * clk_period_ns);
    rst_n = 1;
  endtask

  task automatic check_status(string what);
    logic [31:0] expected;
    expected = {16'h0, 8'(strays_sent > 255 ? 255 : strays_sent), 6'h0, axi_error_expected, 1'b1};
    repeat (8) @(posedge hclk);
    ahb_check_read(12'h014, expected, {what, " STATUS"});
  endtask

  // Figures of the run. Bin b is drawn from its first accepted shaded
  // return, or from the last resolve beat of bin b-1 if that is later, to
  // the first resolve beat of bin b; its quads are its returns that are not
  // discarded. Both ends include a few cycles of latency, which count
  // against the design.
  task automatic report();
    longint quads;
    longint cycles;
    longint start;
    longint rate;
    quads = 0;
    cycles = 0;
    foreach (bin_blended[bin]) begin
      if (!bin_resolve_start.exists(bin))
        continue;
      start = bin_first_return[bin];
      if (bin_resolved.exists(bin - 1) && bin_resolved[bin - 1] > start)
        start = bin_resolved[bin - 1];
      quads += bin_blended[bin];
      cycles += bin_resolve_start[bin] - start;
      note($sformatf("bin %0d: %0d quads from cycle %0d to %0d", bin, bin_blended[bin], start,
                     bin_resolve_start[bin]));
    end
    if (test == "workload") begin
      rate = cycles == 0 ? 0 : (1000 * quads) / cycles;
      $display("FIGURE bin_quads_per_kcycle %0d", rate);
      if (rate < 225 * BLEND_LANES)
        fail($sformatf("in-bin rate %0d quads per 1000 cycles, below %0d (90%% of the peak of %0d lanes)",
                       rate, 225 * BLEND_LANES, BLEND_LANES));
      // Whole-run rate: from the first primitive word to the last resolve beat
      $display("FIGURE run_quads_per_kcycle %0d",
               (1000 * blended_returns) / (last_beat_cycle - first_word_cycle + 1));
      $display("FIGURE blend_lanes %0d", BLEND_LANES);
    end
    $display("FIGURE cycles %0d", cycle);
    note($sformatf("%0d quads sent, %0d blended, %0d bins resolved", quads_dispatched, blended_returns,
                   last_resolved_bin));
    note($sformatf("%0d cycles with a quad waiting for disp_ready, %0d with disp_valid low",
                   disp_wait_cycles, disp_idle_cycles));
    note($sformatf("%0d quads at the shader at most, %0d reorder entries in use at least",
                   outstanding_peak, rob_span_peak));
    note($sformatf("%0d cycles with a beat waiting for wready, %0d with an address waiting for awready",
                   w_wait_cycles, aw_wait_cycles));
  endtask

  initial begin
    real period;
    rst_n = 0;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("inject=%s", inject));
    if ($value$plusargs("period_ns=%f", period))
      clk_period_ns = period;
    init();
    note($sformatf("test %s, clk period %0.3f ns", test, clk_period_ns));
    if (self_check() != 0)
      fail($sformatf("reference model misses %0d hand-worked cases", self_check()));

    // Both resets at power-up, fabric first
    repeat (6) @(posedge hclk);
    ahb_run(1);
    repeat (4) @(posedge hclk);
    core_reset_release();
    settle();

    case (test)
      "workload": limmat_rop_tb.u_draw.workload();
      "backpressure": limmat_rop_tb.u_draw.backpressure();
      "depth": limmat_rop_tb.u_draw.depth();
      "blend": limmat_rop_tb.u_draw.blend();
      "fill_rule": limmat_rop_tb.u_draw.fill_rule();
      "protocol": limmat_rop_tb.u_draw.protocol();
      "ready_after_valid": limmat_rop_tb.u_draw.ready_after_valid();
      "bin_order": limmat_rop_tb.u_state.bin_order();
      "state_change": limmat_rop_tb.u_state.state_change();
      "core_reset": limmat_rop_tb.u_state.core_reset();
      "fabric_reset": limmat_rop_tb.u_state.fabric_reset();
      default: fail({"unknown test ", test});
    endcase

    wait_idle(test);
    wait_cycles(400);
    if (busy())
      fail("traffic after the end of the run");
    check_status("end of run");
    report();
    if (errors == 0 && quads_dispatched == 0)
      fail("no quad was drawn");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule

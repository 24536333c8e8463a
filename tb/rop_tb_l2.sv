`timescale 1ns/1ps
// L2 port: AXI4 write slave that checks bursts and stores the beats
module rop_tb_l2 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [255:0] axi_wdata,
  input  logic         axi_wlast,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp
);

  import rop_scoreboard_pkg::*;

  logic [255:0] memory [int unsigned];
  logic [31:0] addresses [$];
  logic [255:0] beats [$];
  longint responses [$];
  logic [1:0] response_codes [$];
  int beat_in_burst = 0;
  int edges_out_of_reset = 0;
  bit aw_stalled = 0;
  logic [39:0] aw_stalled_value;
  bit w_stalled = 0;
  logic [256:0] w_stalled_value;
  longint bin_first_beat = 0;

  // A burst completes once its address and its 128 beats are in
  task automatic complete_bursts();
    logic [255:0] burst [128];
    logic [31:0] address;
    while (addresses.size() != 0 && beats.size() >= 128) begin
      address = addresses.pop_front();
      for (int b = 0; b < 128; b++) begin
        burst[b] = beats.pop_front();
        memory[(address >> 5) + 32'(b)] = burst[b];
      end
      check_burst(address, burst);
      responses.push_back(cycle + $urandom_range(bresp_delay_max, 1));
      if (error_bursts > 0) begin
        error_bursts--;
        axi_error_expected = 1;
        response_codes.push_back(2'b10);
      end else begin
        response_codes.push_back(2'b00);
      end
    end
  endtask

  task automatic take_beat();
    if (beats_in_bin == 0) begin
      bin_first_beat = cycle;
      if (image_bins.size() != 0)
        bin_resolve_start[image_bins[0]] = cycle;
    end
    beats_in_bin++;
    if (axi_wlast != (beat_in_burst == 127))
      fail($sformatf("wlast %0d on beat %0d of a burst", axi_wlast, beat_in_burst));
    beat_in_burst = (beat_in_burst + 1) % 128;
    beats.push_back(axi_wdata);
    last_beat_cycle = cycle;
    last_progress = cycle;
    if (beats_in_bin == 512) begin
      if (resolve_rate_check && cycle - bin_first_beat != 511)
        fail($sformatf("bin resolved in %0d cycles with wready high, expected 512",
                       cycle - bin_first_beat + 1));
      beats_in_bin = 0;
    end
  endtask

  initial begin
    axi_awready = 0;
    axi_wready = 0;
    axi_bvalid = 0;
    axi_bresp = 0;
    beat_in_burst = 0;
    edges_out_of_reset = 0;
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        addresses.delete();
        beats.delete();
        responses.delete();
        response_codes.delete();
        beat_in_burst = 0;
        aw_stalled = 0;
        w_stalled = 0;
        edges_out_of_reset = 0;
      end else begin
        edges_out_of_reset++;

        // Held channels
        if (aw_stalled && (!axi_awvalid || {axi_awlen, axi_awaddr} !== aw_stalled_value))
          fail("write address dropped or changed before awready");
        if (w_stalled && (!axi_wvalid || {axi_wlast, axi_wdata} !== w_stalled_value))
          fail("write data dropped or changed before wready");
        aw_stalled = axi_awvalid && !axi_awready;
        aw_wait_cycles += aw_stalled;
        aw_stalled_value = {axi_awlen, axi_awaddr};
        w_stalled = axi_wvalid && !axi_wready;
        w_wait_cycles += w_stalled;
        w_stalled_value = {axi_wlast, axi_wdata};

        // Address and data
        if (axi_awvalid && axi_awready) begin
          if (axi_awlen != 8'd127)
            fail($sformatf("burst length %0d", axi_awlen));
          if (axi_awaddr[11:0] != 0)
            fail($sformatf("burst address %h not 4 KB aligned", axi_awaddr));
          addresses.push_back(axi_awaddr);
        end
        if (axi_wvalid && axi_wready)
          take_beat();
        complete_bursts();

        // Response
        if (axi_bvalid && axi_bready) begin
          void'(responses.pop_front());
          void'(response_codes.pop_front());
        end
        if (edges_out_of_reset > 3 && !axi_bready)
          fail("bready low out of reset");
      end

      #(0.25 * clk_period_ns);
      if (rst_n) begin
        axi_awready = chance(awready_pct);
        axi_wready = chance(wready_pct) && !(wready_hold_beat >= 0 && beats_in_bin >= wready_hold_beat);
        axi_bvalid = responses.size() != 0 && responses[0] <= cycle;
        axi_bresp = axi_bvalid ? response_codes[0] : 2'(~$urandom_range(3, 0));
      end else begin
        axi_awready = 0;
        axi_wready = 0;
        axi_bvalid = 0;
      end
    end
  end

endmodule

`timescale 1ns/1ps
// Unknown values on the control outputs of limmat_rop after reset
module limmat_rop_xcheck_tb;

  localparam int RESET_CYCLES = 10;
  localparam int CORE_RESET_HCLK_CYCLES = 4;
  localparam int IDLE_CYCLES = 60;
  localparam int RECORD_WAIT = 2000;
  localparam int RESOLVE_WAIT = 3000;
  localparam int BURSTS_PER_BIN = 4;

  logic clk = 0;
  logic hclk = 0;

  always #0.5 clk = ~clk;
  always #1.25 hclk = ~hclk;

  // Inputs, idle and known from time zero
  logic rst_n = 0;
  logic ahb_hresetn = 0;
  logic prim_valid = 0;
  logic prim_last = 0;
  logic [63:0] prim_data = '0;
  logic disp_ready = 1;
  logic shd_valid = 0;
  logic [135:0] shd_data = '0;
  logic axi_awready = 1;
  logic axi_wready = 1;
  logic axi_bvalid = 0;
  logic [1:0] axi_bresp = 2'b00;
  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;

  logic prim_ready;
  logic disp_valid;
  logic [63:0] disp_data;
  logic shd_ready;
  logic axi_awvalid;
  logic [31:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic axi_wvalid;
  logic [255:0] axi_wdata;
  logic axi_wlast;
  logic axi_bready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [15:0] scan_out;

  limmat_rop dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .ahb_hresetn(ahb_hresetn),
    .prim_valid(prim_valid),
    .prim_ready(prim_ready),
    .prim_last(prim_last),
    .prim_data(prim_data),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready),
    .disp_data(disp_data),
    .shd_valid(shd_valid),
    .shd_ready(shd_ready),
    .shd_data(shd_data),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Unknown check
  bit checking = 0;
  int cycles_checked = 0;
  int cycles_after_reset = 0;
  int failures = 0;
  string failed [string];

  function automatic void expect_known(string name, logic [7:0] value);
    if ($isunknown(value) && !failed.exists(name)) begin
      failed[name] = "";
      failures++;
      $display("XCHECK FAIL %s = %0b at %0.3f ns", name, value, $realtime);
    end
  endfunction

  // Checked: prim_ready, disp_valid, shd_ready, axi_awvalid, axi_wvalid, axi_wlast, axi_bready,
  // axi_awlen, ahb_hreadyout, ahb_hresp. The data buses (disp_data, axi_awaddr, axi_wdata,
  // ahb_hrdata) and scan_out may be unknown and are left out.
  always @(negedge clk) begin
    if (checking) begin
      cycles_checked++;
      if (rst_n)
        cycles_after_reset++;
      expect_known("prim_ready", prim_ready);
      expect_known("disp_valid", disp_valid);
      expect_known("shd_ready", shd_ready);
      expect_known("axi_awvalid", axi_awvalid);
      expect_known("axi_wvalid", axi_wvalid);
      expect_known("axi_wlast", axi_wlast);
      expect_known("axi_bready", axi_bready);
      expect_known("axi_awlen", axi_awlen);
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      expect_known("ahb_hreadyout", ahb_hreadyout);
      expect_known("ahb_hresp", ahb_hresp);
    end
  end

  // AXI write responses, one for each last beat
  int bursts_written = 0;
  int responses_owed = 0;

  always @(posedge clk) begin
    if (axi_wvalid === 1'b1 && axi_wready && axi_wlast === 1'b1) begin
      bursts_written++;
      responses_owed++;
    end
    if (axi_bvalid && axi_bready === 1'b1)
      responses_owed--;
  end

  always @(negedge clk)
    axi_bvalid = responses_owed > 0;

  // Stimulus
  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    @(negedge hclk);
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hwdata = data;
    @(negedge hclk);
    ahb_hwdata = '0;
  endtask

  task automatic prim_word(logic [63:0] word);
    int waited;
    @(negedge clk);
    prim_valid = 1;
    prim_last = 1;
    prim_data = word;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (prim_ready !== 1'b1 && waited < RECORD_WAIT);
    if (prim_ready !== 1'b1)
      fail_run($sformatf("primitive word %h not accepted in %0d cycles", word, RECORD_WAIT));
    @(negedge clk);
    prim_valid = 0;
    prim_last = 0;
    prim_data = '0;
  endtask

  task automatic fail_run(string what);
    failures++;
    $display("XCHECK FAIL %s at %0.3f ns", what, $realtime);
  endtask

  // Four-state start
  // We look at a reset flop ahead of the first edge, so a simulator that starts registers at 0
  // cannot pass the check unseen.
  initial begin
    #0.25;
    if (!$isunknown(disp_valid))
      fail_run($sformatf("disp_valid = %b ahead of the first clock edge, expected unknown", disp_valid));
  end

  initial begin
    int waited;

    // Both resets, checked from the third core edge on. rst_n is held for the four hclk cycles
    // that the interface asks for and released first, the fabric reset some cycles later.
    repeat (3) @(posedge clk);
    checking = 1;
    #(CORE_RESET_HCLK_CYCLES * 2.5 - $realtime);
    rst_n = 1;
    repeat (RESET_CYCLES) @(posedge hclk);
    @(negedge hclk);
    ahb_hresetn = 1;
    repeat (IDLE_CYCLES) @(posedge clk);

    // One register write, then a cleared bin with no triangle, which resolves over AXI
    ahb_write(12'h000, 32'h0000_0009);
    repeat (IDLE_CYCLES) @(posedge clk);
    prim_word(64'h0000_0000_0000_4001);
    prim_word(64'h0000_0000_0000_0002);
    waited = 0;
    while ((bursts_written < BURSTS_PER_BIN || responses_owed != 0) && waited < RESOLVE_WAIT) begin
      @(posedge clk);
      waited++;
    end
    if (bursts_written < BURSTS_PER_BIN)
      fail_run($sformatf("%0d of %0d bursts written in %0d cycles", bursts_written, BURSTS_PER_BIN,
                         RESOLVE_WAIT));
    repeat (IDLE_CYCLES) @(posedge clk);

    checking = 0;
    $display("XCHECK NOTE unknown at the end: disp_data %0d, axi_awaddr %0d, axi_wdata %0d, ahb_hrdata %0d",
             $isunknown(disp_data), $isunknown(axi_awaddr), $isunknown(axi_wdata), $isunknown(ahb_hrdata));
    if (cycles_after_reset < 50)
      fail_run($sformatf("only %0d cycles checked after reset", cycles_after_reset));
    if (failures == 0)
      $display("XCHECK PASS %0d cycles checked, %0d after reset, %0d bursts", cycles_checked,
               cycles_after_reset, bursts_written);
    else
      $display("XCHECK FAIL %0d failures", failures);
    $finish;
  end

endmodule

`timescale 1ns/1ps
// Top-level testbench of limmat_rop
module limmat_rop_tb;

  real period_ns = 1.0;
  logic clk = 0;
  logic hclk = 0;
  logic rst_n;
  logic ahb_hresetn;

  // Core clock from +period_ns, fabric clock at 400 MHz with its own phase
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.37;
    forever #1.25 hclk = ~hclk;
  end

  logic prim_valid;
  logic prim_last;
  logic [63:0] prim_data;
  logic prim_ready;
  logic disp_valid;
  logic [63:0] disp_data;
  logic disp_ready;
  logic shd_valid;
  logic [135:0] shd_data;
  logic shd_ready;
  logic axi_awvalid;
  logic axi_awready;
  logic [31:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic axi_wvalid;
  logic axi_wready;
  logic [255:0] axi_wdata;
  logic axi_wlast;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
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
    .prim_last(prim_last),
    .prim_data(prim_data),
    .prim_ready(prim_ready),
    .disp_valid(disp_valid),
    .disp_data(disp_data),
    .disp_ready(disp_ready),
    .shd_valid(shd_valid),
    .shd_data(shd_data),
    .shd_ready(shd_ready),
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
    .scan_en(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  rop_tb_binner u_binner (
    .clk(clk),
    .rst_n(rst_n),
    .prim_valid(prim_valid),
    .prim_last(prim_last),
    .prim_data(prim_data),
    .prim_ready(prim_ready)
  );

  rop_tb_shader u_shader (
    .clk(clk),
    .rst_n(rst_n),
    .disp_valid(disp_valid),
    .disp_data(disp_data),
    .disp_ready(disp_ready),
    .shd_valid(shd_valid),
    .shd_data(shd_data),
    .shd_ready(shd_ready)
  );

  rop_tb_l2 u_l2 (
    .clk(clk),
    .rst_n(rst_n),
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
    .axi_bresp(axi_bresp)
  );

  rop_tb_ahb u_ahb (
    .hclk(hclk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  rop_tb_control u_control (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .prim_ready(prim_ready),
    .disp_valid(disp_valid),
    .disp_data(disp_data),
    .shd_ready(shd_ready),
    .axi_awvalid(axi_awvalid),
    .axi_awlen(axi_awlen),
    .axi_wvalid(axi_wvalid),
    .axi_wdata(axi_wdata),
    .axi_bready(axi_bready)
  );

  rop_tb_draw u_draw ();
  rop_tb_state u_state ();

endmodule

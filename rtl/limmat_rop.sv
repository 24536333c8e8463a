// Limmat-ROP raster and output-merge slice: top level
module limmat_rop
  import rop_pkg::*;
(
  input  logic clk,
  input  logic hclk,
  input  logic rst_n,
  input  logic ahb_hresetn,

  input  logic prim_valid,
  output logic prim_ready,
  input  logic prim_last,
  input  logic [63:0] prim_data,

  output logic disp_valid,
  input  logic disp_ready,
  output logic [63:0] disp_data,

  input  logic shd_valid,
  output logic shd_ready,
  input  logic [135:0] shd_data,

  output logic axi_awvalid,
  input  logic axi_awready,
  output logic [31:0] axi_awaddr,
  output logic [7:0] axi_awlen,
  output logic axi_wvalid,
  input  logic axi_wready,
  output logic [255:0] axi_wdata,
  output logic axi_wlast,
  input  logic axi_bvalid,
  output logic axi_bready,
  input  logic [1:0] axi_bresp,

  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic rst;

  // Scan chains are stitched in layout
  assign scan_out = '0;

  // Core reset
  rop_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst(rst)
  );

  // Static state from the fabric
  state_t fabric_state;
  logic fabric_state_write;
  logic status_has_state;
  logic status_axi_error;
  logic [7:0] status_stray_count;
  state_t pending;
  logic state_valid;
  logic axi_error;
  logic [7:0] stray_count;

  rop_regs u_regs (
    .hclk(hclk),
    .ahb_hresetn(ahb_hresetn),
    .scan_en(scan_en),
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
    .state(fabric_state),
    .state_write(fabric_state_write),
    .status_has_state(status_has_state),
    .status_axi_error(status_axi_error),
    .status_stray_count(status_stray_count)
  );

  rop_state_cdc u_state_cdc (
    .hclk(hclk),
    .ahb_hresetn(ahb_hresetn),
    .state(fabric_state),
    .state_write(fabric_state_write),
    .status_has_state(status_has_state),
    .status_axi_error(status_axi_error),
    .status_stray_count(status_stray_count),
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .pending(pending),
    .state_valid(state_valid),
    .axi_error(axi_error),
    .stray_count(stray_count)
  );

  // Stall
  logic [STALL_COPIES-1:0] stall_q;
  logic fill_q;
  logic rob_almost_full;
  logic color_conflict;

  rop_stall u_stall (
    .clk(clk),
    .rst(rst),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready),
    .rob_almost_full(rob_almost_full),
    .color_conflict(color_conflict),
    .stall_q(stall_q)
  );

  // Primitive input
  logic record_valid;
  logic record_ready;
  prim_t record;

  rop_prim_in u_prim_in (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .prim_valid(prim_valid),
    .prim_ready(prim_ready),
    .prim_last(prim_last),
    .prim_data(prim_data),
    .state_valid(state_valid),
    .out_valid(record_valid),
    .out_ready(record_ready),
    .out(record)
  );

  // Triangle setup
  logic setup_valid;
  logic setup_ready;
  logic [1:0] setup_kind;
  logic [30:0] setup_handle;
  logic [2:0][30:0] setup_edge_base;
  logic [2:0][21:0] setup_edge_dx;
  logic [2:0][21:0] setup_edge_dy;
  logic [2:0][22:0] setup_edge_rise;
  logic [44:0] setup_depth_base;
  logic [35:0] setup_depth_dx;
  logic [35:0] setup_depth_dy;
  logic [3:0] setup_tile_x_min;
  logic [3:0] setup_tile_x_max;
  logic [3:0] setup_tile_y_min;
  logic [3:0] setup_tile_y_max;
  logic back_valid;
  logic back_pop;
  back_t back;

  rop_setup u_setup (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(record_valid),
    .in_ready(record_ready),
    .in(record),
    .pending(pending),
    .stall_q(stall_q[0]),
    .fill_q(fill_q),
    .out_valid(setup_valid),
    .out_ready(setup_ready),
    .out_kind(setup_kind),
    .out_handle(setup_handle),
    .out_edge_base(setup_edge_base),
    .out_edge_dx(setup_edge_dx),
    .out_edge_dy(setup_edge_dy),
    .out_edge_rise(setup_edge_rise),
    .out_depth_base(setup_depth_base),
    .out_depth_dx(setup_depth_dx),
    .out_depth_dy(setup_depth_dy),
    .out_tile_x_min(setup_tile_x_min),
    .out_tile_x_max(setup_tile_x_max),
    .out_tile_y_min(setup_tile_y_min),
    .out_tile_y_max(setup_tile_y_max),
    .back_valid(back_valid),
    .back_pop(back_pop),
    .back(back)
  );

  // Raster
  logic tile_valid;
  logic tile_ready;
  tile_t tile;

  logic coarse_push;
  logic [1:0] coarse_kind;
  logic coarse_first;
  logic [1:0] coarse_tile_x;
  logic [1:0] coarse_tile_y;
  logic [1:0] coarse_x_first;
  logic [1:0] coarse_x_last;
  logic [1:0] coarse_y_first;
  logic [1:0] coarse_y_last;
  logic [2:0][30:0] coarse_edge;
  logic [44:0] coarse_depth;
  logic fine_space;
  logic fine_copy;
  logic [30:0] coef_handle;
  logic [2:0][21:0] coef_edge_dx;
  logic [2:0][23:0] coef_edge_dx3;
  logic [2:0][21:0] coef_edge_dy;
  logic [2:0][23:0] coef_edge_dy3;
  logic [35:0] coef_depth_dx;
  logic [37:0] coef_depth_dx3;
  logic [35:0] coef_depth_dy;
  logic [37:0] coef_depth_dy3;

  rop_raster_coarse u_raster_coarse (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .stall_q(stall_q[0]),
    .fill_q(fill_q),
    .in_valid(setup_valid),
    .in_ready(setup_ready),
    .in_kind(setup_kind),
    .in_handle(setup_handle),
    .in_edge_base(setup_edge_base),
    .in_edge_dx(setup_edge_dx),
    .in_edge_dy(setup_edge_dy),
    .in_edge_rise(setup_edge_rise),
    .in_depth_base(setup_depth_base),
    .in_depth_dx(setup_depth_dx),
    .in_depth_dy(setup_depth_dy),
    .in_tile_x_min(setup_tile_x_min),
    .in_tile_x_max(setup_tile_x_max),
    .in_tile_y_min(setup_tile_y_min),
    .in_tile_y_max(setup_tile_y_max),
    .coarse_push(coarse_push),
    .coarse_kind(coarse_kind),
    .coarse_first(coarse_first),
    .coarse_tile_x(coarse_tile_x),
    .coarse_tile_y(coarse_tile_y),
    .coarse_x_first(coarse_x_first),
    .coarse_x_last(coarse_x_last),
    .coarse_y_first(coarse_y_first),
    .coarse_y_last(coarse_y_last),
    .coarse_edge(coarse_edge),
    .coarse_depth(coarse_depth),
    .fine_space(fine_space),
    .fine_copy(fine_copy),
    .coef_handle(coef_handle),
    .coef_edge_dx(coef_edge_dx),
    .coef_edge_dx3(coef_edge_dx3),
    .coef_edge_dy(coef_edge_dy),
    .coef_edge_dy3(coef_edge_dy3),
    .coef_depth_dx(coef_depth_dx),
    .coef_depth_dx3(coef_depth_dx3),
    .coef_depth_dy(coef_depth_dy),
    .coef_depth_dy3(coef_depth_dy3)
  );

  rop_raster_fine u_raster_fine (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .stall_q(stall_q[1]),
    .fill_q(fill_q),
    .coarse_push(coarse_push),
    .coarse_kind(coarse_kind),
    .coarse_first(coarse_first),
    .coarse_tile_x(coarse_tile_x),
    .coarse_tile_y(coarse_tile_y),
    .coarse_x_first(coarse_x_first),
    .coarse_x_last(coarse_x_last),
    .coarse_y_first(coarse_y_first),
    .coarse_y_last(coarse_y_last),
    .coarse_edge(coarse_edge),
    .coarse_depth(coarse_depth),
    .coarse_space(fine_space),
    .coef_copy(fine_copy),
    .coef_handle(coef_handle),
    .coef_edge_dx(coef_edge_dx),
    .coef_edge_dx3(coef_edge_dx3),
    .coef_edge_dy(coef_edge_dy),
    .coef_edge_dy3(coef_edge_dy3),
    .coef_depth_dx(coef_depth_dx),
    .coef_depth_dx3(coef_depth_dx3),
    .coef_depth_dy(coef_depth_dy),
    .coef_depth_dy3(coef_depth_dy3),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile(tile)
  );

  // Depth
  logic vis_valid;
  vis_t vis;

  rop_depth u_depth (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .stall_q(stall_q[2]),
    .fill_q(fill_q),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile(tile),
    .vis_valid(vis_valid),
    .vis(vis)
  );

  // Quad queue and dispatch
  logic [6:0] rob_tail;
  logic alloc_valid;
  meta_t alloc_meta;

  rop_dispatch u_dispatch (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .stall_q(stall_q[3]),
    .vis_valid(vis_valid),
    .vis(vis),
    .fill_q(fill_q),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready),
    .disp_data(disp_data),
    .rob_tail(rob_tail),
    .alloc_valid(alloc_valid),
    .alloc_meta(alloc_meta)
  );

  // Reorder buffer
  logic drain_valid;
  logic drain_ready;
  meta_t drain_meta;
  logic drain_discard;
  logic [127:0] drain_color;

  rop_rob u_rob (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .alloc_valid(alloc_valid),
    .alloc_meta(alloc_meta),
    .rob_tail(rob_tail),
    .rob_almost_full(rob_almost_full),
    .shd_valid(shd_valid),
    .shd_ready(shd_ready),
    .shd_data(shd_data),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .drain_meta(drain_meta),
    .drain_discard(drain_discard),
    .drain_color(drain_color),
    .stray_count(stray_count)
  );

  // Blend and color buffer
  logic start_valid;
  logic start_ready;
  logic [17:0] start_base;
  logic beat_issue;
  logic beat_ready;
  logic beat_valid;
  logic [255:0] beat_data;

  rop_color u_color (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .drain_meta(drain_meta),
    .drain_discard(drain_discard),
    .drain_color(drain_color),
    .back_valid(back_valid),
    .back_pop(back_pop),
    .back(back),
    .color_conflict(color_conflict),
    .start_valid(start_valid),
    .start_ready(start_ready),
    .start_base(start_base),
    .beat_issue(beat_issue),
    .beat_ready(beat_ready),
    .beat_valid(beat_valid),
    .beat_data(beat_data)
  );

  // Resolve
  rop_resolve u_resolve (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .start_valid(start_valid),
    .start_ready(start_ready),
    .start_base(start_base),
    .beat_issue(beat_issue),
    .beat_ready(beat_ready),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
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
    .axi_error(axi_error)
  );

endmodule

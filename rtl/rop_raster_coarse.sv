// Coarse raster: holds the current triangle in the coefficient register and walks
// the 16x16 tiles of its bounding box row-major, one per cycle. A tile is rejected
// when some edge is negative at all of its pixel centres, which we test at the
// pixel where that edge is largest. The fine raster copies the coefficient
// register into its own when it starts on the triangle's first tile, so the
// next triangle is loaded as soon as that copy is made and the walk is done.
module rop_raster_coarse
  import rop_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic stall_q,
  input  logic fill_q,
  input  logic in_valid,
  output logic in_ready,
  input  logic [1:0] in_kind,
  input  logic [30:0] in_handle,
  input  logic [2:0][30:0] in_edge_base,
  input  logic [2:0][21:0] in_edge_dx,
  input  logic [2:0][21:0] in_edge_dy,
  input  logic [2:0][22:0] in_edge_rise,
  input  logic [44:0] in_depth_base,
  input  logic [35:0] in_depth_dx,
  input  logic [35:0] in_depth_dy,
  input  logic [3:0] in_tile_x_min,
  input  logic [3:0] in_tile_x_max,
  input  logic [3:0] in_tile_y_min,
  input  logic [3:0] in_tile_y_max,
  output logic coarse_push,
  output logic [1:0] coarse_kind,
  output logic coarse_first,
  output logic [1:0] coarse_tile_x,
  output logic [1:0] coarse_tile_y,
  output logic [1:0] coarse_x_first,
  output logic [1:0] coarse_x_last,
  output logic [1:0] coarse_y_first,
  output logic [1:0] coarse_y_last,
  output logic [2:0][30:0] coarse_edge,
  output logic [44:0] coarse_depth,
  input  logic fine_space,
  input  logic fine_copy,
  output logic [30:0] coef_handle,
  output logic [2:0][21:0] coef_edge_dx,
  output logic [2:0][23:0] coef_edge_dx3,
  output logic [2:0][21:0] coef_edge_dy,
  output logic [2:0][23:0] coef_edge_dy3,
  output logic [35:0] coef_depth_dx,
  output logic [37:0] coef_depth_dx3,
  output logic [35:0] coef_depth_dy,
  output logic [37:0] coef_depth_dy3
);

  logic advance;
  logic take;

  logic [1:0] coef_kind_q;
  logic [2:0][30:0] coef_edge_base_q;
  logic [2:0][26:0] coef_edge_reach_q;
  logic [44:0] coef_depth_base_q;
  logic [3:0] coef_x_min_q;
  logic [3:0] coef_x_max_q;
  logic [3:0] coef_y_min_q;
  logic [3:0] coef_y_max_q;
  logic [2:0][23:0] in_edge_dx3;
  logic [2:0][23:0] in_edge_dy3;
  logic [2:0][26:0] in_edge_reach;
  logic gclk_coef;

  logic active_q;
  logic [1:0] walk_x_q;
  logic [1:0] walk_y_q;
  logic walk_last_x;
  logic walk_last_y;
  logic walk_marker;
  logic issue;
  logic active_next;

  logic c1_valid_q;
  logic [1:0] c1_kind_q;
  logic [1:0] c1_tile_x_q;
  logic [1:0] c1_tile_y_q;
  logic [1:0] c1_x_first_q;
  logic [1:0] c1_x_last_q;
  logic [1:0] c1_y_first_q;
  logic [1:0] c1_y_last_q;
  logic [2:0][30:0] c1_edge_q;
  logic [44:0] c1_depth_q;
  logic [2:0][30:0] c1_edge_next;
  logic [44:0] c1_depth_next;
  logic [2:0] outside;
  logic reject;
  logic c1_leave;
  logic c1_valid_next;
  logic gclk_c1;

  logic pushed_q;
  logic copy_wait_q;
  logic copy_wait_next;

  assign advance = !stall_q && !fill_q;

  // Coefficient register
  assign take = in_valid && in_ready && advance;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      in_edge_dx3[k] = 24'($signed(in_edge_dx[k])) + 24'($signed({in_edge_dx[k], 1'b0}));
      in_edge_dy3[k] = 24'($signed(in_edge_dy[k])) + 24'($signed({in_edge_dy[k], 1'b0}));
      in_edge_reach[k] = {in_edge_rise[k], 4'b0} - 27'(in_edge_rise[k]);
    end
  end

  rop_clock_gate u_gate_coef (
    .clk(clk),
    .en(take),
    .test_en(scan_en),
    .gclk(gclk_coef)
  );

  always_ff @(posedge gclk_coef) begin
    coef_kind_q <= in_kind;
    coef_handle <= in_handle;
    coef_edge_base_q <= in_edge_base;
    coef_edge_dx <= in_edge_dx;
    coef_edge_dy <= in_edge_dy;
    coef_edge_dx3 <= in_edge_dx3;
    coef_edge_dy3 <= in_edge_dy3;
    coef_edge_reach_q <= in_edge_reach;
    coef_depth_base_q <= in_depth_base;
    coef_depth_dx <= in_depth_dx;
    coef_depth_dy <= in_depth_dy;
    coef_depth_dx3 <= 38'($signed(in_depth_dx)) + 38'($signed({in_depth_dx, 1'b0}));
    coef_depth_dy3 <= 38'($signed(in_depth_dy)) + 38'($signed({in_depth_dy, 1'b0}));
    coef_x_min_q <= in_tile_x_min;
    coef_x_max_q <= in_tile_x_max;
    coef_y_min_q <= in_tile_y_min;
    coef_y_max_q <= in_tile_y_max;
  end

  // Walk of the 16x16 tiles; a marker is one item at tile (0,0)
  assign walk_last_x = walk_x_q == coef_x_max_q[3:2];
  assign walk_last_y = walk_y_q == coef_y_max_q[3:2];
  assign walk_marker = coef_kind_q != KIND_GEOM;
  assign issue = active_q && advance && (!c1_valid_q || c1_leave);
  assign active_next = take || (active_q && !(issue && (walk_marker || (walk_last_x && walk_last_y))));

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      walk_x_q <= 2'd0;
      walk_y_q <= 2'd0;
    end else begin
      active_q <= active_next;
      if (take) begin
        walk_x_q <= in_tile_x_min[3:2];
        walk_y_q <= in_tile_y_min[3:2];
      end else if (issue) begin
        walk_x_q <= walk_last_x ? coef_x_min_q[3:2] : walk_x_q + 2'd1;
        walk_y_q <= walk_last_x ? walk_y_q + 2'd1 : walk_y_q;
      end
    end
  end

  // Values at the tile's pixel (0,0)
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      c1_edge_next[k] = coef_edge_base_q[k]
                        + 31'(edge_multiple(walk_x_q, coef_edge_dx[k], coef_edge_dx3[k]) << 4)
                        + 31'(edge_multiple(walk_y_q, coef_edge_dy[k], coef_edge_dy3[k]) << 4);
    end
  end

  assign c1_depth_next = coef_depth_base_q
                         + 45'(depth_multiple(walk_x_q, coef_depth_dx, coef_depth_dx3) << 4)
                         + 45'(depth_multiple(walk_y_q, coef_depth_dy, coef_depth_dy3) << 4);

  rop_clock_gate u_gate_c1 (
    .clk(clk),
    .en(issue),
    .test_en(scan_en),
    .gclk(gclk_c1)
  );

  always_ff @(posedge gclk_c1) begin
    c1_kind_q <= coef_kind_q;
    c1_tile_x_q <= walk_x_q;
    c1_tile_y_q <= walk_y_q;
    c1_x_first_q <= walk_x_q == coef_x_min_q[3:2] ? coef_x_min_q[1:0] : 2'd0;
    c1_x_last_q <= walk_last_x ? coef_x_max_q[1:0] : 2'd3;
    c1_y_first_q <= walk_y_q == coef_y_min_q[3:2] ? coef_y_min_q[1:0] : 2'd0;
    c1_y_last_q <= walk_last_y ? coef_y_max_q[1:0] : 2'd3;
    c1_edge_q <= c1_edge_next;
    c1_depth_q <= c1_depth_next;
  end

  // Trivial reject at each edge's largest pixel value
  function automatic logic sum_negative(input logic [30:0] a, input logic [30:0] b);
    return 1'((a + b) >> 30);
  endfunction

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      outside[k] = sum_negative(c1_edge_q[k], 31'(coef_edge_reach_q[k]));
    end
  end

  assign reject = c1_kind_q == KIND_GEOM && (|outside);
  assign c1_leave = c1_valid_q && advance && (reject || fine_space);
  assign coarse_push = c1_valid_q && advance && !reject && fine_space;
  assign c1_valid_next = issue || (c1_valid_q && !c1_leave);

  // Copy to the fine raster
  // The first tile pushed of a triangle is marked, and the register then
  // waits until the fine raster has copied it. A triangle whose tiles are all
  // rejected, and a marker, need no copy.
  assign coarse_first = !pushed_q && c1_kind_q == KIND_GEOM;
  assign copy_wait_next = (copy_wait_q || (coarse_push && coarse_first)) && !fine_copy;

  // The ready is registered: the next item is taken only when the walk and
  // the tile stage are empty and no copy is outstanding.
  always_ff @(posedge clk) begin
    if (rst) begin
      c1_valid_q <= 1'b0;
      pushed_q <= 1'b0;
      copy_wait_q <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      c1_valid_q <= c1_valid_next;
      if (take)
        pushed_q <= 1'b0;
      else if (coarse_push)
        pushed_q <= 1'b1;
      copy_wait_q <= copy_wait_next;
      in_ready <= !active_next && !c1_valid_next && !copy_wait_next;
    end
  end

  assign coarse_kind = c1_kind_q;
  assign coarse_tile_x = c1_tile_x_q;
  assign coarse_tile_y = c1_tile_y_q;
  assign coarse_x_first = c1_x_first_q;
  assign coarse_x_last = c1_x_last_q;
  assign coarse_y_first = c1_y_first_q;
  assign coarse_y_last = c1_y_last_q;
  assign coarse_edge = c1_edge_q;
  assign coarse_depth = c1_depth_q;

endmodule

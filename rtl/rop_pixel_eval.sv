// One pixel of the fine raster's 4x4 tile: edge tests and depth interpolation.
// The values at the start of the pixel's row come from the fine raster's row
// register and the column steps from the coefficient register. Coverage and the
// depth sum are registered here, and the depth code is clamped on the way out.
module rop_pixel_eval
  import rop_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic clk,
  input  logic scan_en,
  input  logic advance,
  input  logic [2:0][30:0] row_edge,
  input  logic [44:0] row_depth,
  input  logic [2:0][21:0] edge_dx,
  input  logic [2:0][23:0] edge_dx3,
  input  logic [35:0] depth_dx,
  input  logic [37:0] depth_dx3,
  output logic covered,
  output logic [23:0] depth
);

  logic [2:0] edge_pass;
  logic [33:0] depth_sum;
  logic gclk;
  logic covered_q;
  logic [33:0] depth_sum_q;

  function automatic logic sum_negative(input logic [30:0] a, input logic [30:0] b);
    return 1'((a + b) >> 30);
  endfunction

  // Bits below 2^11 never reach the code, so only the upper bits are kept.
  function automatic logic [33:0] upper_sum(input logic [44:0] a, input logic [44:0] b);
    return 34'((a + b) >> 11);
  endfunction

  // Edge tests at the pixel centre
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      edge_pass[k] = !sum_negative(row_edge[k], edge_multiple(2'(COLUMN), edge_dx[k], edge_dx3[k]));
    end
  end

  // Depth sum, already offset by half a code for rounding
  assign depth_sum = upper_sum(row_depth, depth_multiple(2'(COLUMN), depth_dx, depth_dx3));

  rop_clock_gate u_gate (
    .clk(clk),
    .en(advance),
    .test_en(scan_en),
    .gclk(gclk)
  );

  always_ff @(posedge gclk) begin
    covered_q <= &edge_pass;
    depth_sum_q <= depth_sum;
  end

  // Clamp to the 24-bit code
  always_comb begin
    if (depth_sum_q[33])
      depth = '0;
    else if (|depth_sum_q[32:24])
      depth = '1;
    else
      depth = depth_sum_q[23:0];
  end

  assign covered = covered_q;

endmodule

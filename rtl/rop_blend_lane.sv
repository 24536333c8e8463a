// One blend pixel lane: four channels, source and destination products, saturating sum
module rop_blend_lane (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        load_source,
  input  logic [31:0] source,
  input  logic [7:0]  source_factor,
  input  logic [7:0]  destination_factor,

  input  logic        load_destination,
  input  logic [31:0] destination,

  input  logic        load_sum,
  output logic [31:0] result
);

  // x*y/255 rounded to nearest, exact for all 8-bit x and y
  function automatic logic [7:0] scale(input logic [7:0] x, input logic [7:0] y);
    logic [15:0] product;
    product = {8'd0, x} * {8'd0, y} + 16'd128;
    return 8'((product + {8'd0, product[15:8]}) >> 8);
  endfunction

  // Source stage
  logic        source_clk;
  logic [31:0] source_q;
  logic [7:0]  source_factor_q;
  logic [7:0]  destination_factor_a;

  rop_clock_gate source_gate (
    .clk     (clk),
    .en      (load_source),
    .test_en (scan_en),
    .gclk    (source_clk)
  );

  always_ff @(posedge source_clk) begin
    source_q <= source;
    source_factor_q <= source_factor;
    destination_factor_a <= destination_factor;
  end

  logic [31:0] source_product;

  for (genvar c = 0; c < 4; c++) begin : g_source
    assign source_product[8*c+:8] = scale(source_q[8*c+:8], source_factor_q);
  end

  // Destination stage
  logic        destination_clk;
  logic [31:0] source_product_b;
  logic [31:0] destination_q;
  logic [7:0]  destination_factor_b;

  rop_clock_gate destination_gate (
    .clk     (clk),
    .en      (load_destination),
    .test_en (scan_en),
    .gclk    (destination_clk)
  );

  always_ff @(posedge destination_clk) begin
    source_product_b <= source_product;
    destination_q <= destination;
    destination_factor_b <= destination_factor_a;
  end

  logic [31:0] destination_product;

  for (genvar c = 0; c < 4; c++) begin : g_destination
    assign destination_product[8*c+:8] = scale(destination_q[8*c+:8], destination_factor_b);
  end

  // Sum stage
  logic        sum_clk;
  logic [31:0] source_product_c;
  logic [31:0] destination_product_c;

  rop_clock_gate sum_gate (
    .clk     (clk),
    .en      (load_sum),
    .test_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    source_product_c <= source_product_b;
    destination_product_c <= destination_product;
  end

  for (genvar c = 0; c < 4; c++) begin : g_sum
    logic [8:0] sum;

    assign sum = {1'b0, source_product_c[8*c+:8]} + {1'b0, destination_product_c[8*c+:8]};
    assign result[8*c+:8] = sum[8] ? 8'hFF : sum[7:0];
  end

endmodule

// Latch-based clock gate, mapped to the ICG cell in synthesis
module rop_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  logic enable_latch;

  always_latch begin
    if (!clk)
      enable_latch = en | test_en;
  end

  assign gclk = clk & enable_latch;

endmodule

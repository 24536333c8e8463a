// Clock gate as the kit's integrated cell, read by synthesis in place of rtl/rop_clock_gate.sv
module rop_clock_gate (
  input  clk,
  input  en,
  input  test_en,
  output gclk
);

  ICGx2_ASAP7_75t_R icg (
    .CLK  (clk),
    .ENA  (en),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule

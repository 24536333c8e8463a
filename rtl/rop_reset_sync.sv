// Core reset synchronizer, asserted asynchronously and released on clk
module rop_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic meta;
  logic released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  assign rst = !released;

endmodule

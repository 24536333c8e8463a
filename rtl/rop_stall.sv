// Registered stall, replicated so that each copy can sit near its loads
module rop_stall
  import rop_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic disp_valid,
  input  logic disp_ready,
  input  logic rob_almost_full,
  input  logic color_conflict,
  output logic [STALL_COPIES-1:0] stall_q
);

  logic stall_next;

  // Dispatch backpressure is a quad held at the port. disp_ready low with the
  // port register empty is no stall source, so that disp_valid never waits
  // for disp_ready and a shader cluster may wait for disp_valid.
  assign stall_next = (disp_valid && !disp_ready) || rob_almost_full || color_conflict;

  // Equal copies
  // Synthesis would merge equal registers into one, so every copy is kept.
  for (genvar c = 0; c < STALL_COPIES; c++) begin : g_copy
    (* keep *) logic copy_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        copy_q <= 1'b1;
      end else begin
        copy_q <= stall_next;
      end
    end

    assign stall_q[c] = copy_q;
  end

endmodule

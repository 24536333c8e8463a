`timescale 1ns/1ps
// Binning unit: sends the queued primitive words
module rop_tb_binner (
  input  logic        clk,
  input  logic        rst_n,
  output logic        prim_valid,
  output logic        prim_last,
  output logic [63:0] prim_data,
  input  logic        prim_ready
);

  import rop_pkg::*;
  import rop_scoreboard_pkg::*;

  logic [64:0] word;
  bit header_next = 1;

  initial begin
    prim_valid = 0;
    prim_last = 0;
    prim_data = '0;
    binner_holding = 0;
    header_next = 1;
    forever begin
      @(posedge clk);

      // Transfer
      if (!rst_n) begin
        binner_holding = 0;
        header_next = 1;
      end else if (prim_valid && prim_ready) begin
        binner_holding = 0;
        last_progress = cycle;
        if (first_word_cycle < 0)
          first_word_cycle = cycle;
        if (header_next && word[1:0] == KIND_BIN_START)
          bin_start_accept_cycle = cycle;
        header_next = word[64];
      end

      // Next word; the binning unit holds its outputs in reset
      #(0.25 * clk_period_ns);
      if (rst_n && !binner_holding && prim_words.size() != 0 && !chance(prim_gap_pct)) begin
        word = prim_words.pop_front();
        binner_holding = 1;
      end
      prim_valid = binner_holding && rst_n;
      prim_last = binner_holding ? word[64] : 1'b0;
      prim_data = binner_holding ? word[63:0] : {$urandom, $urandom};
    end
  end

endmodule

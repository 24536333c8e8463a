// One byte lane of the depth buffer: macro, new bytes, byte compare and select.
module rop_depth_slice (
  input  logic clk,
  input  logic scan_en,
  input  logic load,
  input  logic [127:0] load_data,
  input  logic mem_ce,
  input  logic mem_we,
  input  logic [7:0] mem_addr,
  input  logic [15:0] pass,
  output logic [15:0] byte_less,
  output logic [15:0] byte_equal
);

  logic load_clk;
  logic [127:0] new_q;
  logic [127:0] old_data;
  logic [127:0] write_data;

  // New bytes of the tile
  rop_clock_gate u_new_gate (
    .clk(clk),
    .en(load),
    .test_en(scan_en),
    .gclk(load_clk)
  );

  always_ff @(posedge load_clk) begin
    new_q <= load_data;
  end

  // Byte lane macro
  rop_sram_sp u_bank (
    .clk(clk),
    .ce(mem_ce),
    .we(mem_we),
    .addr(mem_addr),
    .wdata(write_data),
    .rdata(old_data)
  );

  // The old byte arrives about 220 ps into the cycle, so we compare with a
  // two-bit, nibble, byte tree of less and equal terms instead of a subtractor.
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      logic [7:0] new_byte;
      logic [7:0] old_byte;
      logic [7:0] bit_less;
      logic [7:0] bit_equal;
      logic [3:0] pair_less;
      logic [3:0] pair_equal;
      logic [1:0] nibble_less;
      logic [1:0] nibble_equal;

      new_byte = new_q[8*p +: 8];
      old_byte = old_data[8*p +: 8];

      bit_less = ~new_byte & old_byte;
      bit_equal = ~(new_byte ^ old_byte);

      for (int i = 0; i < 4; i++) begin
        pair_less[i] = bit_less[2*i+1] | (bit_equal[2*i+1] & bit_less[2*i]);
        pair_equal[i] = bit_equal[2*i+1] & bit_equal[2*i];
      end

      for (int i = 0; i < 2; i++) begin
        nibble_less[i] = pair_less[2*i+1] | (pair_equal[2*i+1] & pair_less[2*i]);
        nibble_equal[i] = pair_equal[2*i+1] & pair_equal[2*i];
      end

      byte_less[p] = nibble_less[1] | (nibble_equal[1] & nibble_less[0]);
      byte_equal[p] = nibble_equal[1] & nibble_equal[0];
    end
  end

  // Select for write-back
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      write_data[8*p +: 8] = pass[p] ? new_q[8*p +: 8] : old_data[8*p +: 8];
    end
  end

endmodule

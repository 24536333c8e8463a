// Blend: read-modify-write of one color bank word per quad.
// The color unit issues a quad when its bank read goes out. The destination
// word arrives one cycle later, and BLEND_LANES pixel lanes form the source
// and destination products and their saturated sum. With four lanes a quad
// per cycle is written back three cycles after its read. With two lanes the
// quad takes two passes through the lanes and is written back after five
// cycles. Both latencies are odd, so a stream of full tiles, which visits the
// banks in turn, never meets its own write-back. A write-back that meets the
// head quad's read of the same bank waits in a one-entry buffer and goes to
// its bank on the next cycle that bank is free. Uncovered pixels get the
// factors ZERO and ONE, which write the destination back unchanged.
module rop_blend
  import rop_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic [1:0]        src_factor,
  input  logic [1:0]        dst_factor,

  input  logic              quad_valid,
  input  logic [1:0]        quad_bank,
  input  logic [7:0]        quad_addr,
  input  logic [3:0]        quad_coverage,
  input  logic [127:0]      quad_color,
  output logic              conflict,
  output logic              lane_busy,
  output logic              empty,
  input  logic              issue,

  input  logic [3:0][127:0] bank_rdata,

  output logic              write_valid,
  output logic [1:0]        write_bank,
  output logic [7:0]        write_addr,
  output logic [127:0]      write_data,
  output logic              write_parked,

  output logic              flush_valid,
  output logic [1:0]        flush_bank,
  output logic [7:0]        flush_addr,
  output logic [127:0]      flush_data
);

  localparam int LANES = BLEND_LANES;
  localparam int LATENCY = (LANES == 4) ? 3 : 5;

  function automatic logic [7:0] factor(input logic [1:0] select, input logic [7:0] alpha);
    case (select)
      FACTOR_ZERO: factor = 8'd0;
      FACTOR_ONE: factor = 8'd255;
      FACTOR_SRC_ALPHA: factor = alpha;
      default: factor = ~alpha;
    endcase
  endfunction

  // Quads in flight, by cycles since the read
  logic [LATENCY-1:0]      age_valid;
  logic [LATENCY-1:0][1:0] age_bank;
  logic [LATENCY-1:0][7:0] age_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      age_valid <= '0;
    end else begin
      age_valid <= {age_valid[LATENCY-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    age_bank <= {age_bank[LATENCY-2:0], quad_bank};
    age_addr <= {age_addr[LATENCY-2:0], quad_addr};
  end

  // Hazards of the head quad
  logic [LATENCY-1:0] address_match;
  logic               retire_valid;
  logic [127:0]       retire_data;
  logic               retire_hit;
  logic               pending_valid;
  logic [1:0]         pending_bank;
  logic [7:0]         pending_addr;
  logic [127:0]       pending_data;
  logic               pending_hit;
  logic               pending_match;
  logic               hold;

  for (genvar k = 0; k < LATENCY; k++) begin : g_match
    assign address_match[k] = age_valid[k] && (age_bank[k] == quad_bank) && (age_addr[k] == quad_addr);
  end

  assign retire_valid = age_valid[LATENCY-1];
  assign retire_hit = retire_valid && (age_bank[LATENCY-1] == quad_bank);
  assign pending_hit = pending_valid && (pending_bank == quad_bank);
  assign pending_match = pending_hit && (pending_addr == quad_addr);

  // A later quad of the buffered address waits for the buffer to reach the bank
  assign conflict = (|address_match) || pending_match || (retire_hit && pending_hit);
  assign empty = !(|age_valid) && !pending_valid;

  // Bank ports
  // The head's bank is held for its read from register compares alone, so the
  // bank address selects do not wait for the issue decision.
  assign hold = quad_valid && !pending_match && !(retire_hit && (pending_hit || address_match[LATENCY-1]));

  logic park;

  assign park = retire_valid && hold && (age_bank[LATENCY-1] == quad_bank);

  assign write_valid = retire_valid;
  assign write_parked = park;
  assign write_bank = age_bank[LATENCY-1];
  assign write_addr = age_addr[LATENCY-1];
  assign write_data = retire_data;

  assign flush_valid = pending_valid && !(hold && pending_hit) && !(retire_valid && (age_bank[LATENCY-1] == pending_bank));
  assign flush_bank = pending_bank;
  assign flush_addr = pending_addr;
  assign flush_data = pending_data;

  // Write-back buffer
  always_ff @(posedge clk) begin
    if (rst)
      pending_valid <= 1'b0;
    else if (park)
      pending_valid <= 1'b1;
    else if (flush_valid)
      pending_valid <= 1'b0;
  end

  logic pending_clk;

  rop_clock_gate pending_gate (
    .clk     (clk),
    .en      (park),
    .test_en (scan_en),
    .gclk    (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_bank <= age_bank[LATENCY-1];
    pending_addr <= age_addr[LATENCY-1];
    pending_data <= retire_data;
  end

  // Per-pixel factors
  logic [3:0][7:0] source_factor;
  logic [3:0][7:0] destination_factor;

  for (genvar p = 0; p < 4; p++) begin : g_factor
    logic [7:0] alpha;

    assign alpha = quad_color[32*p+24+:8];
    assign source_factor[p] = quad_coverage[p] ? factor(src_factor, alpha) : 8'd0;
    assign destination_factor[p] = quad_coverage[p] ? factor(dst_factor, alpha) : 8'd255;
  end

  logic [127:0] destination_word;

  assign destination_word = bank_rdata[age_bank[0]];

  if (LANES == 4) begin : g_full
    assign lane_busy = 1'b0;

    for (genvar p = 0; p < 4; p++) begin : g_lane
      rop_blend_lane lane (
        .clk                (clk),
        .scan_en            (scan_en),
        .load_source        (issue),
        .source             (quad_color[32*p+:32]),
        .source_factor      (source_factor[p]),
        .destination_factor (destination_factor[p]),
        .load_destination   (age_valid[0]),
        .destination        (destination_word[32*p+:32]),
        .load_sum           (age_valid[1]),
        .result             (retire_data[32*p+:32])
      );
    end
  end else begin : g_half
    // Second pass, pixels 2 and 3
    logic            hold_source_clk;
    logic [63:0]     hold_source;
    logic [1:0][7:0] hold_source_factor;
    logic [1:0][7:0] hold_destination_factor;

    rop_clock_gate hold_source_gate (
      .clk     (clk),
      .en      (issue),
      .test_en (scan_en),
      .gclk    (hold_source_clk)
    );

    always_ff @(posedge hold_source_clk) begin
      hold_source <= quad_color[127:64];
      hold_source_factor <= source_factor[3:2];
      hold_destination_factor <= destination_factor[3:2];
    end

    logic        hold_destination_clk;
    logic [63:0] hold_destination;

    rop_clock_gate hold_destination_gate (
      .clk     (clk),
      .en      (age_valid[0]),
      .test_en (scan_en),
      .gclk    (hold_destination_clk)
    );

    always_ff @(posedge hold_destination_clk) begin
      hold_destination <= destination_word[127:64];
    end

    assign lane_busy = age_valid[0];

    // Lane passes
    logic        second_source;
    logic        second_destination;
    logic [63:0] lane_result;

    assign second_source = age_valid[0];
    assign second_destination = age_valid[1];

    for (genvar p = 0; p < 2; p++) begin : g_lane
      rop_blend_lane lane (
        .clk                (clk),
        .scan_en            (scan_en),
        .load_source        (issue || age_valid[0]),
        .source             (second_source ? hold_source[32*p+:32] : quad_color[32*p+:32]),
        .source_factor      (second_source ? hold_source_factor[p] : source_factor[p]),
        .destination_factor (second_source ? hold_destination_factor[p] : destination_factor[p]),
        .load_destination   (age_valid[0] || age_valid[1]),
        .destination        (second_destination ? hold_destination[32*p+:32] : destination_word[32*p+:32]),
        .load_sum           (age_valid[1] || age_valid[2]),
        .result             (lane_result[32*p+:32])
      );
    end

    // Result word, written back from a register
    logic low_clk;
    logic high_clk;

    rop_clock_gate low_gate (
      .clk     (clk),
      .en      (age_valid[2]),
      .test_en (scan_en),
      .gclk    (low_clk)
    );

    rop_clock_gate high_gate (
      .clk     (clk),
      .en      (age_valid[3]),
      .test_en (scan_en),
      .gclk    (high_clk)
    );

    logic [63:0] result_low;
    logic [63:0] result_high;

    always_ff @(posedge low_clk) begin
      result_low <= lane_result;
    end

    always_ff @(posedge high_clk) begin
      result_high <= lane_result;
    end

    assign retire_data = {result_high, result_low};
  end

endmodule

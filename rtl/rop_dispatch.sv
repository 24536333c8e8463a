// Quad queue and dispatch. Depth pushes visible tiles and bin markers into an
// eight-entry queue without backpressure, so fill_q holds depth read issue
// early enough that every item still in flight fits. The head tile is split
// into its visible quads, one per pop, each popped quad taking the reorder
// tail as its tag and loading the disp port register. A marker pop allocates
// a reorder entry and is never sent.
module rop_dispatch
  import rop_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic stall_q,
  input  logic vis_valid,
  input  vis_t vis,
  output logic fill_q,
  output logic disp_valid,
  input  logic disp_ready,
  output logic [63:0] disp_data,
  input  logic [6:0] rob_tail,
  output logic alloc_valid,
  output meta_t alloc_meta
);

  localparam int QUEUE_SIZE = 8;

  // fill_q follows the level one edge late, and depth issues at most every
  // second edge and pushes two edges after its issue. So an issue that still
  // sees fill_q low can find six entries full and two items in flight, which
  // fills the queue exactly.
  localparam logic [3:0] HIGH_WATER = 4'd7;

  vis_t entry [QUEUE_SIZE];
  logic [2:0] write_ptr_q;
  logic [2:0] read_ptr_q;
  logic [3:0] level_q;
  logic [3:0] done_q;

  logic push;
  logic pop;
  logic pop_quad;
  logic pop_entry;
  logic head_is_geom;
  logic last_quad;
  logic [1:0] quad;
  logic [3:0] quad_visible;
  logic [3:0] remaining;
  logic [3:0][3:0] quad_coverage;
  vis_t head;

  // Queue write
  assign push = vis_valid;

  for (genvar i = 0; i < QUEUE_SIZE; i++) begin : g_entry
    logic entry_clk;

    rop_clock_gate u_entry_gate (
      .clk(clk),
      .en(push && write_ptr_q == 3'(i)),
      .test_en(scan_en),
      .gclk(entry_clk)
    );

    vis_t value_q;

    always_ff @(posedge entry_clk) begin
      value_q <= vis;
    end

    assign entry[i] = value_q;
  end

  // Quads of the head tile
  assign head = entry[read_ptr_q];
  assign head_is_geom = head.kind == KIND_GEOM;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int b = 0; b < 4; b++) begin
        quad_coverage[q][b] = head.mask[4 * (2 * (q >> 1) + (b >> 1)) + 2 * (q & 1) + (b & 1)];
      end
      quad_visible[q] = quad_coverage[q] != 4'd0;
    end
  end

  assign remaining = quad_visible & ~done_q;

  always_comb begin
    if (remaining[0]) begin
      quad = 2'd0;
    end else if (remaining[1]) begin
      quad = 2'd1;
    end else if (remaining[2]) begin
      quad = 2'd2;
    end else begin
      quad = 2'd3;
    end
  end

  assign last_quad = (remaining & (remaining - 4'd1)) == 4'd0;

  // Pop
  assign pop = !stall_q && level_q != 4'd0 && (!disp_valid || disp_ready);
  assign pop_quad = pop && head_is_geom;
  assign pop_entry = pop && (!head_is_geom || last_quad);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr_q <= 3'd0;
      read_ptr_q <= 3'd0;
      level_q <= 4'd0;
      done_q <= 4'd0;
      fill_q <= 1'b0;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + 3'd1;
      end
      if (pop_entry) begin
        read_ptr_q <= read_ptr_q + 3'd1;
        done_q <= 4'd0;
      end else if (pop_quad) begin
        done_q[quad] <= 1'b1;
      end
      level_q <= level_q + 4'(push) - 4'(pop_entry);
      fill_q <= level_q >= HIGH_WATER;
    end
  end

  // Reorder allocation
  assign alloc_valid = pop;
  assign alloc_meta.kind = head.kind;
  assign alloc_meta.bin = head.bin;
  assign alloc_meta.tile_y = head.tile_y;
  assign alloc_meta.tile_x = head.tile_x;
  assign alloc_meta.quad = quad;
  assign alloc_meta.coverage = quad_coverage[quad];

  // Port register
  // It sits outside the stall-gated stages: it loads only on a quad pop and
  // its valid clears on the handshake, so a quad is never sent twice or lost.
  always_ff @(posedge clk) begin
    if (rst) begin
      disp_valid <= 1'b0;
    end else begin
      disp_valid <= pop_quad || (disp_valid && !disp_ready);
    end
  end

  logic disp_clk;

  rop_clock_gate u_disp_gate (
    .clk(clk),
    .en(pop_quad),
    .test_en(scan_en),
    .gclk(disp_clk)
  );

  always_ff @(posedge disp_clk) begin
    disp_data[6:0] <= rob_tail;
    disp_data[17:7] <= {head.bin.bin_x, head.tile_x, quad[0]};
    disp_data[28:18] <= {head.bin.bin_y, head.tile_y, quad[1]};
    disp_data[32:29] <= quad_coverage[quad];
    disp_data[63:33] <= head.handle;
  end

  // Queue and port checks
  a_no_overflow: assert property (@(posedge clk) disable iff (rst)
    !(push && level_q == 4'(QUEUE_SIZE)));
  a_port_stable: assert property (@(posedge clk) disable iff (rst)
    disp_valid && !disp_ready |=> disp_valid && $stable(disp_data));

endmodule

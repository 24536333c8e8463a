// Quad queue and dispatch. Depth pushes visible tiles and bin markers into a
// 16-entry queue without backpressure, so fill_q holds depth read issue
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

  // The queue holds enough full tiles to cover a run of hidden tiles, which
  // depth tests at one per two cycles without pushing anything.
  localparam int QUEUE_SIZE = 16;
  localparam int POINTER_BITS = $clog2(QUEUE_SIZE);

  // fill_q follows the level one edge late, and depth issues at most every
  // second edge and pushes two edges after its issue. So an issue that still
  // sees fill_q low can find all but two entries full and two items in
  // flight, which fills the queue exactly.
  localparam logic [POINTER_BITS:0] HIGH_WATER = (POINTER_BITS + 1)'(QUEUE_SIZE - 1);

  vis_t entry [QUEUE_SIZE];
  logic [3:0] entry_visible [QUEUE_SIZE];
  logic [POINTER_BITS-1:0] write_ptr_q;
  logic [POINTER_BITS-1:0] read_ptr_q;
  logic [POINTER_BITS:0] level_q;
  logic [POINTER_BITS:0] level_up;
  logic [POINTER_BITS:0] level_down;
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
  logic [3:0] vis_visible;
  vis_t head;

  function automatic logic [3:0] quad_bits(input logic [15:0] mask, input int q);
    logic [3:0] bits;
    for (int b = 0; b < 4; b++) begin
      bits[b] = mask[4 * (2 * (q >> 1) + (b >> 1)) + 2 * (q & 1) + (b & 1)];
    end
    return bits;
  endfunction

  // Queue write
  // Each entry also keeps which of its quads are visible, so that the pop
  // decision does not wait for the reduction behind the head select.
  assign push = vis_valid;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      vis_visible[q] = quad_bits(vis.mask, q) != 4'd0;
    end
  end

  for (genvar i = 0; i < QUEUE_SIZE; i++) begin : g_entry
    logic entry_clk;

    rop_clock_gate u_entry_gate (
      .clk(clk),
      .en(push && write_ptr_q == POINTER_BITS'(i)),
      .test_en(scan_en),
      .gclk(entry_clk)
    );

    vis_t value_q;
    logic [3:0] visible_q;

    always_ff @(posedge entry_clk) begin
      value_q <= vis;
      visible_q <= vis_visible;
    end

    assign entry[i] = value_q;
    assign entry_visible[i] = visible_q;
  end

  // Quads of the head tile
  assign head = entry[read_ptr_q];
  assign head_is_geom = head.kind == KIND_GEOM;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quad_coverage[q] = quad_bits(head.mask, q);
    end
  end

  assign quad_visible = entry_visible[read_ptr_q];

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
  // The last-quad decision comes through the head select, so both neighbours
  // of the level are formed ahead and the pop only chooses between them.
  assign level_up = level_q + 1'b1;
  assign level_down = level_q - 1'b1;
  assign pop = !stall_q && level_q != '0 && (!disp_valid || disp_ready);
  assign pop_quad = pop && head_is_geom;
  assign pop_entry = pop && (!head_is_geom || last_quad);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      level_q <= '0;
      done_q <= 4'd0;
      fill_q <= 1'b0;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + 1'b1;
      end
      if (pop_entry) begin
        read_ptr_q <= read_ptr_q + 1'b1;
        done_q <= 4'd0;
      end else if (pop_quad) begin
        done_q[quad] <= 1'b1;
      end
      if (push && !pop_entry) begin
        level_q <= level_up;
      end else if (pop_entry && !push) begin
        level_q <= level_down;
      end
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
    !(push && level_q == (POINTER_BITS + 1)'(QUEUE_SIZE)));
  a_port_stable: assert property (@(posedge clk) disable iff (rst)
    disp_valid && !disp_ready |=> disp_valid && $stable(disp_data));
  a_port_fills: assert property (@(posedge clk) disable iff (rst)
    !disp_valid && level_q != '0 && !stall_q |-> pop);

endmodule

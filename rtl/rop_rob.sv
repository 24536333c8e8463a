// Reorder buffer of 128 entries. Dispatch takes the tail as the tag of every
// popped quad or marker, and the entry's metadata and flags are written one
// edge later. A shaded return writes its colors at its tag if that tag is
// outstanding, and is otherwise dropped and counted. The drain presents the
// head entry once it has returned, in issue order, reading the macros one edge
// ahead of the output.
module rop_rob
  import rop_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic alloc_valid,
  input  meta_t alloc_meta,
  output logic [6:0] rob_tail,
  output logic rob_almost_full,
  input  logic shd_valid,
  output logic shd_ready,
  input  logic [135:0] shd_data,
  output logic drain_valid,
  input  logic drain_ready,
  output meta_t drain_meta,
  output logic drain_discard,
  output logic [127:0] drain_color,
  output logic [7:0] stray_count
);

  localparam int ENTRIES = 128;

  // The count takes in an allocation one edge after its pop, and the stall
  // acts one edge after the count reaches the mark. So two more pops can
  // follow, and the mark is two below the size.
  localparam logic [7:0] ALMOST_FULL = 8'd126;

  logic [6:0] tail_q;
  logic alloc_valid_q;
  logic [6:0] alloc_tag_q;
  meta_t alloc_meta_q;
  logic [6:0] head_q;
  logic [7:0] count_q;
  logic [ENTRIES-1:0] outstanding_q;
  logic [ENTRIES-1:0] returned_q;
  logic [ENTRIES-1:0] discard_q;

  logic return_valid_q;
  logic [6:0] return_tag_q;
  logic return_discard_q;
  logic [127:0] return_color_q;

  logic alloc_quad;
  logic return_hit;
  logic stray;
  logic advance;
  logic [6:0] read_addr;
  logic read_enable;

  // Allocation
  // Only the tail follows the pop in its own cycle. The pop depends on
  // disp_ready, which arrives late, so the allocation is registered before
  // it reaches the count, the flags and the metadata macro.
  assign rob_tail = tail_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_q <= 7'd0;
      alloc_valid_q <= 1'b0;
    end else begin
      if (alloc_valid) begin
        tail_q <= tail_q + 7'd1;
      end
      alloc_valid_q <= alloc_valid;
    end
  end

  logic alloc_clk;

  rop_clock_gate u_alloc_gate (
    .clk(clk),
    .en(alloc_valid),
    .test_en(scan_en),
    .gclk(alloc_clk)
  );

  always_ff @(posedge alloc_clk) begin
    alloc_tag_q <= tail_q;
    alloc_meta_q <= alloc_meta;
  end

  assign alloc_quad = alloc_meta_q.kind == KIND_GEOM;

  // Occupancy
  logic count_clk;

  rop_clock_gate u_count_gate (
    .clk(clk),
    .en(alloc_valid_q || advance || rst),
    .test_en(scan_en),
    .gclk(count_clk)
  );

  // Both neighbours of the count are formed ahead, so that the late
  // allocation and drain only choose between them.
  logic [7:0] count_up;
  logic [7:0] count_down;

  assign count_up = count_q + 8'd1;
  assign count_down = count_q - 8'd1;

  always_ff @(posedge count_clk) begin
    if (rst) begin
      count_q <= 8'd0;
    end else if (alloc_valid_q && !advance) begin
      count_q <= count_up;
    end else if (advance && !alloc_valid_q) begin
      count_q <= count_down;
    end
  end

  assign rob_almost_full = count_q >= ALMOST_FULL;

  // Return port register
  // The return is registered at the port, so the outstanding check and the
  // flag and color writes of one return all happen in the following cycle.
  assign shd_ready = !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid_q <= 1'b0;
    end else begin
      return_valid_q <= shd_valid;
    end
  end

  logic return_clk;

  rop_clock_gate u_return_gate (
    .clk(clk),
    .en(shd_valid),
    .test_en(scan_en),
    .gclk(return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_tag_q <= shd_data[6:0];
    return_discard_q <= shd_data[7];
    return_color_q <= shd_data[135:8];
  end

  assign return_hit = return_valid_q && outstanding_q[return_tag_q];
  assign stray = return_valid_q && !outstanding_q[return_tag_q];

  // Stray count
  logic stray_clk;

  rop_clock_gate u_stray_gate (
    .clk(clk),
    .en((stray && stray_count != 8'hff) || rst),
    .test_en(scan_en),
    .gclk(stray_clk)
  );

  always_ff @(posedge stray_clk) begin
    if (rst) begin
      stray_count <= 8'd0;
    end else begin
      stray_count <= stray_count + 8'd1;
    end
  end

  // Entry flags
  // Allocation, return and drain never meet on one entry: a return needs an
  // outstanding entry, a drain a returned one, and the tail is free unless
  // the buffer is full, when nothing allocates.
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding_q <= '0;
      returned_q <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (alloc_valid_q && alloc_tag_q == 7'(i)) begin
          outstanding_q[i] <= alloc_quad;
          returned_q[i] <= !alloc_quad;
        end else if (return_hit && return_tag_q == 7'(i)) begin
          outstanding_q[i] <= 1'b0;
          returned_q[i] <= 1'b1;
        end else if (advance && head_q == 7'(i)) begin
          returned_q[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (alloc_valid_q && alloc_tag_q == 7'(i)) begin
        discard_q[i] <= 1'b0;
      end else if (return_hit && return_tag_q == 7'(i)) begin
        discard_q[i] <= return_discard_q;
      end
    end
  end

  // Drain read
  // We read the entry that the output shows in the next cycle, and read it
  // again while the output waits, so the output never relies on the macro
  // holding its data. An entry is read only once its returned flag is set,
  // an edge after its last write. The entry after the head has a register of
  // its own, so drain_ready only chooses between two addresses and flags.
  logic [6:0] head_next_q;
  logic head_returned;
  logic next_returned;

  assign advance = drain_valid && drain_ready;
  assign head_returned = returned_q[head_q];
  assign next_returned = returned_q[head_next_q];
  assign read_addr = advance ? head_next_q : head_q;
  assign read_enable = advance ? next_returned : head_returned;

  logic head_clk;

  rop_clock_gate u_head_gate (
    .clk(clk),
    .en(advance || rst),
    .test_en(scan_en),
    .gclk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (rst) begin
      head_q <= 7'd0;
      head_next_q <= 7'd1;
    end else begin
      head_q <= head_next_q;
      head_next_q <= head_next_q + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= read_enable;
    end
  end

  // The flag is read only for a returned entry, so an entry whose discard
  // flag was never written shows 0.
  logic read_discard;

  assign read_discard = advance ? discard_q[head_next_q] : discard_q[head_q];

  always_ff @(posedge clk) begin
    drain_discard <= read_enable && read_discard;
  end

  // Metadata macro
  logic [63:0] meta_read;
  logic [63 - $bits(meta_t):0] meta_unused;

  rop_sram_1r1w u_meta (
    .clk(clk),
    .ren(read_enable),
    .raddr(read_addr),
    .rdata(meta_read),
    .wen(alloc_valid_q),
    .waddr(alloc_tag_q),
    .wdata({{(64 - $bits(meta_t)){1'b0}}, alloc_meta_q})
  );

  assign drain_meta = meta_read[$bits(meta_t)-1:0];
  assign meta_unused = meta_read[63:$bits(meta_t)];

  // Color macros, pixels 0 and 1, then 2 and 3
  for (genvar m = 0; m < 2; m++) begin : g_color
    rop_sram_1r1w u_color (
      .clk(clk),
      .ren(read_enable),
      .raddr(read_addr),
      .rdata(drain_color[64*m +: 64]),
      .wen(return_hit),
      .waddr(return_tag_q),
      .wdata(return_color_q[64*m +: 64])
    );
  end

  // Buffer checks
  a_alloc_not_full: assert property (@(posedge clk) disable iff (rst)
    alloc_valid |-> count_q + 8'(alloc_valid_q) != 8'(ENTRIES));
  a_meta_read_write: assert property (@(posedge clk) disable iff (rst)
    !(read_enable && alloc_valid_q && read_addr == alloc_tag_q));
  a_color_read_write: assert property (@(posedge clk) disable iff (rst)
    !(read_enable && return_hit && read_addr == return_tag_q));

endmodule

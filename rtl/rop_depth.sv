// Depth test of one 4x4 tile every two cycles against the bin's depth buffer.
// A tile's read is issued on one edge, and on the next edge its compare,
// select and write-back complete, with each of the three slices comparing its
// own byte of every pixel. A bin start latches the front state and, if it
// clears, then writes the clear depth into all 256 words before the next
// tile's read. Bin markers and tiles with a visible pixel are pushed in order
// into the quad queue, each two edges after its issue.
module rop_depth
  import rop_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic stall_q,
  input  logic fill_q,
  input  logic tile_valid,
  output logic tile_ready,
  input  tile_t tile,
  output logic vis_valid,
  output vis_t vis
);

  logic compare_q;
  logic clear_q;
  logic [7:0] clear_count_q;
  logic depth_write_q;
  logic [2:0] depth_func_q;

  logic [1:0] item_kind_q;
  logic [30:0] item_handle_q;
  bin_t item_bin_q;
  logic [3:0] item_tile_y_q;
  logic [3:0] item_tile_x_q;
  logic [15:0] pass_less_q;
  logic [15:0] pass_equal_q;
  logic [15:0] pass_greater_q;

  logic accept;
  logic read_issue;
  logic clear_start;
  logic front_load;
  logic slice_load;
  logic write_tile;
  logic clear_last;
  logic push;
  logic vis_load;

  logic mem_ce;
  logic mem_we;
  logic [7:0] mem_addr;
  logic [2:0][15:0] byte_less;
  logic [2:0][15:0] byte_equal;
  logic [15:0] less;
  logic [15:0] equal;
  logic [15:0] pass;

  // Issue
  assign tile_ready = !compare_q && !clear_q && !stall_q && !fill_q;
  assign accept = tile_valid && tile_ready;
  assign read_issue = accept && tile.kind == KIND_GEOM;
  assign clear_start = accept && tile.kind == KIND_BIN_START && tile.bin.clear;
  assign front_load = accept && tile.kind == KIND_BIN_START;
  assign slice_load = read_issue || clear_start;

  // Sequence control
  assign clear_last = clear_q && clear_count_q == 8'hff;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      compare_q <= accept;
      clear_q <= clear_start || (clear_q && !clear_last);
    end
  end

  // Clear address counter
  logic count_clk;

  rop_clock_gate u_count_gate (
    .clk(clk),
    .en(clear_q || rst),
    .test_en(scan_en),
    .gclk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      clear_count_q <= 8'd0;
    end else begin
      clear_count_q <= clear_count_q + 8'd1;
    end
  end

  // Front state
  // The clear depth is taken from the bin start itself as the clear begins,
  // so only the compare function and the write enable are kept.
  always_ff @(posedge clk) begin
    if (rst) begin
      depth_write_q <= 1'b1;
      depth_func_q <= CMP_LESS;
    end else if (front_load) begin
      depth_write_q <= tile.front.depth_write;
      depth_func_q <= tile.front.depth_func;
    end
  end

  // Compare stage
  // The compare function's bits are exactly the outcomes it passes (bit 0
  // less, bit 1 equal, bit 2 greater), so we store one pass flag per pixel and
  // outcome. A clear forces every flag so that the select takes the clear bytes.
  logic item_clk;

  rop_clock_gate u_item_gate (
    .clk(clk),
    .en(accept),
    .test_en(scan_en),
    .gclk(item_clk)
  );

  always_ff @(posedge item_clk) begin
    item_kind_q <= tile.kind;
    item_handle_q <= tile.handle;
    item_bin_q <= tile.bin;
    item_tile_y_q <= tile.tile_y;
    item_tile_x_q <= tile.tile_x;
    if (clear_start) begin
      pass_less_q <= 16'hffff;
      pass_equal_q <= 16'hffff;
      pass_greater_q <= 16'hffff;
    end else begin
      pass_less_q <= tile.coverage & {16{depth_func_q[0]}};
      pass_equal_q <= tile.coverage & {16{depth_func_q[1]}};
      pass_greater_q <= tile.coverage & {16{depth_func_q[2]}};
    end
  end

  // Macro access
  assign write_tile = compare_q && item_kind_q == KIND_GEOM && depth_write_q;
  assign mem_ce = read_issue || write_tile || clear_q;
  assign mem_we = write_tile || clear_q;

  always_comb begin
    if (clear_q) begin
      mem_addr = clear_count_q;
    end else if (compare_q) begin
      mem_addr = {item_tile_y_q, item_tile_x_q};
    end else begin
      mem_addr = {tile.tile_y, tile.tile_x};
    end
  end

  // Byte slices
  for (genvar s = 0; s < 3; s++) begin : g_slice
    logic [127:0] load_data;

    always_comb begin
      for (int p = 0; p < 16; p++) begin
        if (clear_start) begin
          load_data[8*p +: 8] = tile.front.clear_depth[8*s +: 8];
        end else begin
          load_data[8*p +: 8] = tile.depth[p][8*s +: 8];
        end
      end
    end

    rop_depth_slice u_slice (
      .clk(clk),
      .scan_en(scan_en),
      .load(slice_load),
      .load_data(load_data),
      .mem_ce(mem_ce),
      .mem_we(mem_we),
      .mem_addr(mem_addr),
      .pass(pass),
      .byte_less(byte_less[s]),
      .byte_equal(byte_equal[s])
    );
  end

  // Merge of the byte compares
  assign less = byte_less[2] | (byte_equal[2] & byte_less[1]) | (byte_equal[2] & byte_equal[1] & byte_less[0]);
  assign equal = byte_equal[2] & byte_equal[1] & byte_equal[0];

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      pass[p] = less[p] ? pass_less_q[p] : (equal[p] ? pass_equal_q[p] : pass_greater_q[p]);
    end
  end

  // Push to the quad queue
  // A bin start that clears is pushed on like any other marker and the clear
  // runs behind it, so the color clear at the drain can start with the depth
  // clear. Tiles of the new bin are issued only after the clear.
  assign push = compare_q && (item_kind_q != KIND_GEOM || pass != 16'd0);
  assign vis_load = compare_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      vis_valid <= 1'b0;
    end else begin
      vis_valid <= push;
    end
  end

  logic vis_clk;

  rop_clock_gate u_vis_gate (
    .clk(clk),
    .en(vis_load),
    .test_en(scan_en),
    .gclk(vis_clk)
  );

  always_ff @(posedge vis_clk) begin
    vis.kind <= item_kind_q;
    vis.handle <= item_handle_q;
    vis.bin <= item_bin_q;
    vis.tile_y <= item_tile_y_q;
    vis.tile_x <= item_tile_x_q;
    vis.mask <= pass;
  end

  // Read and write pairing
  a_read_then_write: assert property (@(posedge clk) disable iff (rst)
    read_issue |=> compare_q && (!depth_write_q || (mem_ce && mem_we && mem_addr == $past(mem_addr))));

endmodule

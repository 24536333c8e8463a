// Fine raster: walks the 4x4 tiles of each accepted 16x16 tile, one per cycle,
// and tests all 16 pixel centres of it in the pixel evaluators. Accepted coarse
// tiles wait in a two-entry queue. The tile's values at its pixel (0,0) and then
// at the start of each of its rows are registered, so each evaluator only adds
// its column step. Only tiles with a covered pixel are sent to depth. Bin
// markers pass through in order. The walk, the row stage and the evaluators
// take their steps from a copy of the coarse raster's coefficients, loaded
// when the first tile of a triangle reaches the walk, so the coarse raster
// can go on with the next triangle meanwhile.
module rop_raster_fine
  import rop_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic stall_q,
  input  logic fill_q,
  input  logic coarse_push,
  input  logic [1:0] coarse_kind,
  input  logic coarse_first,
  input  logic [1:0] coarse_tile_x,
  input  logic [1:0] coarse_tile_y,
  input  logic [1:0] coarse_x_first,
  input  logic [1:0] coarse_x_last,
  input  logic [1:0] coarse_y_first,
  input  logic [1:0] coarse_y_last,
  input  logic [2:0][30:0] coarse_edge,
  input  logic [44:0] coarse_depth,
  output logic coarse_space,
  output logic coef_copy,
  input  logic [30:0] coef_handle,
  input  logic [2:0][21:0] coef_edge_dx,
  input  logic [2:0][23:0] coef_edge_dx3,
  input  logic [2:0][21:0] coef_edge_dy,
  input  logic [2:0][23:0] coef_edge_dy3,
  input  logic [35:0] coef_depth_dx,
  input  logic [37:0] coef_depth_dx3,
  input  logic [35:0] coef_depth_dy,
  input  logic [37:0] coef_depth_dy3,
  output logic tile_valid,
  input  logic tile_ready,
  output tile_t tile
);

  typedef struct packed {
    logic [1:0] kind;
    logic first;
    logic [1:0] tile_x;
    logic [1:0] tile_y;
    logic [1:0] x_first;
    logic [1:0] x_last;
    logic [1:0] y_first;
    logic [1:0] y_last;
    logic [2:0][30:0] edge_value;
    logic [44:0] depth;
  } coarse_tile_t;

  logic go;
  logic out_free;
  logic f2_free;
  logic row_free;
  logic f1_free;
  logic f1_advance;
  logic row_advance;
  logic f2_advance;

  // Coefficient copy
  logic [30:0] handle_q;
  logic [2:0][21:0] edge_dx_q;
  logic [2:0][23:0] edge_dx3_q;
  logic [2:0][21:0] edge_dy_q;
  logic [2:0][23:0] edge_dy3_q;
  logic [35:0] depth_dx_q;
  logic [37:0] depth_dx3_q;
  logic [35:0] depth_dy_q;
  logic [37:0] depth_dy3_q;
  logic copied_q;
  logic copy_due;
  logic gclk_coef;

  coarse_tile_t queue0_q;
  coarse_tile_t queue1_q;
  coarse_tile_t incoming;
  logic queue_write_q;
  logic queue_read_q;
  logic [1:0] queue_count_q;
  coarse_tile_t head;
  logic head_valid;
  logic [1:0] queue_count_next;

  logic started_q;
  logic [1:0] fine_x_q;
  logic [1:0] fine_y_q;
  logic [1:0] fine_x;
  logic [1:0] fine_y;
  logic last_x;
  logic last_y;
  logic head_marker;
  logic f1_load;
  logic pop;

  logic f1_valid_q;
  logic [1:0] f1_kind_q;
  logic [30:0] f1_handle_q;
  logic [3:0] f1_tile_x_q;
  logic [3:0] f1_tile_y_q;
  logic [2:0][30:0] f1_edge_q;
  logic [44:0] f1_depth_q;
  logic [2:0][30:0] f1_edge_next;
  logic [44:0] f1_depth_next;
  logic f1_valid_next;

  logic row_load;
  logic row_valid_q;
  logic row_valid_next;
  logic [1:0] row_kind_q;
  logic [30:0] row_handle_q;
  logic [3:0] row_tile_x_q;
  logic [3:0] row_tile_y_q;
  logic [3:0][2:0][30:0] row_edge_q;
  logic [3:0][44:0] row_depth_q;
  logic gclk_row;

  logic f2_load;
  logic f2_valid_q;
  logic [1:0] f2_kind_q;
  logic [30:0] f2_handle_q;
  logic [3:0] f2_tile_x_q;
  logic [3:0] f2_tile_y_q;
  bin_t f2_bin_q;
  front_t f2_front_q;
  logic [15:0] covered;
  logic [15:0][23:0] depth;

  logic f2_marker;
  logic emit;
  logic out_load;
  logic bin_load;
  bin_t bin_q;
  front_t front_q;
  logic tile_valid_q;
  tile_t tile_q;

  logic gclk_queue0;
  logic gclk_queue1;
  logic gclk_f1;
  logic gclk_f2;
  logic gclk_out;
  logic gclk_bin;

  // Stage advance
  // Every stage holds on the stall and the queue level. Otherwise a stage
  // moves on when its content leaves, so a tile with no covered pixel in the
  // evaluators is dropped while depth is busy and the walk keeps going.
  assign go = !stall_q && !fill_q;
  assign out_free = !tile_valid_q || tile_ready;
  assign f2_free = !f2_valid_q || !emit || out_free;
  assign row_free = !row_valid_q || f2_free;
  assign f1_free = !f1_valid_q || row_free;
  assign f1_advance = go && f1_free;
  assign row_advance = go && row_free;
  assign f2_advance = go && f2_free;

  // Queue of accepted coarse tiles
  assign head = queue_read_q ? queue1_q : queue0_q;
  assign head_valid = queue_count_q != 2'd0;
  assign queue_count_next = queue_count_q + {1'b0, coarse_push} - {1'b0, pop};

  rop_clock_gate u_gate_queue0 (
    .clk(clk),
    .en(coarse_push && !queue_write_q),
    .test_en(scan_en),
    .gclk(gclk_queue0)
  );

  rop_clock_gate u_gate_queue1 (
    .clk(clk),
    .en(coarse_push && queue_write_q),
    .test_en(scan_en),
    .gclk(gclk_queue1)
  );

  assign incoming = '{kind: coarse_kind, first: coarse_first, tile_x: coarse_tile_x, tile_y: coarse_tile_y,
                      x_first: coarse_x_first, x_last: coarse_x_last, y_first: coarse_y_first,
                      y_last: coarse_y_last, edge_value: coarse_edge, depth: coarse_depth};

  always_ff @(posedge gclk_queue0) begin
    queue0_q <= incoming;
  end

  always_ff @(posedge gclk_queue1) begin
    queue1_q <= incoming;
  end

  // The space flag allows one more push after it is sampled, so it is set
  // only while at most one entry will be held after this edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_q <= 1'b0;
      queue_read_q <= 1'b0;
      queue_count_q <= 2'd0;
      coarse_space <= 1'b0;
    end else begin
      if (coarse_push)
        queue_write_q <= !queue_write_q;
      if (pop)
        queue_read_q <= !queue_read_q;
      queue_count_q <= queue_count_next;
      coarse_space <= queue_count_next != 2'd2;
    end
  end

  // Coefficient copy
  // A triangle's first tile waits at the head until the previous triangle's
  // last tile has left the walk stage and, at the latest on the same edge,
  // the row stage. The evaluators take the old steps on that edge, and the
  // walk starts on the next one.
  assign copy_due = head_valid && head.first && !copied_q;
  assign coef_copy = go && copy_due && !f1_valid_q && (!row_valid_q || f2_free);

  rop_clock_gate u_gate_coef (
    .clk(clk),
    .en(coef_copy),
    .test_en(scan_en),
    .gclk(gclk_coef)
  );

  always_ff @(posedge gclk_coef) begin
    handle_q <= coef_handle;
    edge_dx_q <= coef_edge_dx;
    edge_dx3_q <= coef_edge_dx3;
    edge_dy_q <= coef_edge_dy;
    edge_dy3_q <= coef_edge_dy3;
    depth_dx_q <= coef_depth_dx;
    depth_dx3_q <= coef_depth_dx3;
    depth_dy_q <= coef_depth_dy;
    depth_dy3_q <= coef_depth_dy3;
  end

  always_ff @(posedge clk) begin
    if (rst)
      copied_q <= 1'b0;
    else if (coef_copy)
      copied_q <= 1'b1;
    else if (pop)
      copied_q <= 1'b0;
  end

  // Walk of the 4x4 tiles within the head entry
  assign fine_x = started_q ? fine_x_q : head.x_first;
  assign fine_y = started_q ? fine_y_q : head.y_first;
  assign last_x = fine_x == head.x_last;
  assign last_y = fine_y == head.y_last;
  assign head_marker = head.kind != KIND_GEOM;
  assign f1_load = f1_advance && head_valid && !copy_due;
  assign pop = f1_load && (head_marker || (last_x && last_y));

  always_ff @(posedge clk) begin
    if (rst) begin
      started_q <= 1'b0;
      fine_x_q <= 2'd0;
      fine_y_q <= 2'd0;
    end else if (f1_load) begin
      started_q <= !pop;
      fine_x_q <= last_x ? head.x_first : fine_x + 2'd1;
      fine_y_q <= last_x ? fine_y + 2'd1 : fine_y;
    end
  end

  // Tile base values; a marker has its walk at (0,0), so its payload passes unchanged
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      f1_edge_next[k] = head.edge_value[k]
                        + 31'(edge_multiple(fine_x, edge_dx_q[k], edge_dx3_q[k]) << 2)
                        + 31'(edge_multiple(fine_y, edge_dy_q[k], edge_dy3_q[k]) << 2);
    end
  end

  assign f1_depth_next = head.depth
                         + 45'(depth_multiple(fine_x, depth_dx_q, depth_dx3_q) << 2)
                         + 45'(depth_multiple(fine_y, depth_dy_q, depth_dy3_q) << 2);
  assign f1_valid_next = f1_advance ? head_valid && !copy_due : f1_valid_q;

  rop_clock_gate u_gate_f1 (
    .clk(clk),
    .en(f1_load),
    .test_en(scan_en),
    .gclk(gclk_f1)
  );

  always_ff @(posedge gclk_f1) begin
    f1_kind_q <= head.kind;
    f1_handle_q <= handle_q;
    f1_tile_x_q <= {head.tile_x, fine_x};
    f1_tile_y_q <= {head.tile_y, fine_y};
    f1_edge_q <= f1_edge_next;
    f1_depth_q <= f1_depth_next;
  end

  always_ff @(posedge clk) begin
    if (rst)
      f1_valid_q <= 1'b0;
    else
      f1_valid_q <= f1_valid_next;
  end

  assign row_load = row_advance && f1_valid_q;
  assign row_valid_next = row_advance ? f1_valid_q : row_valid_q;

  rop_clock_gate u_gate_row (
    .clk(clk),
    .en(row_load),
    .test_en(scan_en),
    .gclk(gclk_row)
  );

  always_ff @(posedge gclk_row) begin
    row_kind_q <= f1_kind_q;
    row_handle_q <= f1_handle_q;
    row_tile_x_q <= f1_tile_x_q;
    row_tile_y_q <= f1_tile_y_q;
    for (int r = 0; r < 4; r++) begin
      for (int k = 0; k < 3; k++) begin
        row_edge_q[r][k] <= f1_edge_q[k] + edge_multiple(2'(r), edge_dy_q[k], edge_dy3_q[k]);
      end
      row_depth_q[r] <= f1_depth_q + depth_multiple(2'(r), depth_dy_q, depth_dy3_q);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      row_valid_q <= 1'b0;
    else
      row_valid_q <= row_valid_next;
  end

  // Pixel evaluators, pixel p = 4*row + col
  assign f2_load = f2_advance && row_valid_q;

  for (genvar p = 0; p < 16; p++) begin : g_pixel
    rop_pixel_eval #(
      .COLUMN(p % 4)
    ) u_pixel (
      .clk(clk),
      .scan_en(scan_en),
      .advance(f2_load),
      .row_edge(row_edge_q[p / 4]),
      .row_depth(row_depth_q[p / 4]),
      .edge_dx(edge_dx_q),
      .edge_dx3(edge_dx3_q),
      .depth_dx(depth_dx_q),
      .depth_dx3(depth_dx3_q),
      .covered(covered[p]),
      .depth(depth[p])
    );
  end

  rop_clock_gate u_gate_f2 (
    .clk(clk),
    .en(f2_load),
    .test_en(scan_en),
    .gclk(gclk_f2)
  );

  // A marker carries its bin and front state in the depth base
  always_ff @(posedge gclk_f2) begin
    f2_kind_q <= row_kind_q;
    f2_handle_q <= row_handle_q;
    f2_tile_x_q <= row_tile_x_q;
    f2_tile_y_q <= row_tile_y_q;
    {f2_bin_q, f2_front_q} <= row_depth_q[0][40:0];
  end

  always_ff @(posedge clk) begin
    if (rst)
      f2_valid_q <= 1'b0;
    else if (f2_advance)
      f2_valid_q <= row_valid_q;
  end

  // Output register toward depth
  assign f2_marker = f2_kind_q != KIND_GEOM;
  assign emit = f2_valid_q && (f2_marker || (|covered));
  assign out_load = go && out_free && emit;
  assign bin_load = out_load && f2_kind_q == KIND_BIN_START;

  rop_clock_gate u_gate_bin (
    .clk(clk),
    .en(bin_load || rst),
    .test_en(scan_en),
    .gclk(gclk_bin)
  );

  always_ff @(posedge gclk_bin) begin
    if (rst) begin
      bin_q <= '0;
      front_q <= '0;
    end else begin
      bin_q <= f2_bin_q;
      front_q <= f2_front_q;
    end
  end

  rop_clock_gate u_gate_out (
    .clk(clk),
    .en(out_load),
    .test_en(scan_en),
    .gclk(gclk_out)
  );

  always_ff @(posedge gclk_out) begin
    tile_q.kind <= f2_kind_q;
    tile_q.handle <= f2_handle_q;
    tile_q.bin <= f2_marker ? f2_bin_q : bin_q;
    tile_q.front <= f2_marker ? f2_front_q : front_q;
    tile_q.tile_y <= f2_tile_y_q;
    tile_q.tile_x <= f2_tile_x_q;
    tile_q.coverage <= f2_marker ? 16'd0 : covered;
    tile_q.depth <= depth;
  end

  always_ff @(posedge clk) begin
    if (rst)
      tile_valid_q <= 1'b0;
    else if (go && out_free)
      tile_valid_q <= emit;
  end

  assign tile_valid = tile_valid_q;
  assign tile = tile_q;

endmodule

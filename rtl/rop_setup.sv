// Triangle setup, one triangle every four cycles. A triangle's differences are
// held in the issue stage for four phases, and each phase feeds one pair of edge
// products (the area, then the three edges rebased to the bin's pixel (0,0)) and
// one quarter of the depth rebase to a multiplier pipeline of three stages. The
// area is known before the first edge leaves the multipliers, so the edges come
// out already oriented and biased. Bin markers take the same path in order; a
// bin start loads the front state and pushes the back state into a 4-entry FIFO.
module rop_setup
  import rop_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic in_valid,
  output logic in_ready,
  input  prim_t in,
  input  state_t pending,
  input  logic stall_q,
  input  logic fill_q,
  output logic out_valid,
  input  logic out_ready,
  output logic [1:0] out_kind,
  output logic [30:0] out_handle,
  output logic [2:0][30:0] out_edge_base,
  output logic [2:0][21:0] out_edge_dx,
  output logic [2:0][21:0] out_edge_dy,
  output logic [2:0][22:0] out_edge_rise,
  output logic [44:0] out_depth_base,
  output logic [35:0] out_depth_dx,
  output logic [35:0] out_depth_dy,
  output logic [3:0] out_tile_x_min,
  output logic [3:0] out_tile_x_max,
  output logic [3:0] out_tile_y_min,
  output logic [3:0] out_tile_y_max,
  output logic back_valid,
  input  logic back_pop,
  output back_t back
);

  function automatic logic [17:0] difference(input logic [16:0] minuend, input logic [16:0] subtrahend);
    return 18'($signed(minuend)) - 18'($signed(subtrahend));
  endfunction

  function automatic logic [13:0] min3(input logic [13:0] a, input logic [13:0] b, input logic [13:0] c);
    logic [13:0] low;
    low = $signed(a) < $signed(b) ? a : b;
    return $signed(low) < $signed(c) ? low : c;
  endfunction

  function automatic logic [13:0] max3(input logic [13:0] a, input logic [13:0] b, input logic [13:0] c);
    logic [13:0] high;
    high = $signed(a) > $signed(b) ? a : b;
    return $signed(high) > $signed(c) ? high : c;
  endfunction

  // A value outside [-2^(W-1), 2^(W-1)) is replaced by the nearer bound
  function automatic logic [30:0] saturate_edge(input logic [36:0] value);
    logic [30:0] result;
    if (value[36:29] == {8{value[36]}})
      result = 31'($signed(value[29:0]));
    else
      result = value[36] ? 31'h6000_0000 : 31'h1fff_ffff;
    return result;
  endfunction

  function automatic logic [44:0] saturate_depth(input logic [51:0] value);
    logic [44:0] result;
    if (value[51:43] == {9{value[51]}})
      result = 45'($signed(value[43:0]));
    else
      result = value[51] ? 45'h1800_0000_0000 : 45'h07ff_ffff_ffff;
    return result;
  endfunction

  logic advance;
  logic take;
  logic go;
  logic arrive;

  // Current bin and front state
  bin_t bin_q;
  front_t front_q;
  front_t pending_front;
  back_t pending_back;
  logic gclk_state;

  // Issue stage
  logic s1_valid_q;
  logic [1:0] s1_phase_q;
  logic [1:0] s1_kind_q;
  logic [30:0] s1_handle_q;
  bin_t s1_bin_q;
  logic [2:0][17:0] s1_dx_q;
  logic [2:0][17:0] s1_dy_q;
  logic [2:0][17:0] s1_rel_x_q;
  logic [2:0][17:0] s1_rel_y_q;
  logic [31:0] s1_dzdx_q;
  logic [31:0] s1_dzdy_q;
  logic [31:0] s1_z0_q;
  logic [2:0][16:0] in_x;
  logic [2:0][16:0] in_y;
  logic [17:0] bin_x_offset;
  logic [17:0] bin_y_offset;
  logic s1_exit;
  logic s1_valid_next;
  logic [1:0] s1_phase_next;
  logic s1_geom_next;
  logic gclk_s1;

  // Multiplier operands
  logic m0_valid_q;
  logic [1:0] m0_phase_q;
  logic [17:0] m0_a_q;
  logic [17:0] m0_b_q;
  logic [17:0] m0_c_q;
  logic [17:0] m0_d_q;
  logic m0_top_left_q;
  logic m0_top_left_swapped_q;
  logic [31:0] m0_zm_q;
  logic [9:0] m0_zs_q;
  logic [2:0][17:0] s1_rx;
  logic [2:0][17:0] s1_ry;
  logic [17:0] m0_a;
  logic [17:0] m0_b;
  logic [17:0] m0_c;
  logic [17:0] m0_d;
  logic [17:0] depth_offset;
  logic gclk_m0;

  // Partial products
  logic m1_valid_q;
  logic [1:0] m1_phase_q;
  logic m1_top_left_q;
  logic m1_top_left_swapped_q;
  logic [26:0] m1_ab_high_q;
  logic [27:0] m1_ab_low_q;
  logic [26:0] m1_cd_high_q;
  logic [27:0] m1_cd_low_q;
  logic [25:0] m1_depth_high_q;
  logic [26:0] m1_depth_low_q;
  logic gclk_m1;

  // Sums
  logic negate;
  logic bias;
  logic [36:0] edge_sum;
  logic area_negative_q;
  logic area_zero_q;
  logic [2:0][36:0] edge_raw;
  logic [51:0] depth_acc_q;
  logic [51:0] depth_acc_base;
  logic [51:0] depth_high;
  logic [51:0] depth_low;
  logic [2:0] gclk_edge;
  logic gclk_depth;

  // Token state between issue and output
  logic [2:0] chain_q;
  logic [1:0] meta_kind_q;
  logic [30:0] meta_handle_q;
  logic [40:0] meta_payload_q;
  logic meta_swap_q;
  logic meta_zero_q;
  logic [2:0][21:0] meta_edge_dx_q;
  logic [2:0][21:0] meta_edge_dy_q;
  logic [13:0] meta_x_low_q;
  logic [13:0] meta_x_high_q;
  logic [13:0] meta_y_low_q;
  logic [13:0] meta_y_high_q;
  logic [31:0] meta_dzdx_q;
  logic [31:0] meta_dzdy_q;
  logic [2:0][17:0] s1_dx_negated;
  logic [2:0][17:0] s1_dy_negated;
  logic gclk_meta;

  // Output register
  logic empty;
  logic keep;
  logic out_take;
  logic out_valid_next;
  logic arrive_next;
  logic go_next;
  logic gclk_out;

  // Back state FIFO
  back_t [3:0] back_entry;
  logic [1:0] back_write_q;
  logic [1:0] back_read_q;
  logic [2:0] back_count_q;
  logic back_push;
  logic back_take;
  logic [3:0] gclk_back;

  assign advance = !stall_q && !fill_q;

  // The whole pipeline holds while a token reaches the output with it still full
  assign arrive = chain_q[2];
  assign go = !(arrive && out_valid);

  assign pending_front = '{clear_depth: pending.clear_depth, depth_write: pending.depth_write,
                           depth_func: pending.depth_func};
  assign pending_back = '{resolve_base: pending.resolve_base, clear_color: pending.clear_color,
                          dst_factor: pending.dst_factor, src_factor: pending.src_factor};

  // Issue stage load
  assign take = in_valid && in_ready;
  assign in_x = {in.x2, in.x1, in.x0};
  assign in_y = {in.y2, in.y1, in.y0};
  assign bin_x_offset = {2'b0, bin_q.bin_x, 10'b0};
  assign bin_y_offset = {2'b0, bin_q.bin_y, 10'b0};

  rop_clock_gate u_gate_s1 (
    .clk(clk),
    .en(take),
    .test_en(scan_en),
    .gclk(gclk_s1)
  );

  always_ff @(posedge gclk_s1) begin
    s1_kind_q <= in.kind;
    s1_handle_q <= in.handle;
    s1_bin_q <= in.kind == KIND_BIN_START ? in.bin : bin_q;
    for (int k = 0; k < 3; k++) begin
      s1_dx_q[k] <= difference(in_x[(k + 1) % 3], in_x[k]);
      s1_dy_q[k] <= difference(in_y[(k + 1) % 3], in_y[k]);
      s1_rel_x_q[k] <= 18'($signed(in_x[k])) - bin_x_offset;
      s1_rel_y_q[k] <= 18'($signed(in_y[k])) - bin_y_offset;
    end
    s1_dzdx_q <= in.dzdx;
    s1_dzdy_q <= in.dzdy;
    s1_z0_q <= in.z0;
  end

  // A triangle leaves after its fourth phase; a bin start also waits for FIFO space
  assign s1_exit = s1_valid_q && s1_phase_q == 2'd3 && go
                   && !(s1_kind_q == KIND_BIN_START && back_count_q[2]);
  assign s1_valid_next = take || (s1_valid_q && !s1_exit);
  assign s1_phase_next = take ? 2'd0 : (s1_valid_q && go && s1_phase_q != 2'd3) ? s1_phase_q + 2'd1 : s1_phase_q;
  assign s1_geom_next = take ? in.kind == KIND_GEOM : s1_kind_q == KIND_GEOM;

  // The ready is registered, so we predict the exit of a triangle in its last phase.
  assign out_take = out_valid && out_ready && advance;
  assign out_valid_next = (arrive && go) ? keep : (out_valid && !out_take);
  assign arrive_next = go ? chain_q[1] : chain_q[2];
  assign go_next = !(arrive_next && out_valid_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid_q <= 1'b0;
      s1_phase_q <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      s1_valid_q <= s1_valid_next;
      s1_phase_q <= s1_phase_next;
      in_ready <= !s1_valid_next || (s1_geom_next && s1_phase_next == 2'd3 && go_next);
    end
  end

  // Operands by phase: 0 area, 1..3 edges 0..2
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      s1_rx[k] = 18'd8 - s1_rel_x_q[k];
      s1_ry[k] = 18'd8 - s1_rel_y_q[k];
    end
  end

  always_comb begin
    case (s1_phase_q)
      2'd0: {m0_a, m0_b, m0_c, m0_d} = {s1_dx_q[2], s1_dy_q[0], s1_dx_q[0], s1_dy_q[2]};
      2'd1: {m0_a, m0_b, m0_c, m0_d} = {s1_dx_q[0], s1_ry[0], s1_dy_q[0], s1_rx[0]};
      2'd2: {m0_a, m0_b, m0_c, m0_d} = {s1_dx_q[1], s1_ry[1], s1_dy_q[1], s1_rx[1]};
      default: {m0_a, m0_b, m0_c, m0_d} = {s1_dx_q[2], s1_ry[2], s1_dy_q[2], s1_rx[2]};
    endcase
  end

  assign depth_offset = s1_phase_q[1] ? s1_ry[0] : s1_rx[0];

  rop_clock_gate u_gate_m0 (
    .clk(clk),
    .en(go || rst),
    .test_en(scan_en),
    .gclk(gclk_m0)
  );

  always_ff @(posedge gclk_m0) begin
    if (rst) begin
      m0_valid_q <= 1'b0;
    end else begin
      m0_valid_q <= s1_valid_q && s1_kind_q == KIND_GEOM;
    end
    m0_phase_q <= s1_phase_q;
    m0_a_q <= m0_a;
    m0_b_q <= m0_b;
    m0_c_q <= m0_c;
    m0_d_q <= m0_d;
    m0_top_left_q <= $signed(m0_c) < 0 || (m0_c == '0 && $signed(m0_a) > 0);
    m0_top_left_swapped_q <= $signed(m0_c) > 0 || (m0_c == '0 && $signed(m0_a) < 0);
    m0_zm_q <= s1_phase_q[1] ? s1_dzdy_q : s1_dzdx_q;
    m0_zs_q <= s1_phase_q[0] ? 10'($signed(depth_offset[17:9])) : {1'b0, depth_offset[8:0]};
  end

  // Products, with the second operand split at bit 9
  rop_clock_gate u_gate_m1 (
    .clk(clk),
    .en(go || rst),
    .test_en(scan_en),
    .gclk(gclk_m1)
  );

  always_ff @(posedge gclk_m1) begin
    if (rst) begin
      m1_valid_q <= 1'b0;
    end else begin
      m1_valid_q <= m0_valid_q;
    end
    m1_phase_q <= m0_phase_q;
    m1_top_left_q <= m0_top_left_q;
    m1_top_left_swapped_q <= m0_top_left_swapped_q;
    m1_ab_high_q <= 27'($signed(m0_a_q) * $signed(m0_b_q[17:9]));
    m1_ab_low_q <= 28'($signed(m0_a_q) * $signed({1'b0, m0_b_q[8:0]}));
    m1_cd_high_q <= 27'($signed(m0_c_q) * $signed(m0_d_q[17:9]));
    m1_cd_low_q <= 28'($signed(m0_c_q) * $signed({1'b0, m0_d_q[8:0]}));
    m1_depth_high_q <= 26'($signed(m0_zm_q[31:16]) * $signed(m0_zs_q));
    m1_depth_low_q <= 27'($signed({1'b0, m0_zm_q[15:0]}) * $signed(m0_zs_q));
  end

  // Edge sum ab - cd, negated for a swapped triangle and less the bias.
  // We negate by inverting the four terms; the two carries come back in the constant.
  assign negate = m1_phase_q != 2'd0 && area_negative_q;
  assign bias = m1_phase_q != 2'd0 && !(negate ? m1_top_left_swapped_q : m1_top_left_q);
  assign edge_sum = ({28'($signed(m1_ab_high_q)), 9'b0} ^ {37{negate}})
                    + (37'($signed(m1_ab_low_q)) ^ {37{negate}})
                    + ({28'($signed(m1_cd_high_q)), 9'b0} ^ {37{!negate}})
                    + (37'($signed(m1_cd_low_q)) ^ {37{!negate}})
                    + (37'd2 - 37'(bias));

  always_ff @(posedge clk) begin
    if (rst) begin
      area_negative_q <= 1'b0;
      area_zero_q <= 1'b0;
    end else if (go && m1_valid_q && m1_phase_q == 2'd0) begin
      area_negative_q <= edge_sum[36];
      area_zero_q <= edge_sum == '0;
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_edge
    rop_clock_gate u_gate_edge (
      .clk(clk),
      .en(go && m1_valid_q && m1_phase_q == 2'(k + 1)),
      .test_en(scan_en),
      .gclk(gclk_edge[k])
    );

    logic [36:0] raw_q;

    always_ff @(posedge gclk_edge[k]) begin
      raw_q <= edge_sum;
    end

    assign edge_raw[k] = raw_q;
  end

  // Depth: 16*z0 + 1024, then dzdx*rx and dzdy*ry in halves of 9 bits
  assign depth_acc_base = m1_phase_q == 2'd0 ? {48'($signed(s1_z0_q)), 4'b0} : depth_acc_q;
  assign depth_high = m1_phase_q[0] ? {27'($signed(m1_depth_high_q)), 25'b0} : {36'($signed(m1_depth_high_q)), 16'b0};
  assign depth_low = m1_phase_q[0] ? {43'($signed(m1_depth_low_q)), 9'b0} : 52'($signed(m1_depth_low_q));

  rop_clock_gate u_gate_depth (
    .clk(clk),
    .en(go && m1_valid_q),
    .test_en(scan_en),
    .gclk(gclk_depth)
  );

  always_ff @(posedge gclk_depth) begin
    depth_acc_q <= depth_acc_base + depth_high + depth_low + {41'd0, m1_phase_q == 2'd0, 10'd0};
  end

  // Token metadata, loaded when the token leaves the issue stage
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      s1_dx_negated[k] = -s1_dx_q[k];
      s1_dy_negated[k] = -s1_dy_q[k];
    end
  end

  rop_clock_gate u_gate_meta (
    .clk(clk),
    .en(s1_exit),
    .test_en(scan_en),
    .gclk(gclk_meta)
  );

  // Edge k of a swapped triangle is the reversed edge 2-k, so its steps change sign.
  always_ff @(posedge gclk_meta) begin
    meta_kind_q <= s1_kind_q;
    meta_handle_q <= s1_handle_q;
    meta_payload_q <= {s1_bin_q, s1_kind_q == KIND_BIN_START ? pending_front : front_q};
    meta_swap_q <= area_negative_q;
    meta_zero_q <= area_zero_q;
    for (int k = 0; k < 3; k++) begin
      if (area_negative_q) begin
        meta_edge_dx_q[k] <= {s1_dy_q[2 - k], 4'b0};
        meta_edge_dy_q[k] <= {s1_dx_negated[2 - k], 4'b0};
      end else begin
        meta_edge_dx_q[k] <= {s1_dy_negated[k], 4'b0};
        meta_edge_dy_q[k] <= {s1_dx_q[k], 4'b0};
      end
    end
    meta_x_low_q <= min3(s1_rel_x_q[0][17:4], s1_rel_x_q[1][17:4], s1_rel_x_q[2][17:4]);
    meta_x_high_q <= max3(s1_rel_x_q[0][17:4], s1_rel_x_q[1][17:4], s1_rel_x_q[2][17:4]);
    meta_y_low_q <= min3(s1_rel_y_q[0][17:4], s1_rel_y_q[1][17:4], s1_rel_y_q[2][17:4]);
    meta_y_high_q <= max3(s1_rel_y_q[0][17:4], s1_rel_y_q[1][17:4], s1_rel_y_q[2][17:4]);
    meta_dzdx_q <= s1_dzdx_q;
    meta_dzdy_q <= s1_dzdy_q;
  end

  always_ff @(posedge clk) begin
    if (rst)
      chain_q <= 3'b000;
    else if (go)
      chain_q <= {chain_q[1:0], s1_exit};
  end

  // Bin start: front copy and back FIFO
  assign back_push = s1_exit && s1_kind_q == KIND_BIN_START;

  rop_clock_gate u_gate_state (
    .clk(clk),
    .en(back_push || (take && in.kind == KIND_BIN_START) || rst),
    .test_en(scan_en),
    .gclk(gclk_state)
  );

  always_ff @(posedge gclk_state) begin
    if (rst) begin
      bin_q <= '0;
      front_q <= '0;
    end else begin
      if (take && in.kind == KIND_BIN_START)
        bin_q <= in.bin;
      if (back_push)
        front_q <= pending_front;
    end
  end

  // Output register: clip the box to the bin, saturate and orient the edges
  assign empty = $signed(meta_x_high_q) < 0 || $signed(meta_x_low_q) > 63
                 || $signed(meta_y_high_q) < 0 || $signed(meta_y_low_q) > 63;
  assign keep = meta_kind_q != KIND_GEOM || !(meta_zero_q || empty);

  rop_clock_gate u_gate_out (
    .clk(clk),
    .en(arrive && go),
    .test_en(scan_en),
    .gclk(gclk_out)
  );

  always_ff @(posedge gclk_out) begin
    out_kind <= meta_kind_q;
    out_handle <= meta_handle_q;
    for (int k = 0; k < 3; k++) begin
      out_edge_base[k] <= saturate_edge(edge_raw[meta_swap_q ? 2 - k : k]);
      out_edge_dx[k] <= meta_edge_dx_q[k];
      out_edge_dy[k] <= meta_edge_dy_q[k];
      out_edge_rise[k] <= (meta_edge_dx_q[k][21] ? 23'd0 : 23'(meta_edge_dx_q[k]))
                          + (meta_edge_dy_q[k][21] ? 23'd0 : 23'(meta_edge_dy_q[k]));
    end
    out_depth_dx <= {meta_dzdx_q, 4'b0};
    out_depth_dy <= {meta_dzdy_q, 4'b0};
    if (meta_kind_q == KIND_GEOM) begin
      out_depth_base <= saturate_depth(depth_acc_q);
      out_tile_x_min <= meta_x_low_q[13] ? 4'd0 : meta_x_low_q[5:2];
      out_tile_x_max <= $signed(meta_x_high_q) > 63 ? 4'd15 : meta_x_high_q[5:2];
      out_tile_y_min <= meta_y_low_q[13] ? 4'd0 : meta_y_low_q[5:2];
      out_tile_y_max <= $signed(meta_y_high_q) > 63 ? 4'd15 : meta_y_high_q[5:2];
    end else begin
      out_depth_base <= {4'b0, meta_payload_q};
      out_tile_x_min <= 4'd0;
      out_tile_x_max <= 4'd0;
      out_tile_y_min <= 4'd0;
      out_tile_y_max <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= out_valid_next;
  end

  // Back state FIFO toward the drain
  assign back_take = back_pop && back_valid;

  for (genvar i = 0; i < 4; i++) begin : g_back
    rop_clock_gate u_gate_back (
      .clk(clk),
      .en(back_push && back_write_q == 2'(i)),
      .test_en(scan_en),
      .gclk(gclk_back[i])
    );

    back_t entry_q;

    always_ff @(posedge gclk_back[i]) begin
      entry_q <= pending_back;
    end

    assign back_entry[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      back_write_q <= 2'd0;
      back_read_q <= 2'd0;
      back_count_q <= 3'd0;
      back_valid <= 1'b0;
    end else begin
      if (back_push)
        back_write_q <= back_write_q + 2'd1;
      if (back_take)
        back_read_q <= back_read_q + 2'd1;
      back_count_q <= back_count_q + 3'(back_push) - 3'(back_take);
      back_valid <= back_count_q + 3'(back_push) - 3'(back_take) != 3'd0;
    end
  end

  assign back = back_entry[back_read_q];

endmodule

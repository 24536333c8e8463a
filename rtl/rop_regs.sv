// AHB-Lite register slave on hclk with zero wait states.
// The address phase is registered and the data phase writes the addressed
// bytes or drives the read data straight from the registers, so a read right
// after a write returns the new value. A write to any of the first five
// registers pulses state_write, which makes the crossing send the whole set.
module rop_regs
  import rop_pkg::*;
(
  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        scan_en,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output state_t      state,
  output logic        state_write,

  input  logic        status_has_state,
  input  logic        status_axi_error,
  input  logic [7:0]  status_stray_count
);

  localparam logic [2:0] REG_DEPTH_CTRL = 3'd0;
  localparam logic [2:0] REG_BLEND_CTRL = 3'd1;
  localparam logic [2:0] REG_CLEAR_COLOR = 3'd2;
  localparam logic [2:0] REG_CLEAR_DEPTH = 3'd3;
  localparam logic [2:0] REG_RESOLVE_BASE = 3'd4;
  localparam logic [2:0] REG_STATUS = 3'd5;

  logic hrst;

  assign hrst = !ahb_hresetn;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // Address phase
  logic       transfer;
  logic       hit;
  logic [3:0] lanes;

  assign transfer = ahb_hsel && (ahb_htrans inside {2'b10, 2'b11}) && ahb_hready;
  assign hit = (ahb_haddr[11:5] == 7'd0) && (ahb_haddr[4:2] <= REG_STATUS);

  always_comb begin
    case (ahb_hsize)
      3'd0: lanes = 4'b0001 << ahb_haddr[1:0];
      3'd1: lanes = ahb_haddr[1] ? 4'b1100 : 4'b0011;
      default: lanes = 4'b1111;
    endcase
  end

  logic       data_write;
  logic       data_read;
  logic [2:0] data_reg;
  logic [3:0] data_lanes;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      data_write <= 1'b0;
      data_read <= 1'b0;
      data_reg <= 3'd0;
      data_lanes <= 4'd0;
    end else begin
      data_write <= transfer && hit && ahb_hwrite;
      data_read <= transfer && hit && !ahb_hwrite;
      data_reg <= ahb_haddr[4:2];
      data_lanes <= lanes;
    end
  end

  // Data phase writes
  function automatic logic [3:0] written(input logic [2:0] index);
    return (data_write && (data_reg == index)) ? data_lanes : 4'd0;
  endfunction

  assign state_write = data_write && (data_reg != REG_STATUS);

  logic [2:0]  depth_func;
  logic        depth_write;
  logic [1:0]  src_factor;
  logic [1:0]  dst_factor;
  logic [31:0] clear_color;
  logic [23:0] clear_depth;
  logic [17:0] resolve_base;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      depth_func <= CMP_LESS;
      depth_write <= 1'b1;
      src_factor <= FACTOR_ONE;
      dst_factor <= FACTOR_ZERO;
    end else begin
      if (written(REG_DEPTH_CTRL)[0]) begin
        depth_func <= ahb_hwdata[2:0];
        depth_write <= ahb_hwdata[3];
      end
      if (written(REG_BLEND_CTRL)[0]) begin
        src_factor <= ahb_hwdata[1:0];
        dst_factor <= ahb_hwdata[5:4];
      end
    end
  end

  // Byte registers, gated per lane
  logic [3:0] color_lane;
  logic [2:0] depth_lane;
  logic [3:2] base_lane;

  assign color_lane = written(REG_CLEAR_COLOR);
  assign depth_lane = written(REG_CLEAR_DEPTH)[2:0];
  assign base_lane = written(REG_RESOLVE_BASE)[3:2];

  for (genvar b = 0; b < 4; b++) begin : g_color
    logic       color_clk;
    logic [7:0] color_byte;

    rop_clock_gate color_gate (
      .clk     (hclk),
      .en      (hrst || color_lane[b]),
      .test_en (scan_en),
      .gclk    (color_clk)
    );

    always_ff @(posedge color_clk) begin
      if (hrst)
        color_byte <= 8'd0;
      else
        color_byte <= ahb_hwdata[8*b+:8];
    end

    assign clear_color[8*b+:8] = color_byte;
  end

  for (genvar b = 0; b < 3; b++) begin : g_depth
    logic       depth_clk;
    logic [7:0] depth_byte;

    rop_clock_gate depth_gate (
      .clk     (hclk),
      .en      (hrst || depth_lane[b]),
      .test_en (scan_en),
      .gclk    (depth_clk)
    );

    always_ff @(posedge depth_clk) begin
      if (hrst)
        depth_byte <= 8'hFF;
      else
        depth_byte <= ahb_hwdata[8*b+:8];
    end

    assign clear_depth[8*b+:8] = depth_byte;
  end

  // Resolve base, address bits 31:14
  logic [1:0] base_low;

  always_ff @(posedge hclk) begin
    if (hrst)
      base_low <= 2'd0;
    else if (written(REG_RESOLVE_BASE)[1])
      base_low <= ahb_hwdata[15:14];
  end

  assign resolve_base[1:0] = base_low;

  for (genvar b = 2; b < 4; b++) begin : g_base
    logic       base_clk;
    logic [7:0] base_byte;

    rop_clock_gate base_gate (
      .clk     (hclk),
      .en      (hrst || base_lane[b]),
      .test_en (scan_en),
      .gclk    (base_clk)
    );

    always_ff @(posedge base_clk) begin
      if (hrst)
        base_byte <= 8'd0;
      else
        base_byte <= ahb_hwdata[8*b+:8];
    end

    assign resolve_base[8*b-14+:8] = base_byte;
  end

  assign state.depth_func = depth_func;
  assign state.depth_write = depth_write;
  assign state.src_factor = src_factor;
  assign state.dst_factor = dst_factor;
  assign state.clear_color = clear_color;
  assign state.clear_depth = clear_depth;
  assign state.resolve_base = resolve_base;

  // Read data
  always_comb begin
    ahb_hrdata = 32'd0;
    if (data_read) begin
      case (data_reg)
        REG_DEPTH_CTRL: ahb_hrdata[3:0] = {depth_write, depth_func};
        REG_BLEND_CTRL: ahb_hrdata[5:0] = {dst_factor, 2'd0, src_factor};
        REG_CLEAR_COLOR: ahb_hrdata = clear_color;
        REG_CLEAR_DEPTH: ahb_hrdata[23:0] = clear_depth;
        REG_RESOLVE_BASE: ahb_hrdata[31:14] = resolve_base;
        default: ahb_hrdata[15:0] = {status_stray_count, 6'd0, status_axi_error, status_has_state};
      endcase
    end
  end

endmodule

package rop_pkg;

  // Sizing
  localparam int BLEND_LANES = 4;
  localparam int STALL_COPIES = 4;

  // Stream item kinds
  localparam logic [1:0] KIND_GEOM = 2'd0;
  localparam logic [1:0] KIND_BIN_START = 2'd1;
  localparam logic [1:0] KIND_BIN_END = 2'd2;

  // Depth compare functions
  localparam logic [2:0] CMP_NEVER = 3'd0;
  localparam logic [2:0] CMP_LESS = 3'd1;
  localparam logic [2:0] CMP_EQUAL = 3'd2;
  localparam logic [2:0] CMP_LEQUAL = 3'd3;
  localparam logic [2:0] CMP_GREATER = 3'd4;
  localparam logic [2:0] CMP_NOTEQUAL = 3'd5;
  localparam logic [2:0] CMP_GEQUAL = 3'd6;
  localparam logic [2:0] CMP_ALWAYS = 3'd7;

  // Blend factors
  localparam logic [1:0] FACTOR_ZERO = 2'd0;
  localparam logic [1:0] FACTOR_ONE = 2'd1;
  localparam logic [1:0] FACTOR_SRC_ALPHA = 2'd2;
  localparam logic [1:0] FACTOR_INV_SRC_ALPHA = 2'd3;

  // Raster steps: 0, 1, 2 or 3 times a coefficient, from its single and triple
  function automatic logic [30:0] edge_multiple(input logic [1:0] count, input logic [21:0] single,
                                                input logic [23:0] triple);
    logic [30:0] step;
    case (count)
      2'd0: step = '0;
      2'd1: step = 31'($signed(single));
      2'd2: step = 31'($signed({single, 1'b0}));
      default: step = 31'($signed(triple));
    endcase
    return step;
  endfunction

  function automatic logic [44:0] depth_multiple(input logic [1:0] count, input logic [35:0] single,
                                                 input logic [37:0] triple);
    logic [44:0] step;
    case (count)
      2'd0: step = '0;
      2'd1: step = 45'($signed(single));
      2'd2: step = 45'($signed({single, 1'b0}));
      default: step = 45'($signed(triple));
    endcase
    return step;
  endfunction

  // Static state, as written over AHB
  typedef struct packed {
    logic [17:0] resolve_base;
    logic [23:0] clear_depth;
    logic [31:0] clear_color;
    logic [1:0] dst_factor;
    logic [1:0] src_factor;
    logic depth_write;
    logic [2:0] depth_func;
  } state_t;

  // State used ahead of dispatch
  typedef struct packed {
    logic [23:0] clear_depth;
    logic depth_write;
    logic [2:0] depth_func;
  } front_t;

  // State used after the drain
  typedef struct packed {
    logic [17:0] resolve_base;
    logic [31:0] clear_color;
    logic [1:0] dst_factor;
    logic [1:0] src_factor;
  } back_t;

  // Bin marker fields
  typedef struct packed {
    logic [5:0] bin_y;
    logic [5:0] bin_x;
    logic clear;
  } bin_t;

  // Primitive input to setup
  typedef struct packed {
    logic [1:0] kind;
    logic [30:0] handle;
    bin_t bin;
    logic [31:0] dzdy;
    logic [31:0] dzdx;
    logic [31:0] z0;
    logic [16:0] y2;
    logic [16:0] x2;
    logic [16:0] y1;
    logic [16:0] x1;
    logic [16:0] y0;
    logic [16:0] x0;
  } prim_t;

  // Raster to depth: one 4x4 tile or a marker
  typedef struct packed {
    logic [1:0] kind;
    logic [30:0] handle;
    bin_t bin;
    front_t front;
    logic [3:0] tile_y;
    logic [3:0] tile_x;
    logic [15:0] coverage;
    logic [15:0][23:0] depth;
  } tile_t;

  // Depth to the quad queue
  typedef struct packed {
    logic [1:0] kind;
    logic [30:0] handle;
    bin_t bin;
    logic [3:0] tile_y;
    logic [3:0] tile_x;
    logic [15:0] mask;
  } vis_t;

  // Reorder buffer metadata, one word of the metadata macro
  typedef struct packed {
    logic [1:0] kind;
    bin_t bin;
    logic [3:0] tile_y;
    logic [3:0] tile_x;
    logic [1:0] quad;
    logic [3:0] coverage;
  } meta_t;

endpackage

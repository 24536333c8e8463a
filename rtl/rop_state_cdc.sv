// Static state crossing from hclk to clk, and status back to hclk.
// The fabric side copies the register set into a held word and raises req.
// The core side takes the held word into the pending copy when the
// synchronized req rises and answers with ack, and the fabric drops req when
// it sees ack. Status bits return through synchronizers, the stray count as
// Gray code.
module rop_state_cdc
  import rop_pkg::*;
(
  input  logic       hclk,
  input  logic       ahb_hresetn,
  input  state_t     state,
  input  logic       state_write,
  output logic       status_has_state,
  output logic       status_axi_error,
  output logic [7:0] status_stray_count,

  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  output state_t     pending,
  output logic       state_valid,
  input  logic       axi_error,
  input  logic [7:0] stray_count
);

  localparam state_t STATE_DEFAULT = '{
    resolve_base: 18'd0,
    clear_depth: 24'hFFFFFF,
    clear_color: 32'd0,
    dst_factor: FACTOR_ZERO,
    src_factor: FACTOR_ONE,
    depth_write: 1'b1,
    depth_func: CMP_LESS
  };

  logic hrst;
  logic req;
  logic ack;

  assign hrst = !ahb_hresetn;

  // Fabric side synchronizers
  logic ack_seen;
  logic [7:0] stray_gray;
  logic [7:0] stray_gray_seen;

  // The ack synchronizer resets to 1, so after a fabric reset the first req
  // waits until the core has dropped an ack left from before the reset.
  rop_sync2 #(.RESET_VALUE(1'b1)) ack_sync (
    .clk (hclk),
    .rst (hrst),
    .d   (ack),
    .q   (ack_seen)
  );

  // Resets to 1, so a fabric reset alone sends nothing
  rop_sync2 #(.RESET_VALUE(1'b1)) has_state_sync (
    .clk (hclk),
    .rst (hrst),
    .d   (state_valid),
    .q   (status_has_state)
  );

  rop_sync2 #(.RESET_VALUE(1'b0)) error_sync (
    .clk (hclk),
    .rst (hrst),
    .d   (axi_error),
    .q   (status_axi_error)
  );

  for (genvar i = 0; i < 8; i++) begin : g_stray_sync
    rop_sync2 #(.RESET_VALUE(1'b0)) stray_sync (
      .clk (hclk),
      .rst (hrst),
      .d   (stray_gray[i]),
      .q   (stray_gray_seen[i])
    );
  end

  for (genvar i = 0; i < 8; i++) begin : g_stray_binary
    assign status_stray_count[i] = ^stray_gray_seen[7:i];
  end

  // Fabric side handshake
  logic   dirty;
  logic   send;
  logic   held_clk;
  state_t held;

  assign send = (dirty || !status_has_state) && !req && !ack_seen;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      dirty <= 1'b0;
      req <= 1'b0;
    end else begin
      if (state_write)
        dirty <= 1'b1;
      else if (send)
        dirty <= 1'b0;
      if (send)
        req <= 1'b1;
      else if (ack_seen)
        req <= 1'b0;
    end
  end

  rop_clock_gate held_gate (
    .clk     (hclk),
    .en      (send),
    .test_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= state;
  end

  // Core side handshake
  logic req_seen;
  logic capture;
  logic pending_clk;

  rop_sync2 #(.RESET_VALUE(1'b0)) req_sync (
    .clk (clk),
    .rst (rst),
    .d   (req),
    .q   (req_seen)
  );

  assign capture = req_seen && !ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
      state_valid <= 1'b0;
    end else begin
      ack <= req_seen;
      if (capture)
        state_valid <= 1'b1;
    end
  end

  rop_clock_gate pending_gate (
    .clk     (clk),
    .en      (rst || capture),
    .test_en (scan_en),
    .gclk    (pending_clk)
  );

  // The held word is stable while req is high, so it is sampled directly
  always_ff @(posedge pending_clk) begin
    if (rst)
      pending <= STATE_DEFAULT;
    else
      pending <= held;
  end

  // Stray count to Gray code
  always_ff @(posedge clk) begin
    if (rst)
      stray_gray <= 8'd0;
    else
      stray_gray <= stray_count ^ (stray_count >> 1);
  end

endmodule

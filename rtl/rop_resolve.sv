// Resolve: AXI4 write master for the bin image.
// The color unit hands over the bin address with a start handshake and then
// streams 512 beats of 256 bits. We issue the four 128-beat bursts of the bin
// on AW as soon as they are accepted, independently of the W data. The W path
// is an output register plus a three-entry FIFO, and the color unit may issue
// a bank read only while it holds a credit (beat_ready), so every beat that
// is in flight when axi_wready falls has a slot.
module rop_resolve (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         start_valid,
  output logic         start_ready,
  input  logic [17:0]  start_base,

  input  logic         beat_issue,
  output logic         beat_ready,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp,

  output logic         axi_error
);

  localparam int FIFO_DEPTH = 3;
  localparam int CREDITS = FIFO_DEPTH + 1;

  // Address channel
  logic        aw_busy;
  logic [17:0] aw_base;
  logic [1:0]  aw_burst;
  logic        start;
  logic        aw_done;

  assign start = start_valid && start_ready;
  assign aw_done = axi_awvalid && axi_awready && (aw_burst == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_busy <= 1'b0;
      start_ready <= 1'b0;
      aw_burst <= 2'd0;
    end else begin
      if (start) begin
        aw_busy <= 1'b1;
        start_ready <= 1'b0;
        aw_burst <= 2'd0;
      end else if (axi_awvalid && axi_awready) begin
        aw_busy <= !aw_done;
        start_ready <= aw_done;
        aw_burst <= aw_burst + 2'd1;
      end else begin
        start_ready <= !aw_busy;
      end
    end
  end

  logic base_clk;

  rop_clock_gate base_gate (
    .clk     (clk),
    .en      (start),
    .test_en (scan_en),
    .gclk    (base_clk)
  );

  always_ff @(posedge base_clk) begin
    aw_base <= start_base;
  end

  assign axi_awvalid = aw_busy;
  assign axi_awaddr = {aw_base, aw_burst, 12'd0};
  assign axi_awlen = 8'd127;

  // Beat credits
  logic [2:0] free;
  logic [2:0] free_next;
  logic       w_handshake;

  assign w_handshake = axi_wvalid && axi_wready;

  always_comb begin
    free_next = free;
    if (beat_issue)
      free_next = free_next - 3'd1;
    if (w_handshake)
      free_next = free_next + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free <= 3'(CREDITS);
      beat_ready <= 1'b0;
    end else begin
      free <= free_next;
      beat_ready <= (free_next != 3'd0);
    end
  end

  // W FIFO
  logic [255:0] fifo_data [FIFO_DEPTH];
  logic [1:0]   fifo_count;
  logic [1:0]   fifo_read;
  logic [1:0]   fifo_write;
  logic         out_load;
  logic         fifo_pop;
  logic         fifo_push;
  logic         bypass;

  assign out_load = !axi_wvalid || axi_wready;
  assign fifo_pop = out_load && (fifo_count != 2'd0);
  assign bypass = out_load && (fifo_count == 2'd0) && beat_valid;
  assign fifo_push = beat_valid && !bypass;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= 2'd0;
      fifo_read <= 2'd0;
      fifo_write <= 2'd0;
    end else begin
      if (fifo_push)
        fifo_write <= (fifo_write == 2'(FIFO_DEPTH - 1)) ? 2'd0 : fifo_write + 2'd1;
      if (fifo_pop)
        fifo_read <= (fifo_read == 2'(FIFO_DEPTH - 1)) ? 2'd0 : fifo_read + 2'd1;
      if (fifo_push && !fifo_pop)
        fifo_count <= fifo_count + 2'd1;
      else if (fifo_pop && !fifo_push)
        fifo_count <= fifo_count - 2'd1;
    end
  end

  // Beats are numbered as they arrive, so axi_wready only moves the last flag
  logic [6:0] arrival_count;
  logic       arrival_last;

  always_ff @(posedge clk) begin
    if (rst)
      arrival_count <= 7'd0;
    else if (beat_valid)
      arrival_count <= arrival_count + 7'd1;
  end

  assign arrival_last = (arrival_count == 7'd127);

  logic fifo_last [FIFO_DEPTH];

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
    logic         entry_clk;
    logic [255:0] entry_data;
    logic         entry_last;

    rop_clock_gate entry_gate (
      .clk     (clk),
      .en      (fifo_push && (fifo_write == 2'(e))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= beat_data;
      entry_last <= arrival_last;
    end

    assign fifo_data[e] = entry_data;
    assign fifo_last[e] = entry_last;
  end

  // W output register
  logic         out_clk;
  logic         out_fill;
  logic [255:0] fifo_head;
  logic         fifo_head_last;

  assign out_fill = out_load && ((fifo_count != 2'd0) || beat_valid);

  always_comb begin
    case (fifo_read)
      2'd1: begin
        fifo_head = fifo_data[1];
        fifo_head_last = fifo_last[1];
      end
      2'd2: begin
        fifo_head = fifo_data[2];
        fifo_head_last = fifo_last[2];
      end
      default: begin
        fifo_head = fifo_data[0];
        fifo_head_last = fifo_last[0];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_wvalid <= 1'b0;
      axi_wlast <= 1'b0;
    end else if (out_load) begin
      axi_wvalid <= out_fill;
      if (out_fill)
        axi_wlast <= (fifo_count != 2'd0) ? fifo_head_last : arrival_last;
    end
  end

  rop_clock_gate out_gate (
    .clk     (clk),
    .en      (out_fill),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    axi_wdata <= (fifo_count != 2'd0) ? fifo_head : beat_data;
  end

  // Write response
  always_ff @(posedge clk) begin
    if (rst) begin
      axi_bready <= 1'b0;
      axi_error <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      if (axi_bvalid && axi_bready && (axi_bresp != 2'b00))
        axi_error <= 1'b1;
    end
  end

endmodule

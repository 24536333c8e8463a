// Color buffer: four banks of one quad per word, shared by blend, clear and resolve.
// Drained items enter a two-entry skid buffer, so drain_ready is a register.
// Quads issue a bank read into blend, bin starts load the back copy and clear
// the banks, and bin ends start resolve, which reads banks 0,1 and 2,3 on
// alternate cycles. A clear that meets a running resolve writes each word into
// the idle bank pair one cycle after resolve read it, and sweeps the words read
// before the clear arrived once resolve has read its last word.
module rop_color
  import rop_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         drain_valid,
  output logic         drain_ready,
  input  meta_t        drain_meta,
  input  logic         drain_discard,
  input  logic [127:0] drain_color,

  input  logic         back_valid,
  output logic         back_pop,
  input  back_t        back,

  output logic         color_conflict,

  output logic         start_valid,
  input  logic         start_ready,
  output logic [17:0]  start_base,

  output logic         beat_issue,
  input  logic         beat_ready,
  output logic         beat_valid,
  output logic [255:0] beat_data
);

  // Drain skid buffer
  logic         head_valid;
  meta_t        head_meta;
  logic         head_discard;
  logic [127:0] head_color;
  logic         skid_valid;
  meta_t        skid_meta;
  logic         skid_discard;
  logic [127:0] skid_color;
  logic         accept;
  logic         consume;
  logic         head_load;
  logic         head_fill;
  logic         skid_fill;

  assign accept = drain_valid && drain_ready;
  assign head_load = !head_valid || consume;
  assign head_fill = head_load && (skid_valid || accept);
  assign skid_fill = accept && !head_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      drain_ready <= 1'b0;
    end else begin
      if (head_load)
        head_valid <= skid_valid || accept;
      skid_valid <= skid_fill || (skid_valid && !head_load);
      drain_ready <= !(skid_fill || (skid_valid && !head_load));
    end
  end

  logic head_clk;
  logic skid_clk;

  rop_clock_gate head_gate (
    .clk     (clk),
    .en      (head_fill),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  rop_clock_gate skid_gate (
    .clk     (clk),
    .en      (skid_fill),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head_meta <= skid_valid ? skid_meta : drain_meta;
    head_discard <= skid_valid ? skid_discard : drain_discard;
    head_color <= skid_valid ? skid_color : drain_color;
  end

  always_ff @(posedge skid_clk) begin
    skid_meta <= drain_meta;
    skid_discard <= drain_discard;
    skid_color <= drain_color;
  end

  // Head decode
  logic [1:0] head_bank;
  logic [7:0] head_addr;
  logic       head_quad;
  logic       head_start;
  logic       head_end;
  logic       head_other;

  assign head_bank = head_meta.quad;
  assign head_addr = {head_meta.tile_y, head_meta.tile_x};
  assign head_quad = head_valid && (head_meta.kind == KIND_GEOM);
  assign head_start = head_valid && (head_meta.kind == KIND_BIN_START);
  assign head_end = head_valid && (head_meta.kind == KIND_BIN_END);
  assign head_other = head_valid && !head_quad && !head_start && !head_end;

  // Bank activity
  logic       resolve_active;
  logic [8:0] resolve_beat;
  logic       resolve_read;
  logic       merge;
  logic       follow_valid;
  logic       follow_pair;
  logic [7:0] follow_addr;
  logic [8:0] sweep_addr;
  logic [8:0] sweep_end;
  logic       sweep_busy;
  logic       sweep_run;
  logic       banks_busy;

  assign sweep_busy = (sweep_addr != sweep_end);
  assign sweep_run = sweep_busy && !resolve_active && !follow_valid;
  assign banks_busy = resolve_active || follow_valid || sweep_busy;
  assign resolve_read = resolve_active && beat_ready;

  // Blend
  logic [1:0]         src_factor;
  logic [1:0]         dst_factor;
  logic               blend_conflict;
  logic               blend_lane_busy;
  logic               blend_empty;
  logic               blend_issue;
  logic [3:0][127:0]  bank_rdata;
  logic               write_valid;
  logic [1:0]         write_bank;
  logic [7:0]         write_addr;
  logic [127:0]       write_data;
  logic               write_parked;
  logic               flush_valid;
  logic [1:0]         flush_bank;
  logic [7:0]         flush_addr;
  logic [127:0]       flush_data;
  logic               blend_quad;

  assign blend_quad = head_quad && !head_discard && !banks_busy;
  assign blend_issue = blend_quad && !blend_conflict && !blend_lane_busy;

  rop_blend blend (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .src_factor    (src_factor),
    .dst_factor    (dst_factor),
    .quad_valid    (blend_quad),
    .quad_bank     (head_bank),
    .quad_addr     (head_addr),
    .quad_coverage (head_meta.coverage),
    .quad_color    (head_color),
    .conflict      (blend_conflict),
    .lane_busy     (blend_lane_busy),
    .empty         (blend_empty),
    .issue         (blend_issue),
    .bank_rdata    (bank_rdata),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .write_parked  (write_parked),
    .flush_valid   (flush_valid),
    .flush_bank    (flush_bank),
    .flush_addr    (flush_addr),
    .flush_data    (flush_data)
  );

  // Drain actions
  logic bin_open;
  logic start_seen;
  logic reach;
  logic reach_clear;
  logic pass_start;
  logic end_done;
  logic resolve_start;

  // A bin start rewrites start_base, so it waits until resolve has taken the previous one
  assign reach = head_start && !start_seen && back_valid && blend_empty && !start_valid;
  assign reach_clear = reach && head_meta.bin.clear;
  assign pass_start = head_start && start_seen && !banks_busy;
  assign end_done = head_end && (!bin_open || (blend_empty && !start_valid));
  assign resolve_start = end_done && bin_open;
  assign consume = blend_issue || (head_quad && head_discard) || pass_start || end_done || head_other;
  assign back_pop = reach;

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_open <= 1'b0;
      start_seen <= 1'b0;
      start_valid <= 1'b0;
      color_conflict <= 1'b0;
    end else begin
      if (pass_start)
        bin_open <= 1'b1;
      else if (end_done)
        bin_open <= 1'b0;
      if (reach)
        start_seen <= 1'b1;
      else if (pass_start)
        start_seen <= 1'b0;
      if (resolve_start)
        start_valid <= 1'b1;
      else if (start_ready)
        start_valid <= 1'b0;
      color_conflict <= blend_quad && blend_conflict;
    end
  end

  // Back copy
  always_ff @(posedge clk) begin
    if (rst) begin
      src_factor <= FACTOR_ONE;
      dst_factor <= FACTOR_ZERO;
    end else if (reach) begin
      src_factor <= back.src_factor;
      dst_factor <= back.dst_factor;
    end
  end

  logic        back_clk;
  logic [31:0] clear_color;
  logic [17:0] resolve_base;

  rop_clock_gate back_gate (
    .clk     (clk),
    .en      (reach),
    .test_en (scan_en),
    .gclk    (back_clk)
  );

  always_ff @(posedge back_clk) begin
    clear_color <= back.clear_color;
    resolve_base <= back.resolve_base;
  end

  // Bin address, added the cycle after the reach while the bin start is still at the head
  logic base_add;
  logic base_clk;

  always_ff @(posedge clk) begin
    if (rst)
      base_add <= 1'b0;
    else
      base_add <= reach;
  end

  rop_clock_gate base_gate (
    .clk     (clk),
    .en      (base_add),
    .test_en (scan_en),
    .gclk    (base_clk)
  );

  always_ff @(posedge base_clk) begin
    start_base <= resolve_base + {6'd0, head_meta.bin.bin_y, head_meta.bin.bin_x};
  end

  // Resolve reads
  logic resolve_clk;

  rop_clock_gate resolve_gate (
    .clk     (clk),
    .en      (rst || resolve_start || resolve_read),
    .test_en (scan_en),
    .gclk    (resolve_clk)
  );

  always_ff @(posedge resolve_clk) begin
    if (rst || resolve_start)
      resolve_beat <= 9'd0;
    else
      resolve_beat <= resolve_beat + 9'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      resolve_active <= 1'b0;
      merge <= 1'b0;
    end else begin
      if (resolve_start)
        resolve_active <= 1'b1;
      else if (resolve_read && (resolve_beat == 9'd511))
        resolve_active <= 1'b0;
      if (reach_clear && resolve_active)
        merge <= 1'b1;
      else if (!resolve_active)
        merge <= 1'b0;
    end
  end

  assign beat_issue = resolve_read;

  // Clear behind resolve
  logic follow_load;
  logic follow_clk;

  assign follow_load = resolve_read && (merge || reach_clear);

  always_ff @(posedge clk) begin
    if (rst)
      follow_valid <= 1'b0;
    else
      follow_valid <= follow_load;
  end

  rop_clock_gate follow_gate (
    .clk     (clk),
    .en      (follow_load),
    .test_en (scan_en),
    .gclk    (follow_clk)
  );

  always_ff @(posedge follow_clk) begin
    follow_pair <= resolve_beat[0];
    follow_addr <= resolve_beat[8:1];
  end

  // Clear sweep
  logic sweep_clk;

  rop_clock_gate sweep_gate (
    .clk     (clk),
    .en      (rst || reach_clear || sweep_run),
    .test_en (scan_en),
    .gclk    (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    if (rst) begin
      sweep_addr <= 9'd0;
      sweep_end <= 9'd0;
    end else if (reach_clear) begin
      sweep_addr <= 9'd0;
      sweep_end <= resolve_active ? (resolve_beat + 9'd1) >> 1 : 9'd256;
    end else begin
      sweep_addr <= sweep_addr + 9'd1;
    end
  end

  // Banks
  // The write-back buffer is empty whenever resolve or clear holds the banks
  logic [127:0] spare_data;

  assign spare_data = banks_busy ? {4{clear_color}} : flush_data;

  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic         blend_read;
    logic         blend_write;
    logic         blend_data;
    logic         flush_write;
    logic         resolve_bank_read;
    logic         follow_write;
    logic         ce;
    logic         we;
    logic [7:0]   addr;
    logic [127:0] wdata;

    assign blend_read = blend_issue && (head_bank == 2'(k));
    assign blend_data = write_valid && (write_bank == 2'(k));
    assign blend_write = blend_data && !write_parked;
    assign flush_write = flush_valid && (flush_bank == 2'(k));
    assign resolve_bank_read = resolve_read && (resolve_beat[0] == 1'(k / 2));
    assign follow_write = follow_valid && (follow_pair == 1'(k / 2));
    assign ce = blend_read || blend_write || flush_write || resolve_bank_read || follow_write || sweep_run;
    assign we = blend_write || flush_write || follow_write || sweep_run;

    // Blend and the resolve and clear engines never hold the banks together, and
    // follow writes go to the pair that resolve is not reading, so every address
    // select comes from registers and the issue decision drives only ce.
    always_comb begin
      if (blend_write)
        addr = write_addr;
      else if (flush_write)
        addr = flush_addr;
      else if (!banks_busy)
        addr = head_addr;
      else if (resolve_active && (resolve_beat[0] == 1'(k / 2)))
        addr = resolve_beat[8:1];
      else if (follow_valid)
        addr = follow_addr;
      else
        addr = sweep_addr[7:0];
    end

    // A parked write-back leaves the bank idle, so wdata may follow it without the hold decision
    assign wdata = blend_data ? write_data : spare_data;

    rop_sram_sp bank (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (bank_rdata[k])
    );
  end

  // Resolve beats
  logic read_valid;
  logic read_pair;
  logic beat_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      read_valid <= resolve_read;
      beat_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_pair <= resolve_beat[0];
  end

  rop_clock_gate beat_gate (
    .clk     (clk),
    .en      (read_valid),
    .test_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= read_pair ? {bank_rdata[3], bank_rdata[2]} : {bank_rdata[1], bank_rdata[0]};
  end

endmodule

// Primitive input: words from the port go straight into a two-entry FIFO with
// a registered ready, and the record assembler turns them into triangles and bin
// markers for setup. After a core reset it drops whole records up to a bin
// start; the binning unit is reset with the core, so the first word is a
// header. Records whose length disagrees with their kind are dropped up to
// their last word.
module rop_prim_in
  import rop_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic prim_valid,
  output logic prim_ready,
  input  logic prim_last,
  input  logic [63:0] prim_data,
  input  logic state_valid,
  output logic out_valid,
  input  logic out_ready,
  output prim_t out
);

  typedef enum logic {
    SEEK_START,
    RUN
  } seek_t;

  logic ready_q;
  logic push;
  logic [64:0] word0_q;
  logic [64:0] word1_q;
  logic write_q;
  logic read_q;
  logic [1:0] count_q;
  logic [1:0] count_next;
  logic head_valid;
  logic head_last;
  logic [63:0] head_data;
  logic [1:0] head_kind;
  logic [1:0] gclk_word;

  seek_t seek_q;
  logic [1:0] index_q;
  logic drop_q;
  logic [38:0] header_q;
  logic [63:0] data1_q;
  logic [63:0] data2_q;
  logic header_load;
  logic data1_load;
  logic data2_load;
  logic gclk_header;
  logic gclk_data1;
  logic gclk_data2;

  logic skipping;
  logic emit;
  logic out_free;
  logic pop;
  logic out_load;
  logic [32:0] source;
  logic [197:0] geometry;
  logic gclk_out;

  // Port FIFO; the ready is registered, so it allows one more word after it is sampled.
  // While no state has arrived since reset we take nothing, so no bin start can pass.
  // The reset also masks the ready, because its flop clears only on the first edge.
  assign prim_ready = ready_q && !rst;
  assign push = prim_valid && prim_ready;
  assign count_next = count_q + {1'b0, push} - {1'b0, pop};

  rop_clock_gate u_gate_word0 (
    .clk(clk),
    .en(push && !write_q),
    .test_en(scan_en),
    .gclk(gclk_word[0])
  );

  rop_clock_gate u_gate_word1 (
    .clk(clk),
    .en(push && write_q),
    .test_en(scan_en),
    .gclk(gclk_word[1])
  );

  always_ff @(posedge gclk_word[0]) begin
    word0_q <= {prim_last, prim_data};
  end

  always_ff @(posedge gclk_word[1]) begin
    word1_q <= {prim_last, prim_data};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_q <= 1'b0;
      read_q <= 1'b0;
      count_q <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      if (push)
        write_q <= !write_q;
      if (pop)
        read_q <= !read_q;
      count_q <= count_next;
      ready_q <= state_valid && count_next != 2'd2;
    end
  end

  assign head_valid = count_q != 2'd0;
  assign {head_last, head_data} = read_q ? word1_q : word0_q;
  assign head_kind = head_data[1:0];

  // Record assembly
  assign skipping = drop_q;

  always_comb begin
    emit = 1'b0;
    if (!skipping) begin
      if (index_q == 2'd0)
        emit = head_last && (head_kind == KIND_BIN_START || (head_kind == KIND_BIN_END && seek_q == RUN));
      else if (index_q == 2'd3)
        emit = head_last;
    end
  end

  assign out_free = !out_valid || out_ready;
  assign pop = head_valid && (!emit || out_free);
  assign out_load = pop && emit;

  always_ff @(posedge clk) begin
    if (rst) begin
      seek_q <= SEEK_START;
      index_q <= 2'd0;
      drop_q <= 1'b0;
    end else if (pop) begin
      if (skipping) begin
        if (head_last)
          drop_q <= 1'b0;
      end else if (index_q == 2'd0) begin
        if (head_last) begin
          if (head_kind == KIND_BIN_START)
            seek_q <= RUN;
        end else if (head_kind == KIND_GEOM && seek_q == RUN) begin
          index_q <= 2'd1;
        end else begin
          drop_q <= 1'b1;
        end
      end else if (index_q == 2'd3) begin
        index_q <= 2'd0;
        drop_q <= !head_last;
      end else begin
        index_q <= head_last ? 2'd0 : index_q + 2'd1;
      end
    end
  end

  assign header_load = pop && !skipping && index_q == 2'd0;
  assign data1_load = pop && !skipping && index_q == 2'd1;
  assign data2_load = pop && !skipping && index_q == 2'd2;

  rop_clock_gate u_gate_header (
    .clk(clk),
    .en(header_load),
    .test_en(scan_en),
    .gclk(gclk_header)
  );

  rop_clock_gate u_gate_data1 (
    .clk(clk),
    .en(data1_load),
    .test_en(scan_en),
    .gclk(gclk_data1)
  );

  rop_clock_gate u_gate_data2 (
    .clk(clk),
    .en(data2_load),
    .test_en(scan_en),
    .gclk(gclk_data2)
  );

  always_ff @(posedge gclk_header) begin
    header_q <= head_data[38:0];
  end

  always_ff @(posedge gclk_data1) begin
    data1_q <= head_data;
  end

  always_ff @(posedge gclk_data2) begin
    data2_q <= head_data;
  end

  // Output register; a marker's header is the head word itself
  assign source = index_q == 2'd0 ? head_data[32:0] : header_q[32:0];
  assign geometry = {header_q[38:33], head_data, data2_q, data1_q};

  rop_clock_gate u_gate_out (
    .clk(clk),
    .en(out_load),
    .test_en(scan_en),
    .gclk(gclk_out)
  );

  always_ff @(posedge gclk_out) begin
    out.kind <= source[1:0];
    out.handle <= source[32:2];
    out.bin <= '{bin_y: source[13:8], bin_x: source[7:2], clear: source[14]};
    out.dzdy <= geometry[197:166];
    out.dzdx <= geometry[165:134];
    out.z0 <= geometry[133:102];
    out.y2 <= geometry[101:85];
    out.x2 <= geometry[84:68];
    out.y1 <= geometry[67:51];
    out.x1 <= geometry[50:34];
    out.y0 <= geometry[33:17];
    out.x0 <= geometry[16:0];
  end

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else if (out_load)
      out_valid <= 1'b1;
    else if (out_ready)
      out_valid <= 1'b0;
  end

endmodule

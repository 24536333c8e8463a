`timescale 1ns/1ps
// Fabric side: AHB-Lite master and the fabric reset
module rop_tb_ahb (
  input  logic        hclk,
  output logic        ahb_hresetn,
  output logic        ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  output logic        ahb_hready,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp,
  input  logic [31:0] ahb_hrdata
);

  import rop_scoreboard_pkg::*;

  task automatic idle();
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_haddr = 12'($urandom);
    ahb_hsize = 3'd2;
  endtask

  // Queued transfers back to back; with ahb_release set, the fabric reset
  // ends in the cycle of the first address phase
  task automatic run();
    int count;
    count = ahb_ops.size();
    ahb_read_data.delete();
    for (int c = 0; c <= count + 1; c++) begin
      @(posedge hclk);
      if (ahb_hresetn && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail($sformatf("AHB hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      if (c >= 2 && ahb_ops[c-2].sel && ahb_ops[c-2].trans[1] && !ahb_ops[c-2].write)
        ahb_read_data.push_back(ahb_hrdata);
      #(0.25 * hclk_period_ns);
      if (ahb_release)
        ahb_hresetn = 1;
      if (c < count) begin
        ahb_hsel = ahb_ops[c].sel;
        ahb_htrans = ahb_ops[c].trans;
        ahb_hwrite = ahb_ops[c].write;
        ahb_haddr = ahb_ops[c].address;
        ahb_hsize = ahb_ops[c].size;
      end else begin
        idle();
      end
      ahb_hwdata = $urandom;
      if (c >= 1 && c - 1 < count && ahb_ops[c-1].write) begin
        ahb_hwdata = ahb_ops[c-1].data;
        if (ahb_ops[c-1].sel && ahb_ops[c-1].trans[1])
          void'(reg_write(ahb_ops[c-1].address, ahb_ops[c-1].size, ahb_ops[c-1].data));
      end
    end
    ahb_ops.delete();
  endtask

  // Fabric reset; the master issues nothing meanwhile
  task automatic reset_assert(int cycles);
    @(posedge hclk);
    #(0.25 * hclk_period_ns);
    ahb_hresetn = 0;
    idle();
    repeat (cycles) begin
      @(posedge hclk);
      if (ahb_hreadyout !== 1'b1)
        fail("hreadyout low in fabric reset");
    end
    regs_default();
  endtask

  initial begin
    ahb_hresetn = 0;
    ahb_hready = 1;
    ahb_hwdata = 0;
    idle();
    forever begin
      wait (ahb_request);
      if (ahb_reset_cycles > 0)
        reset_assert(ahb_reset_cycles);
      else
        run();
      ahb_reset_cycles = 0;
      ahb_release = 0;
      ahb_request = 0;
    end
  end

endmodule

// Gate netlist that breaks each rule of the netlist report: a flop without a scan twin, a latch,
// three stall copies where the package asks for four, and most of its cells in SLVT
module limmat_rop (clk, d, q);
  input clk;
  input d;
  output q;
  wire a;
  wire b;
  wire c;
  DFFHQx4_ASAP7_75t_R \u_work.q_reg$_DFF_P_  (.CLK(clk), .D(d), .Q(a));
  DLLx1_ASAP7_75t_R \u_work.hold$_DLATCH_N_  (.CLK(clk), .D(a), .Q(b));
  DFFHQNx1_ASAP7_75t_SL \u_stall.g_copy[0].copy_q$_SDFF_PP1_  (.CLK(clk), .D(b), .QN(c));
  DFFHQNx1_ASAP7_75t_SL \u_stall.g_copy[1].copy_q$_SDFF_PP1_  (.CLK(clk), .D(b), .QN());
  DFFHQNx1_ASAP7_75t_SL \u_stall.g_copy[2].copy_q$_SDFF_PP1_  (.CLK(clk), .D(b), .QN());
  INVx1_ASAP7_75t_SL out (.A(c), .Y(q));
endmodule

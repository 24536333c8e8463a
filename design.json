{
 "top": "limmat_rop",
 "files": [
  "rtl/rop_pkg.sv",
  "rtl/limmat_rop.sv",
  "rtl/rop_blend.sv",
  "rtl/rop_blend_lane.sv",
  "rtl/rop_clock_gate.sv",
  "rtl/rop_color.sv",
  "rtl/rop_depth.sv",
  "rtl/rop_depth_slice.sv",
  "rtl/rop_dispatch.sv",
  "rtl/rop_pixel_eval.sv",
  "rtl/rop_prim_in.sv",
  "rtl/rop_raster_coarse.sv",
  "rtl/rop_raster_fine.sv",
  "rtl/rop_regs.sv",
  "rtl/rop_reset_sync.sv",
  "rtl/rop_resolve.sv",
  "rtl/rop_rob.sv",
  "rtl/rop_setup.sv",
  "rtl/rop_sram_1r1w.sv",
  "rtl/rop_sram_sp.sv",
  "rtl/rop_stall.sv",
  "rtl/rop_state_cdc.sv",
  "rtl/rop_sync2.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "hclk",
   "period_ns": 2.5,
   "target_ns": 2.5
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ahb_hresetn",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "limmat_rop_tb",
  "files": [
   "tb/rop_model_pkg.sv",
   "tb/rop_scoreboard_pkg.sv",
   "tb/rop_stimulus_pkg.sv",
   "tb/rop_tb_ahb.sv",
   "tb/rop_tb_binner.sv",
   "tb/rop_tb_control.sv",
   "tb/rop_tb_draw.sv",
   "tb/rop_tb_l2.sv",
   "tb/rop_tb_shader.sv",
   "tb/rop_tb_state.sv",
   "tb/limmat_rop_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=backpressure",
   "+test=core_reset",
   "+test=fabric_reset",
   "+test=depth",
   "+test=blend",
   "+test=fill_rule",
   "+test=state_change",
   "+test=protocol",
   "+test=ready_after_valid",
   "+test=bin_order"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "tb/rop_model_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "fill_efficiency_pct",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "GPU-Hi: GPU RTL platform implementation and efficiency analysis",
   "GPUs: A Closer Look"
  ]
 }
}

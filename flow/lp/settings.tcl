# Settings of the recovery layout limmat_rop_lp over release 1.0's, by stage (um, ps)

# Spare cells
# Forty groups of ten gates, one scan flop and a low and a high tie each. The gates are dealt to the
# groups kind by kind, so that every group holds a mix.
set spare_gates {
  INVx1 inv 64
  BUFx2 buf 48
  NAND2x1 nand2 64
  NOR2x1 nor2 64
  AOI21x1 aoi21 40
  OAI21x1 oai21 40
  AOI22x1 aoi22 24
  OAI22x1 oai22 24
  XOR2x1 xor2 16
  AO22x1 ao22 16
}
set spare_flop SDFHx1
set spare_tie_low TIELOx1
set spare_tie_high TIEHIx1
set spare_flavour _ASAP7_75t_R
set spare_groups 40
set spare_grid_groups 30
set spare_prefix spare_
# The flops of the groups nearest the fabric's registers join hclk, the others clk.
set spare_hclk_flops 8

# Groups where the specification expects late changes: the register patterns and their share of groups
set spare_late_areas {
  4 {u_state_cdc.* u_regs.*}
  3 {u_stall.* u_dispatch.*}
  3 {u_color.skid_* u_color.head_* u_color.drain_* u_rob.head* u_rob.drain*}
}
# A group's cells stand in a cluster of this reach around its point, clear of the macros by this much.
set spare_cluster 2.0
set spare_macro_clearance 4.0

# Clock tree
# The macros' own clock gates, each driving its macro pin through a buffer at the macro's pin edge
set macro_gate_patterns {*u_clock_gate* *u_read_gate* *u_write_gate*}
set macro_gate_offset 1.5
# Buffers between a clock port and its tree's root, by clock, so that the port registers' insertion
# delay stays near release 1.1's
set clock_root_delay {hclk 2}
set clock_delay_buffer BUFx4f_ASAP7_75t_L

# Scan stitch behind the tree
# Leaves are taken in bands of this height, west to east and back.
set scan_leaf_band 10.8
set scan_port_buffer BUFx2_ASAP7_75t_R

# Repair behind the tree
# The kit's hold cells serve hold repair alone. The hold margin is r9's: its repair aimed at 15 ps on
# estimated wires, and sign-off read 11.4 ps, 3.6 ps less. 13 ps then leaves 1.4 ps over the goal of
# 8 ps for the spread of a new layout.
set hold_cells {}
foreach size {1 2 3 4} {
  foreach flavour {R L} {
    lappend hold_cells HB${size}xp67_ASAP7_75t_$flavour
  }
}
set hold_margin 13
# Setup is repaired with 20 ps in hand, not 1.0's 10: the first layout of this level ended at 26.8 ps in
# the flow and 34.2 ps at sign-off, against a goal of 30 ps.
set setup_margin 20

# Global route
# Sizing down gives back power only where setup keeps this slack.
set recover_power_pct 30
set recover_setup_floor 45

# Flavour swaps on the routed design
# Cells on paths with this setup slack at SS go one flavour slower, SLVT to LVT, LVT to RVT, in rounds.
# A swap that leaves its cell under the floor, or under the hold floor at FF, is taken back.
set swap_setup_slack 60
set swap_setup_floor 50
set swap_hold_floor 13
set swap_rounds 6
set flavour_order {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_R}
set slvt_limit_pct 28

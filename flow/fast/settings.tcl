# Settings of the speed grade limmat_rop_fast over release 1.0's, by stage (um, ps)

# Spare cells
# Forty groups of ten gates, one scan flop and a low and a high tie each, 27 of them spread by the cell
# density. The gates are dealt to the groups kind by kind, so that every group holds a mix.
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
set spare_grid_groups 27
set spare_prefix spare_
# The flops of the groups nearest the fabric's registers join hclk, the others clk.
set spare_hclk_flops 8

# Groups where the specification expects late changes: their share of groups, the register patterns and
# where they are taken. The color unit's registers in the upper arm get groups of their own, since
# release 1.3 found no spare there within 69 um.
set spare_late_areas {
  4 {u_state_cdc.* u_regs.*} all
  3 {u_stall.* u_dispatch.*} all
  3 {u_color.skid_* u_color.head_* u_color.drain_* u_rob.head* u_rob.drain*} all
  3 {u_color.*} arm
}
# A group's cells stand in a cluster of this reach around its point, clear of the macros by this much.
set spare_cluster 2.0
set spare_macro_clearance 4.0
# Groups beside late changes may stand in the macros' pin channels, where the color unit's registers are.
set spare_channel_cluster 0.5
set spare_channel_clearance 0.5

# Clock tree
# The macros' own clock gates, each driving its macro pin through a buffer at the macro's pin edge
set macro_gate_patterns {*u_clock_gate* *u_read_gate* *u_write_gate*}
set macro_gate_offset 1.5
# Buffers between a clock port and its tree's root, by clock, as in release 1.2
set clock_root_delay {hclk 2}
set clock_delay_buffer BUFx4f_ASAP7_75t_L
# Each macro gate hangs on a net of its branch within macro_gate_window of the register mean at the macro
# pin: the one nearest the mean among those whose enable and macro pins keep macro_gate_slack of setup
# slack, or else the one with the most slack (ps)
set macro_gate_window 60
set macro_gate_slack 60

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
# The fabric's input paths lost 6 ps of hold from global route to sign-off in the level's first layout
# (+13 ps aimed, +7.0 ps read on ahb_haddr[3] to u_regs.data_reg[1]), since the hclk register that port
# budgets count from moves with the routed tree. Hold repair aims that much further on hclk, by adding it
# to the constraints' hold uncertainty for the repair alone. The repair checks hold_uncertainty against the
# level's common constraints before it changes anything.
set hold_uncertainty 8
set hold_clock_extra {hclk 6}
# Setup is repaired with 20 ps in hand, as in release 1.2.
set setup_margin 20

# Global route
# Sizing down gives back power only where setup keeps this slack.
set recover_power_pct 30
set recover_setup_floor 45

# Flavour swaps on the routed design
# Cells on the worst path to each endpoint under the speed target at SS go one flavour faster, RVT to LVT,
# LVT to SLVT, in rounds, while SLVT stays under speed_slvt_pct of the cells. Sign-off read the input
# paths of prim_* up to 9 ps worse than the flow's final timing in the level's first layout (+31.8 ps on
# prim_data[34] against the flow's +40.6 ps at its worst), so the target leaves the goal of 30 ps 15 ps.
set speed_setup_target 45
set speed_endpoints 5000
set speed_rounds 6
set speed_slvt_pct 20
# Cells on paths with this setup slack at SS go one flavour slower, SLVT to LVT, LVT to RVT, in rounds.
# A swap that leaves its cell under the floor, or under the hold floor at FF, is taken back.
set swap_setup_slack 60
set swap_setup_floor 50
set swap_hold_floor 13
set swap_rounds 6
set flavour_order {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_R}
set slvt_limit_pct 28

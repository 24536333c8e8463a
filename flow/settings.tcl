# Layout settings of limmat_rop, by stage (um)

# Floorplan
# The side a of the L is found from the netlist's area at this utilization, and is never less than the
# macro row needs. A fixed value in outline_side overrides it once the outline is frozen.
set utilization 0.52
set outline_side {}
set site asap7sc7p5t
set side_step 0.54
set core_margin 0.54
set signal_layers M2-M7
set clock_layers M4-M7

# Timing
# rst_n is asynchronous: it carries no input delay, and set_max_delay bounds its paths.
set async_inputs {rst_n}

# Macros
# The 256x128 row runs west to east along the north edge, in pairs that face each other across a pin
# channel. Each entry is a role, an orientation and the gap to the next macro.
set macro_row {
  depth0 MY 8.0
  depth1 R0 0.0
  depth2 MY 8.0
  color0 R0 0.0
  color1 MY 8.0
  color2 R0 0.0
  color3 MY 0.0
}
set dispatch_channel 12.0

# Macros by master and instance path, in the order of the patterns, and by name within a pattern.
# The metadata macro comes first, nearest the dispatch corner.
set row_macros {fakeram_256x128 {*depth* *color*}}
set reorder_macros {fakeregfile_128x64 {*meta* *color*}}
set reorder_channel 8.0
set reorder_offset 0.4
set macro_y_grid 2.16
set macro_halo 1.08

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid: width, spacing between the VDD and VSS strap of a pair, pitch and offset of each layer
set rail_width 0.018
set m5_straps {0.12 0.072 5.4 0.3}
set m6_straps {0.288 0.096 5.4 0.513}
set m7_straps {0.544 0.16 10.8 1.0}
set m8_straps {1.6 1.6 21.6 2.0}
set m9_straps {1.6 1.6 21.6 2.0}

# Pins
# Edges that run north take horizontal pins, edges that run east vertical ones.
set pin_depth 0.192
set pin_layer_west M4
set pin_layer_notch_east M4
set pin_layer_south M5
set pin_layer_notch_north M5

# Scan
# Plain flops and their scan twins. The reset synchronizer's flops have an asynchronous clear and stay
# out of the chains. A synchronizer's first stage is always followed by its own second stage.
set scan_swap {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set scan_exclude {*u_reset_sync.*}
set synchronizer_first {*.meta$*}
set synchronizer_second {*.q$*}
set scan_chains 16
set scan_clock_chain 15
set scan_band 10.8

# Placement
set place_density 0.62
set place_seed 1

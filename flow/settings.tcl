# Layout settings of limmat_rop, by stage (um)

# Floorplan
# The side a of the L is found from the netlist's area at this utilization. The outline is frozen with the
# RTL, at the side where the frozen netlist fills 52% of the L.
set utilization 0.52
set outline_side 148.50
set site asap7sc7p5t
set side_step 0.54
set core_margin 0.54
set signal_layers M2-M7
set clock_layers M4-M7

# Timing
# rst_n is asynchronous: it carries no input delay, and set_max_delay bounds its paths.
set async_inputs {rst_n}
# Ports that the functional constraints hold by case analysis, with their value
set case_ports {scan_en 0}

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
set dispatch_channel 6.92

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

# Clock tree
# The tree is built of LVT buffers only, so that no branch inverts, and its wires are estimated on M5,
# where the router puts the trunks, rather than with the platform's average clock wire.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_wire_layer M5
set clock_max_skew 20
set clock_sink_slew 60
set macro_clock_pins {clk wclk rclk}
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_leaves 4
set macro_clock_levels 2

# Limits of the finished trees (ps): the spread of the register clock arrivals, which stays within
# twice the port registers' window, and the latest arrival at each corner
set clock_skew_limit 60
set clock_latency_limit {slow 350 fast 230}

# Repair behind the tree (ps)
# Hold reads about 5 ps worse on extracted wires after routing than on the estimates here, so hold is
# repaired with a margin.
set setup_margin 10
set hold_margin 15

# Electrical repair behind the tree keeps this share of each slew and capacitance limit in hand
# (percent), since extracted wires load some nets more than the estimates do. It runs again after
# setup repair, whose new buffers can break a limit.
set slew_margin 20
set cap_margin 10

# Global route
# Detailed routing starts only above this setup slack (ps).
set route_setup_floor -20

# Cut layer above the macros' pins, kept free of vias this far (um) on both sides of each pin edge
set macro_pin_cut_layer V4
set macro_pin_cut_reach 0.1

# Fill
# Decaps first, largest first, then plain fillers for the last sites, each in the flavour of its
# neighbours so that the threshold implants stay continuous
set filler_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$flavour
  }
}

# Port registers within this window around their clock's mean arrival: percent of the period, ps
set port_window_pct 5
set port_window_ps 30

# Setup and hold repair behind the built tree and the stitched chains, at the slow and the fast corner
# together

source [file join [file dirname [info script]] lib.tcl]

read_db [stage_file 11_scan_stitch]

# The constraints are read again with the tree built, so that every port budget counts from the
# register nearest the mean arrival of its clock.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) $::env(CORNERS)
set_propagated_clock [all_clocks]
set_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
check_lp_constraints
set hold_census [hold_buffer_names]

estimate_parasitics -placement
repair_electrical -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_electrical -slew_margin $slew_margin -cap_margin $cap_margin
repair_hold $hold_margin
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_stage_timing 12_cts_repair
set hold_buffers [hold_buffers_since $hold_census]
set report [open [report_file 12_cts_repair] a]
puts $report "hold_buffers_added [dict size $hold_buffers] ([count_by_master $hold_buffers])"
close $report
report_clock_tree 12_cts_repair
report_macro_clocks 12_cts_repair
report_port_registers 12_cts_repair $port_window_pct $port_window_ps
report_spares 12_cts_repair

save_stage 12_cts_repair

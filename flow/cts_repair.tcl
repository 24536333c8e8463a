# Setup and hold repair behind the built tree, at the slow and the fast corner together

source [file join [file dirname [info script]] lib.tcl]

read_db [stage_file 10_cts]

# The constraints are read again with the tree built, so that every port budget counts from the
# register nearest the mean arrival of its clock.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) $::env(CORNERS)
set_propagated_clock [all_clocks]
set_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
check_constraints

estimate_parasitics -placement
repair_electrical -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_electrical -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $hold_margin
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_stage_timing 11_cts_repair
report_clock_tree 11_cts_repair
report_macro_clocks 11_cts_repair
report_port_registers 11_cts_repair $port_window_pct $port_window_ps

save_stage 11_cts_repair

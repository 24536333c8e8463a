# Timing-driven global placement under the functional constraints

source [file join [file dirname [info script]] lib.tcl]

read_db [stage_file 6_scan_swap]
read_constraints $::env(SDC_FILE)
set_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

check_macros
check_supplies
check_lp_constraints

global_placement -timing_driven -density $place_density -random_seed $place_seed
global_connect

estimate_parasitics -placement
report_stage_timing 7_global_place

save_stage 7_global_place

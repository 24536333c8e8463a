# Electrical and setup repair, then detailed placement with the spare cells, with its netlist, DEF and
# congestion

source [file join [file dirname [info script]] lib.tcl]

read_db [stage_file 8_spares]
read_constraints $::env(SDC_FILE)
set_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
check_lp_constraints

# A buffer on every port but the clocks, so that no port meets logic directly; the repairs keep them.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_electrical
repair_timing -setup
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

check_macros
check_supplies

estimate_parasitics -placement
report_stage_timing 9_detail_place
report_spares 9_detail_place

save_stage 9_detail_place
write_def [stage_file 9_detail_place def]
write_verilog [stage_file 9_detail_place v]

# Congestion by a global route of the placed design, which is not saved
global_route -allow_congestion -verbose -congestion_report_file [file join $::env(REPORTS_DIR) 9_congestion.rpt]

# Final views: DEF and netlist, then timing on extracted parasitics at both corners, the changed path,
# and the census of cells and spares

source [file join [file dirname [info script]] lib.tcl]

read_db [stage_file 19_eco_route]
set block [ord::get_db_block]

# The DEF and the netlist are written before extraction, which drops the router's patches.
save_stage 20_final
write_def [stage_file 20_final def]
write_verilog -remove_cells [physical_masters] [stage_file 20_final v]

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) $::env(CORNERS)
set_propagated_clock [all_clocks]
extract_routed_corners [stage_file 20_final spef]
report_stage_timing 20_final

# The changed path, both checks at both corners
set endpoint [get_pins {u_color.sweep_end[8]$_SDFFE_PP0P_/D}]
file delete [report_file 20_final_changed_path]
foreach corner $::env(CORNERS) {
  report_checks -to $endpoint -path_delay max -corner $corner -fields {cap slew fanout} -digits 1 \
    >> [report_file 20_final_changed_path]
  report_checks -to $endpoint -path_delay min -corner $corner -fields {cap slew fanout} -digits 1 \
    >> [report_file 20_final_changed_path]
  report_checks -through [get_nets $change_net_prefix$change_output] -path_delay max -corner $corner \
    -fields {cap slew fanout} -digits 1 >> [report_file 20_final_changed_path]
}

set report [open [report_file 20_final] a]
puts $report [format "cell_area_um2 %.1f" [design_cell_area]]
close $report
report_spares 20_final
report_clock_tree 20_final
report_macro_clocks 20_final
report_port_registers 20_final $port_window_pct $port_window_ps
report_power -corner slow >> [report_file 20_final]

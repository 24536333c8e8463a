# ECO, final views: DEF and netlist, then timing on extracted parasitics at both corners, as for the
# release

source [file join [file dirname [info script]] eco_lib.tcl]

read_db [stage_file e3_route]

# The DEF and the netlist are written before extraction, which drops the router's patches.
save_stage e4_final
write_def [stage_file e4_final def]
write_verilog -remove_cells [physical_masters] [stage_file e4_final v]

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) $::env(CORNERS)
set_propagated_clock [all_clocks]
extract_routed [stage_file e4_final spef]
report_stage_timing e4_final
report_clock_tree e4_final
report_macro_clocks e4_final
report_port_registers e4_final $port_window_pct $port_window_ps
report_power -corner slow >> [report_file e4_final]

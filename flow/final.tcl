# Final views: DEF and netlist, then timing on extracted parasitics at both corners

source [file join [file dirname [info script]] lib.tcl]

read_db [stage_file 14_detail_route]

# The DEF and the netlist are written before extraction, which drops the router's patches.
save_stage 15_final
write_def [stage_file 15_final def]
# The netlist leaves out the cells without logic: taps, decaps and fillers.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [stage_file 15_final v]

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) $::env(CORNERS)
set_propagated_clock [all_clocks]
extract_routed [stage_file 15_final spef]
report_stage_timing 15_final
report_clock_tree 15_final
report_macro_clocks 15_final
report_port_registers 15_final $port_window_pct $port_window_ps
report_power -corner slow >> [report_file 15_final]

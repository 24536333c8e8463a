# Timing of the final layout in one mode, on the parasitics that the final stage extracted

source [file join [file dirname [info script]] lib.tcl]

read_db [stage_file 20_final]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) $::env(CORNERS)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [stage_file 20_final spef]
}
report_stage_timing $::env(TIMING_REPORT)

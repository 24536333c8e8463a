# Timing of the ECO's final layout in one mode, on the parasitics that the final stage extracted

source [file join [file dirname [info script]] eco_lib.tcl]

read_db [stage_file e4_final]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) $::env(CORNERS)
set_propagated_clock [all_clocks]
read_spef [stage_file e4_final spef]
report_stage_timing $::env(ECO_REPORT)

# Hand-off views of the routed block: the LEF abstract once, and a timing model for one corner a session

source [file join [file dirname [info script]] lib.tcl]

read_db [stage_file 15_final]
set views [file join $::env(RESULTS_DIR) views]
file mkdir $views
set corner $::env(VIEW_CORNER)

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $views $::env(DESIGN_NAME).lef]
}

foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}

# The top drives our ports with its own cells. A model written with our drivers would count the
# driver's delay into every arc, so the views are written from the constraints without them.
rename set_driving_cell set_driving_cell_of_block
proc set_driving_cell {args} {}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_propagated_clock [all_clocks]
read_spef [stage_file 15_final spef]

write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  [file join $views $::env(DESIGN_NAME)_$corner.lib]
if {$corner eq "slow"} {
  write_sdc -no_timestamp [file join $views $::env(DESIGN_NAME).sdc]
}

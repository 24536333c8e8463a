# Hand-off views of the routed block, one step a session, with the constraints of the folder that
# VIEW_SDC_DIR names

source [file join [file dirname [info script]] .. lib.tcl]

# The level's final stage, 17_final unless make names another
set final_stage [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "17_final"}]
read_db [stage_file $final_stage]
set views [file join $::env(RESULTS_DIR) views]
file mkdir $views
set step $::env(VIEW_STEP)

# The top drives our ports with its own cells, so the views leave the block's drivers out.
rename set_driving_cell set_driving_cell_of_block
proc set_driving_cell {args} {}

# Constraints of one mode as one file: the shared part inlined, the installed helper's reference pins
# resolved on this layout, and the drivers left out
proc inline_constraints {file references} {
  set text ""
  set source [open $file]
  foreach line [split [string trimright [read $source]] "\n"] {
    if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
      set shared [file join [file dirname $file] $name]
      append text "# $shared, inlined\n" [inline_constraints $shared $references] "\n# end of $shared\n"
    } elseif {[regexp {^\s*source\s+/} $line] || [regexp {^\s*set_driving_cell\s} $line]} {
      continue
    } elseif {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
      append text "set $variable \[list -clock $clock -reference_pin \[get_pins {[dict get $references $clock]}\]\]\n"
    } else {
      append text $line "\n"
    }
  }
  close $source
  return $text
}

if {$step eq "constraints"} {
  # The helper picks the register nearest the mean clock arrival at every corner that the flow repairs.
  set mode $::env(VIEW_MODE)
  set sdc [file join $::env(VIEW_SDC_DIR) $mode.sdc]
  set ::clock_tree_built 1
  read_constraints $sdc $::env(CORNERS)
  set_propagated_clock [all_clocks]
  read_spef [stage_file $::final_stage spef]

  set references {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set reference [at_mean_arrival $name]
    if {[lsearch -exact $reference -reference_pin] < 0} {
      error "constraints: no reference register for $name"
    }
    dict set references $name [get_full_name [lindex $reference end]]
  }

  set text [inline_constraints $sdc $references]
  foreach word {source /opt at_mean_arrival mean_clock_arrival set_driving_cell} {
    if {[string first $word $text] >= 0} {
      error "constraints: $word is left in the $mode view"
    }
  }
  set output [open [file join $views $::env(DESIGN_NAME)_$mode.sdc] w]
  puts $output "# $::env(DESIGN_NAME), $mode mode: $sdc written out by flow/fast/views.tcl for the hand-off"
  puts $output "# Port budgets count from the register clock pins named in the reference lists below, each the"
  puts $output "# one nearest its clock's mean arrival. Input drivers are left to the top."
  puts -nonewline $output $text
  puts $output "\n# The trees are built, so the clocks are timed as propagated."
  puts $output "set_propagated_clock \[all_clocks\]"
  close $output
}

if {$step eq "model"} {
  set corner $::env(VIEW_CORNER)
  foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
  }
  read_sdc [file join $views $::env(DESIGN_NAME)_func.sdc]
  source $::env(SET_RC_TCL)
  set_propagated_clock [all_clocks]
  read_spef [stage_file $::final_stage spef]

  # The sign-off timer takes each input of a gate on its own, and the model has to agree with it.
  tool_options timing_model_setup
  write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
    [file join $views $::env(DESIGN_NAME)_$corner.lib]
}

# The abstract obstructs every layer in use over the bounding box, and scripts/views_lef.py cuts it to the L.
if {$step eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers [file join $::env(RESULTS_DIR) views_work $::env(DESIGN_NAME)_box.lef]
}

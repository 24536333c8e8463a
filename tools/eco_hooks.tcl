# Options of the layout tool's own for the ECO stages, which call each proc through tool_options in
# flow/lib.tcl and do without it when it is missing

# Repair on the released layout sizes and buffers only: it moves no cell, rebuilds no logic and leaves
# the clock trees as they are.
proc eco_repair_options {} {
  return {-skip_cell_moves -skip_remap -skip_placing_again}
}

# Final views: DEF and netlist, then timing on extracted parasitics at both corners, and the census of
# cells, hold buffers, spares and flavours

source [file join [file dirname [info script]] lib.tcl]

read_db [stage_file 16_flavours]
set block [ord::get_db_block]

# The DEF and the netlist are written before extraction, which drops the router's patches.
save_stage 17_final
write_def [stage_file 17_final def]
# The netlist leaves out the cells without logic: taps, decaps and fillers.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [stage_file 17_final v]

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) $::env(CORNERS)
set_propagated_clock [all_clocks]
extract_routed_corners [stage_file 17_final spef]
report_stage_timing 17_final

# Cells with logic, their area, hold buffers by kind and the share of each flavour
set cells 0
set flavours {SL 0 L 0 R 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $physical} continue
  incr cells
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set hold_buffers [hold_buffer_names]
set report [open [report_file 17_final] a]
puts $report "cells $cells"
puts $report [format "cell_area_um2 %.1f" [design_cell_area]]
puts $report "hold_buffers [dict size $hold_buffers] ([count_by_master $hold_buffers])"
foreach {flavour label} {SL slvt L lvt R rvt} {
  puts $report [format "%s_share_pct %.1f" $label [expr {100.0 * [dict get $flavours $flavour] / $cells}]]
}
close $report
report_spares 17_final

report_clock_tree 17_final
report_macro_clocks 17_final
report_port_registers 17_final $port_window_pct $port_window_ps
report_power -corner slow >> [report_file 17_final]

# L-shaped floorplan: outline from the netlist's area, rows over the L only

source [file join [file dirname [info script]] lib.tcl]

read_platform
read_verilog $::env(RESULTS_DIR)/synth.v
link_design $::env(DESIGN_NAME)

# Side of the L
# The L holds 1.5 a^2. Cells and macros fill the utilization share of it, and the macro row along the
# north edge sets the least side.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set macro_width [microns [[[ord::get_db] findMaster [lindex $row_macros 0]] getWidth]]
set macro_row_width [expr {$core_margin + $dispatch_channel}]
foreach {role orient gap} $macro_row {
  set macro_row_width [expr {$macro_row_width + $macro_width + $gap}]
}
set side_for_area [expr {sqrt(($cell_area + $macro_area) / ($utilization * 1.5))}]
if {$outline_side eq ""} {
  set side [expr {max($side_for_area, $macro_row_width)}]
} else {
  set side $outline_side
}
set side [expr {ceil($side / $side_step - 1e-9) * $side_step}]
puts [format "outline: cells %.1f um2, macros %.1f um2, side for %.0f%% %.2f um, macro row %.2f um, side %.2f um" \
  $cell_area $macro_area [expr {100 * $utilization}] $side_for_area $macro_row_width $side]

# The core is the same L drawn in by the margin, so that the rails along its edges stay inside the die.
# The notch gets no rows.
initialize_floorplan -die_area [outline_polygon $side] -core_area [outline_polygon $side $core_margin] -site $site
source $::env(MAKE_TRACKS)

set rows 0
set row_area 0.0
foreach row [$block getRows] {
  incr rows
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set l_area [expr {1.5 * $side * $side}]
set report [open [report_file 1_floorplan] w]
puts $report [format "side_um %.3f" $side]
puts $report [format "die_um %.3f x %.3f, notch %.3f x %.3f" [expr {2 * $side}] $side $side [expr {$side / 2}]]
puts $report [format "l_area_um2 %.1f" $l_area]
puts $report [format "row_area_um2 %.1f in %d rows" $row_area $rows]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_pct %.2f" [expr {100 * ($cell_area + $macro_area) / $l_area}]]
close $report

save_stage 1_floorplan

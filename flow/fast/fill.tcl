# Decap and filler cells in every gap of every row, taps kept, ahead of detailed routing so that the
# router sees their M1

source [file join [file dirname [info script]] lib.tcl]

read_db [stage_file 13_global_route]
set block [ord::get_db_block]

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

# Every row full: the widths of the cells standing in a row add up to the row's width.
set used {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  dict incr used [$box yMin] [$box dx]
}
set width {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict incr width [$box yMin] [$box dx]
}
set gaps {}
dict for {y row_width} $width {
  set filled [expr {[dict exists $used $y] ? [dict get $used $y] : 0}]
  if {$filled != $row_width} {
    lappend gaps [format "y %.3f: %.3f of %.3f um" [microns $y] [microns $filled] [microns $row_width]]
  }
}

set fillers 0
foreach inst [$block getInsts] {
  if {[matches_any $filler_cells [[$inst getMaster] getName]]} {
    incr fillers
  }
}
set report [open [report_file 14_fill] w]
puts $report "filler_cells $fillers"
puts $report "rows_not_full [llength $gaps]"
foreach gap [lrange $gaps 0 19] {
  puts $report "  $gap"
}
close $report
if {[llength $gaps]} {
  error "fill: [llength $gaps] rows are not full, such as [lindex $gaps 0]"
}
report_spares 14_fill

save_stage 14_fill

# Rows cut around the macros, and taps in every row that is left

source [file join [file dirname [info script]] lib.tcl]

read_db [stage_file 2_macros]
set block [ord::get_db_block]

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Rows without a tap
# The pin channels leave rows under 14 um wide, which keep their cells only if a tap stands in them.
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [$box xMin] [$box xMax]
  }
}
set untapped {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if {[dict exists $taps [$box yMin]]} {
    foreach {x0 x1} [dict get $taps [$box yMin]] {
      if {$x0 >= [$box xMin] && $x1 <= [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {!$tapped} {
    lappend untapped [$row getName]
  }
}

set report [open [report_file 3_taps] w]
puts $report "taps [expr {[llength [concat {*}[dict values $taps]]] / 2}]"
puts $report "rows [llength [$block getRows]]"
puts $report "rows_without_tap [llength $untapped]"
close $report
if {[llength $untapped]} {
  error "taps: [llength $untapped] rows have no tap, such as [lrange $untapped 0 4]"
}

save_stage 3_taps

# Detailed route and the antenna check

source [file join [file dirname [info script]] lib.tcl]

read_db [stage_file 14_fill]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) $::env(CORNERS)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc [file join $::env(REPORTS_DIR) 15_route_drc.rpt] -droute_end_iter 64 -verbose 1

# ASAP7's technology LEF has no antenna rules, so this check finds nothing by construction. It stays
# so that a platform with rules stops here.
set antennas [check_antennas -report_file [file join $::env(REPORTS_DIR) 15_antenna.rpt]]
if {$antennas > 0} {
  error "detailed route: $antennas antenna violations"
}

# Markers left by the router, by type and layer. Sign-off's routing check judges them; they are
# counted here so that each run records them.
set markers {}
set drc [open [file join $::env(REPORTS_DIR) 15_route_drc.rpt]]
set kind ""
while {[gets $drc line] >= 0} {
  if {[regexp {^violation type: (.*)$} $line -> kind]} continue
  if {[regexp {on Layer (\S+)} $line -> layer]} {
    dict incr markers "$kind $layer"
  }
}
close $drc

set report [open [report_file 15_detail_route] w]
puts $report "antenna_violations $antennas"
puts $report "route_markers [tcl::mathop::+ 0 {*}[dict values $markers]]"
dict for {key count} $markers {
  puts $report "  $count $key"
}
close $report
report_spares 15_detail_route

save_stage 15_detail_route

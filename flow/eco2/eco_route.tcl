# Route of the changed nets alone: their wires taken away, the global route brought up to date, then
# detailed route and the antenna check

source [file join [file dirname [info script]] lib.tcl]

read_db [stage_file 18_spare_edit]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) $::env(CORNERS)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

global_route -start_incremental
set destroyed 0
set names [read_names [stage_file 18_spare_edit nets]]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
global_route -end_incremental

detailed_route -output_drc [file join $::env(REPORTS_DIR) 19_route_drc.rpt] -droute_end_iter $route_end_iterations -verbose 1

set antennas [check_antennas -report_file [file join $::env(REPORTS_DIR) 19_antenna.rpt]]
if {$antennas > 0} {
  error "eco route: $antennas antenna violations"
}

# Markers left by the router, by type and layer, beside those of release 1.2's route
proc route_markers {path} {
  set markers {}
  set drc [open $path]
  set kind ""
  while {[gets $drc line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> kind]} continue
    if {[regexp {on Layer (\S+)} $line -> layer]} {
      dict incr markers "$kind $layer"
    }
  }
  close $drc
  return $markers
}

set markers [route_markers [file join $::env(REPORTS_DIR) 19_route_drc.rpt]]
set released [route_markers $::env(ECO2_START_DRC)]
set report [open [report_file 19_eco_route] w]
puts $report "nets_changed [llength $names]"
puts $report "wires_destroyed $destroyed"
puts $report "antenna_violations $antennas"
puts $report "route_markers [tcl::mathop::+ 0 {*}[dict values $markers]]"
puts $report "route_markers_released [tcl::mathop::+ 0 {*}[dict values $released]]"
foreach key [lsort -unique [concat [dict keys $markers] [dict keys $released]]] {
  set count [expr {[dict exists $markers $key] ? [dict get $markers $key] : 0}]
  set before [expr {[dict exists $released $key] ? [dict get $released $key] : 0}]
  puts $report [format "  %d %s (released %d)" $count $key $before]
}
close $report

save_stage 19_eco_route

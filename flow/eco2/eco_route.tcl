# Route of the changed nets alone: their wires taken away, the global route brought up to date, then
# detailed route with every other net held, and the marker and antenna checks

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

# The router moves wires of other nets to make way, so every other routed net is held: its shapes are
# copied into special wiring, which the router takes for fixed, and the copies go again after the route.
set held {}
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $names || [$net getWire] eq "NULL"} continue
  set swire [odb::dbSWire_create $net FIXED]
  set walk [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $walk begin [$net getWire]
  while {[$walk next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  $net setSpecial
  lappend held $net
}
puts "eco route: [llength $held] nets held by $shapes shapes"

detailed_route -output_drc [file join $::env(REPORTS_DIR) 19_route_held_drc.rpt] -droute_end_iter $route_end_iterations \
  -verbose 1

foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}

# The markers are counted again once the held nets are plain wires again: while held, each via of theirs
# also counts against its own copy.
detailed_route -check_only -output_drc [file join $::env(REPORTS_DIR) 19_route_drc.rpt]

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
puts $report "nets_held [llength $held]"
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

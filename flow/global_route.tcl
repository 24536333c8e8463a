# Global route on M2 to M7, congestion report, and timing repair on the routed estimates

source [file join [file dirname [info script]] lib.tcl]

read_db [stage_file 11_cts_repair]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) $::env(CORNERS)
set_propagated_clock [all_clocks]
set_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
check_constraints

# Cut keep-out at the macros' pin edges
# The register file abstract puts its M4 pins 0.144 um apart and 0.024 um from the ends of its own
# supply stripes. A via dropped onto such a pin needs an M4 patch that reaches into the stripes, so no
# V4 may stand within reach of a macro's pin edge and each pin is entered along M4 from outside.
set block [ord::get_db_block]
set cut_layer [[ord::get_db_tech] findLayer $macro_pin_cut_layer]
set reach [dbu $macro_pin_cut_reach]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  odb::dbObstruction_create $block $cut_layer [expr {$edge - $reach}] [$box yMin] [expr {$edge + $reach}] [$box yMax]
}

# The route stops with an error where overflow is left, so detailed routing never starts on it.
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file [file join $::env(REPORTS_DIR) 12_congestion.rpt]

estimate_parasitics -global_routing
report_stage_timing 12_global_route_before_repair

global_route -start_incremental
repair_electrical -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_electrical -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
report_stage_timing 12_global_route
report_port_registers 12_global_route $port_window_pct $port_window_ps
check_supplies

save_stage 12_global_route

# Detailed routing starts only on a design whose setup is within reach.
set worst [sta::worst_slack -max]
if {$worst < $route_setup_floor} {
  error [format "global route: setup slack %.1f ps is below %.1f ps, so detailed routing is not started" \
    $worst $route_setup_floor]
}

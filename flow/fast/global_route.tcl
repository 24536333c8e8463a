# Global route on M2 to M7, congestion report, timing repair on the routed estimates and sizing down for
# power

source [file join [file dirname [info script]] lib.tcl]

read_db [stage_file 12_cts_repair]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) $::env(CORNERS)
set_propagated_clock [all_clocks]
set_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
check_lp_constraints
set hold_census [hold_buffer_names]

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
  -congestion_report_file [file join $::env(REPORTS_DIR) 13_congestion.rpt]

estimate_parasitics -global_routing
report_stage_timing 13_global_route_before_repair

global_route -start_incremental
repair_electrical -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_electrical -slew_margin $slew_margin -cap_margin $cap_margin
repair_hold $hold_margin

# Sizing down for power
# Cells on paths with more setup slack than recover_setup_floor give it back, and paths below it stay as
# they are. The macros' clock gates and buffers are held, like the tree and the spares.
set held {}
foreach inst [$block getInsts] {
  if {[matches_any $macro_gate_patterns [$inst getName]] || [string match macro_clkbuf* [$inst getName]]} {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
}
set before_recovery [sta::worst_slack -max]
set area_before [design_cell_area]
repair_timing -recover_power $recover_power_pct -setup_margin $recover_setup_floor
set after_recovery [sta::worst_slack -max]
set setup_floor [expr {min($before_recovery, $recover_setup_floor)}]
if {$after_recovery < $setup_floor} {
  repair_timing -setup -setup_margin $setup_floor
}
if {[sta::worst_slack -min] < $hold_margin} {
  repair_hold $hold_margin
}
foreach inst $held {
  $inst setDoNotTouch 0
}
set area_after [design_cell_area]
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
report_stage_timing 13_global_route
set hold_buffers [hold_buffers_since $hold_census]
set report [open [report_file 13_global_route] a]
puts $report "hold_buffers_added [dict size $hold_buffers] ([count_by_master $hold_buffers])"
puts $report [format "recovery setup_wns_ps %.1f before, %.1f after; cell_area_um2 %.1f before, %.1f after" \
  $before_recovery $after_recovery $area_before $area_after]
close $report
report_port_registers 13_global_route $port_window_pct $port_window_ps
report_spares 13_global_route
check_supplies

save_stage 13_global_route

# Detailed routing starts only on a design whose setup is within reach.
set worst [sta::worst_slack -max]
if {$worst < $route_setup_floor} {
  error [format "global route: setup slack %.1f ps is below %.1f ps, so detailed routing is not started" \
    $worst $route_setup_floor]
}

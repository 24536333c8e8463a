# ECO, placement: new cells on free sites near their loads with the released cells locked, new flops
# stitched into a chain of their own clock, repair of the touched nets, then fill

source [file join [file dirname [info script]] eco_lib.tcl]

read_db [stage_file e1_cones]
set block [ord::get_db_block]
set new_cells {}
foreach name [read_names [stage_file e1_cones new]] {
  lappend new_cells [$block findInst $name]
}

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) $::env(CORNERS)
set_propagated_clock [all_clocks]
set_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
check_eco_constraints

# Room for the given cells: fillers within reach of any of them go.
proc make_room {cells reach} {
  set block [ord::get_db_block]
  set reach [dbu $reach]
  set boxes {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {![is_filler $inst]} continue
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}

# Legal sites for the given cells alone: every other cell stays locked where it stands. The fillers
# around them make room, over a wider reach each time that some cell finds no site.
proc place_only {cells} {
  global eco_filler_reach eco_max_displacement
  set removed 0
  foreach reach $eco_filler_reach {
    incr removed [make_room $cells $reach]
    lock_cells $cells
    detailed_placement -max_displacement $eco_max_displacement
    unlock_cells
    if {![catch {check_placement}]} {
      return $removed
    }
  }
  error "eco: some new cells find no legal site within [lindex $eco_filler_reach end] um of fillers"
}

set report [open [report_file e2_place_changes] w]
puts $report "fillers_removed [place_only $new_cells]"

# Scan stitch
# Each new flop, or a new synchronizer's two stages together, goes into the nearest link of a chain of
# its own clock: the link from a flop P to the flop S whose SI it reaches becomes P to the new flops to
# S. No link leaves a synchronizer's first stage.
set new_names {}
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set chained {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $new_names [$inst getName]]} continue
  dict lappend chained [clock_port [$inst findITerm CLK]] $inst
}

set firsts {}
set units {}
foreach inst $new_cells {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[matches_any $synchronizer_first $name]} {
    dict set firsts [regsub {\.meta\$.*$} $name {}] $inst
  }
}
foreach inst $new_cells {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]] || [matches_any $synchronizer_first $name]} continue
  if {[matches_any $synchronizer_second $name] && [regexp {^(.*)\.q\$} $name -> prefix] && [dict exists $firsts $prefix]} {
    lappend units [list [dict get $firsts $prefix] $inst]
    dict unset firsts $prefix
  } else {
    lappend units [list $inst]
  }
}
if {[dict size $firsts]} {
  error "eco: new synchronizers without a new second stage: [dict keys $firsts]"
}

foreach unit $units {
  set first [lindex $unit 0]
  set clock [clock_port [$first findITerm CLK]]
  lassign [$first getLocation] x y
  set ranked {}
  foreach flop [dict get $chained $clock] {
    lassign [$flop getLocation] fx fy
    lappend ranked [list [expr {abs($fx - $x) + abs($fy - $y)}] $flop]
  }
  set link ""
  foreach entry [lsort -integer -index 0 $ranked] {
    set previous [lindex $entry 1]
    if {[matches_any $synchronizer_first [$previous getName]]} continue
    set link [next_in_chain $previous]
    if {$link ne ""} break
  }
  if {$link eq ""} {
    error "eco: no chain link of $clock for [$first getName]"
  }
  set net [$link getNet]
  $link disconnect
  foreach inst $unit {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $link connect $net
  puts $report "stitched [join [lmap inst $unit {$inst getName}] { and }] after [$previous getName] before [[$link getInst] getName] ($clock)"
}

# Repair
# Repair may buffer the nets of new cells and resize new cells. Every released cell and every other net
# is held with dont_touch, so that the released paths stay as they are.
set touched {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}

lock_cells $new_cells
estimate_parasitics -placement
report_stage_timing e2_place_before_repair
repair_electrical -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp {*}[tool_options eco_repair_options]
repair_electrical -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $eco_hold_margin {*}[tool_options eco_repair_options]
unlock_cells
foreach object $held {
  $object setDoNotTouch 0
}

# Cells that repair added or resized get legal sites in turn. The added ones take the ECO's name, as
# the cells of the cones did.
set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    $inst rename ${eco_name}_$name
    puts $report "added [$inst getName] ([[$inst getMaster] getName])"
    lappend changed $inst
    lappend new_cells $inst
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    incr resized
    puts $report "resized $name [dict get $masters $name] to [[$inst getMaster] getName]"
  }
}
puts $report "repair_cells_added $added"
puts $report "repair_cells_resized $resized"
if {[llength $changed]} {
  puts $report "fillers_removed_after_repair [place_only $changed]"
}

# Fill, ahead of routing as in the release, so that the router sees the fillers' M1
filler_placement -prefix ${eco_name}_filler_ $filler_cells
global_connect
check_placement -verbose
check_supplies
set gaps [row_gaps]
if {[llength $gaps]} {
  error "eco: [llength $gaps] rows are not full, such as [lindex $gaps 0]"
}
close $report

estimate_parasitics -placement
report_stage_timing e2_place

set names {}
foreach inst $new_cells {
  lappend names [$inst getName]
}
write_names [stage_file e2_place new] $names
save_stage e2_place
write_def [stage_file e2_place def]

# Flavour swaps on the routed design, which need no new wires: cells on the paths that miss the setup
# target go to a faster flavour of the same footprint, then cells with setup slack to spare go slower

source [file join [file dirname [info script]] lib.tcl]

read_db [stage_file 15_detail_route]
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) $::env(CORNERS)
set_propagated_clock [all_clocks]
extract_routed_corners [stage_file 16_flavours spef]

# Worst setup and hold slack over a cell's signal pins
proc cell_slacks {inst} {
  set setup 1e30
  set hold 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    set value [get_property $pin slack_max]
    if {[string is double -strict $value]} {
      set setup [expr {min($setup, $value)}]
    }
    set value [get_property $pin slack_min]
    if {[string is double -strict $value]} {
      set hold [expr {min($hold, $value)}]
    }
  }
  return [list $setup $hold]
}

# The next slower flavour of a master, or with faster set the next faster one, if it has the same outline
# and pins
proc slower_master {master {faster 0}} {
  global db flavour_order
  set name [$master getName]
  set order [expr {$faster ? [lreverse $flavour_order] : $flavour_order}]
  foreach flavour [lrange $order 0 end-1] next [lrange $order 1 end] {
    if {![string match *$flavour $name]} continue
    set slower [$db findMaster [string range $name 0 end-[string length $flavour]]$next]
    if {$slower eq "NULL" || [$slower getWidth] != [$master getWidth] || [$slower getHeight] != [$master getHeight]} {
      return ""
    }
    foreach mterm [$master getMTerms] {
      set other [$slower findMTerm [$mterm getName]]
      if {$other eq "NULL"} {
        return ""
      }
      set a [$mterm getBBox]
      set b [$other getBBox]
      if {[$a xMin] != [$b xMin] || [$a yMin] != [$b yMin] || [$a xMax] != [$b xMax] || [$a yMax] != [$b yMax]} {
        return ""
      }
    }
    if {[llength [$slower getMTerms]] != [llength [$master getMTerms]]} {
      return ""
    }
    return $slower
  }
  return ""
}

# Cells that may change: logic, flops and repair buffers. The clock network, the macros and their gates
# and buffers, the spares and the physical cells stay.
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [is_spare $inst] || [$inst isDoNotTouch]} continue
  set name [$inst getName]
  if {[matches_any $macro_gate_patterns $name] || [string match macro_clkbuf* $name] || [string match ICG* [$master getName]]} continue
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {!$clock} {
    lappend candidates $inst
  }
}

proc flavour_counts {} {
  set counts {SL 0 L 0 R 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    }
    incr total
  }
  return [list $counts $total]
}

set start_setup [sta::worst_slack -max]
set start_hold [sta::worst_slack -min]
lassign [flavour_counts] start_counts total
report_power -corner slow > [file join $::env(REPORTS_DIR) 16_flavours_power_before.txt]
set report [open [report_file 16_flavours] w]

# Speed rounds: every cell on the worst path to each endpoint under the setup target goes one flavour
# faster, while the SLVT share stays under its limit. A swap that leaves its cell under the hold floor
# at the fast corner, where it stood above it, goes back and is not tried again.
set allowed [dict create]
foreach inst $candidates {
  dict set allowed [$inst getName] $inst
}
set slvt_cap [expr {int($total * $speed_slvt_pct / 100.0)}]
set speed_total 0
set refused {}
for {set round 1} {$round <= $speed_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count $speed_endpoints -endpoint_path_count 1 \
    -slack_max $speed_setup_target]
  set chosen {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set name [get_name [$pin instance]]
      if {[dict exists $allowed $name] && ![dict exists $chosen $name] && ![dict exists $refused $name]} {
        dict set chosen $name [dict get $allowed $name]
      }
    }
  }
  lassign [flavour_counts] counts total
  set room [expr {$slvt_cap - [dict get $counts SL]}]
  set swaps {}
  foreach inst [dict values $chosen] {
    set faster [slower_master [$inst getMaster] 1]
    if {$faster eq ""} continue
    if {[string match *_SL [$faster getName]]} {
      if {$room <= 0} continue
      incr room -1
    }
    lassign [cell_slacks $inst] setup hold
    lappend swaps $inst [$inst getMaster] $hold
    $inst swapMaster $faster
  }
  set reverted 0
  for {set pass 0} {$pass < 10} {incr pass} {
    set back {}
    set left {}
    foreach {inst master hold} $swaps {
      lassign [cell_slacks $inst] setup now
      if {$now < $swap_hold_floor && $now < $hold} {
        lappend back $inst $master
      } else {
        lappend left $inst $master $hold
      }
    }
    if {![llength $back]} break
    foreach {inst master} $back {
      $inst swapMaster $master
      dict set refused [$inst getName] 1
    }
    incr reverted [expr {[llength $back] / 2}]
    set swaps $left
  }
  set kept [expr {[llength $swaps] / 3}]
  incr speed_total $kept
  puts $report [format "speed round %d endpoints %d swapped %d, taken back %d, setup_wns_ps %.1f, hold_wns_ps %.1f" \
    $round [llength $ends] $kept $reverted [sta::worst_slack -max] [sta::worst_slack -min]]
  if {!$kept} break
}
puts $report "speed_swaps $speed_total"
set speed_setup [sta::worst_slack -max]

# Power rounds: every cell with enough setup slack goes one flavour slower, then each swap of the round whose
# cell fell under the setup floor, or under the hold floor where it stood above it, goes back and is not
# tried again.
set swapped_total 0
set refused {}
for {set round 1} {$round <= $swap_rounds} {incr round} {
  set swaps {}
  foreach inst $candidates {
    if {[dict exists $refused $inst]} continue
    set slower [slower_master [$inst getMaster]]
    if {$slower eq ""} continue
    lassign [cell_slacks $inst] setup hold
    if {$setup > $swap_setup_slack} {
      lappend swaps $inst [$inst getMaster] $hold
    }
  }
  if {![llength $swaps]} break
  foreach {inst master hold} $swaps {
    $inst swapMaster [slower_master $master]
  }
  set kept [expr {[llength $swaps] / 3}]
  set reverted 0
  for {set pass 0} {$pass < 10} {incr pass} {
    set back {}
    set left {}
    foreach {inst master hold} $swaps {
      lassign [cell_slacks $inst] setup now
      if {$setup < $swap_setup_floor || ($now < $swap_hold_floor && $now < $hold)} {
        lappend back $inst $master
      } else {
        lappend left $inst $master $hold
      }
    }
    if {![llength $back]} break
    foreach {inst master} $back {
      $inst swapMaster $master
      dict set refused $inst 1
    }
    incr reverted [expr {[llength $back] / 2}]
    set swaps $left
  }
  set kept [expr {[llength $swaps] / 3}]
  incr swapped_total $kept
  puts $report [format "power round %d swapped %d, taken back %d, setup_wns_ps %.1f, hold_wns_ps %.1f" $round $kept \
    $reverted [sta::worst_slack -max] [sta::worst_slack -min]]
  if {!$kept} break
}

lassign [flavour_counts] counts total
set slvt_pct [expr {100.0 * [dict get $counts SL] / $total}]
puts $report "power_swaps $swapped_total"
puts $report [format "setup_wns_ps %.1f before, %.1f after the speed rounds, %.1f after" $start_setup $speed_setup \
  [sta::worst_slack -max]]
puts $report [format "hold_wns_ps %.1f before, %.1f after" $start_hold [sta::worst_slack -min]]
puts $report "flavours before SLVT [dict get $start_counts SL] LVT [dict get $start_counts L] RVT [dict get $start_counts R]"
puts $report "flavours after SLVT [dict get $counts SL] LVT [dict get $counts L] RVT [dict get $counts R]"
puts $report [format "slvt_share_pct %.1f (limit %d)" $slvt_pct $slvt_limit_pct]
close $report
report_power -corner slow > [file join $::env(REPORTS_DIR) 16_flavours_power_after.txt]
report_spares 16_flavours
if {$slvt_pct > $slvt_limit_pct} {
  error [format "flavours: SLVT share %.1f%% is over %d%%" $slvt_pct $slvt_limit_pct]
}

# The swaps judge each cell by its own pins, so a side path through a swapped cell's driver could still
# lose slack. The stage stops if the design ends more than 1 ps under what the speed rounds reached.
set floor [expr {min($speed_setup, $swap_setup_floor) - 1.0}]
if {[sta::worst_slack -max] < $floor} {
  error [format "flavours: setup %.1f ps is under %.1f ps after the swaps" [sta::worst_slack -max] $floor]
}

save_stage 16_flavours

# Floorplan and scan check of the placed limmat_rop against the flow's settings

source [file join [file dirname [info script]] .. flow settings.tcl]

# Placed database or DEF, with an incremental DEF on top for the check's own test

if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  read_db $::env(CHECK_DB)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
}
if {[info exists ::env(CHECK_UPDATE)] && $::env(CHECK_UPDATE) ne ""} {
  read_def -incremental $::env(CHECK_UPDATE)
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc um {dbu} {
  return [expr {double($dbu) / $::units}]
}

proc result {name faults detail} {
  if {[llength $faults]} {
    incr ::failed
    puts "check $name FAIL [llength $faults]: [join [lrange $faults 0 9] {; }]"
  } else {
    incr ::passed
    puts "check $name pass $detail"
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Outline: an L of side a, 2a x a less the northeast quarter
set die [$block getDieArea]
set side [$die yMax]
set half [expr {$side / 2}]
set width [expr {2 * $side}]
set notch [list $side $half $width $side]
set faults {}
if {[$die xMin] != 0 || [$die yMin] != 0 || [$die xMax] != $width} {
  lappend faults "die [um [$die xMax]] x [um [$die yMax]] is not 2a x a"
}
set expected [list 0 0 $width 0 $width $half $side $half $side $side 0 $side]
set polygon {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lappend polygon {*}$point
}
set reversed {}
foreach {x y} $polygon {
  set reversed [linsert $reversed 0 $x $y]
}
set rotations {}
foreach points [list $polygon $reversed] {
  for {set i 0} {$i < [llength $points]} {incr i 2} {
    lappend rotations [concat [lrange $points $i end] [lrange $points 0 [expr {$i - 1}]]]
  }
}
if {[llength $polygon] != 12 || $expected ni $rotations} {
  lappend faults "die outline $polygon is not the L $expected"
}
result outline $faults [format "a = %.3f um" [um $side]]

# Utilization over the L, from the cells, taps and macros placed in it (decaps and fillers aside)
set l_area [expr {1.5 * [um $side] * [um $side]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed_pct [expr {100 * ($cell_area + $macro_area) / $l_area}]
set faults {}
set floorplan_report [file join $::env(REPORTS_DIR) 1_floorplan.txt]
if {![file exists $floorplan_report]} {
  lappend faults "no floorplan report $floorplan_report"
} else {
  set text [read [open $floorplan_report]]
  if {![regexp {utilization_pct ([0-9.]+)} $text -> start_pct] || ![regexp {side_um ([0-9.]+)} $text -> start_side]} {
    lappend faults "floorplan report without utilization or side"
  } else {
    if {abs($start_side - [um $side]) > 0.001} {
      lappend faults "side [um $side] differs from the floorplan's $start_side"
    }
    # The target is a whole percent, and the side is the least on its step at which cells and macros fill
    # no more than the target.
    if {round($start_pct) != round(100 * $utilization)} {
      lappend faults [format "starting utilization %.2f%% is not %.0f%%" $start_pct [expr {100 * $utilization}]]
    }
    set smaller [expr {$start_side - $side_step}]
    set smaller_pct [expr {$start_pct * $start_side * $start_side / ($smaller * $smaller)}]
    if {$smaller_pct <= 100 * $utilization} {
      lappend faults [format "a side of %.2f um would still hold the cells and macros at %.2f%%" $smaller $smaller_pct]
    }
  }
}
if {$placed_pct > 70.0} {
  lappend faults [format "placed utilization %.1f%% over 70%%" $placed_pct]
}
result utilization $faults [format "placed %.1f%% of the L (%.0f um2), starting %s%%" $placed_pct $l_area \
  [expr {[info exists start_pct] ? $start_pct : "?"}]]

# Notch: no rows, cells, power or pins inside it
set faults {}
foreach row [$block getRows] {
  if {[overlaps [box_of [$row getBBox]] $notch]} {
    lappend faults "row [$row getName]"
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [box_of [$inst getBBox]] $notch]} {
    lappend faults "instance [$inst getName]"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[overlaps [box_of $wire] $notch]} {
        lappend faults "[$net getName] shape on [[$wire getTechLayer] getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[overlaps [box_of $shape] $notch]} {
        lappend faults "pin [$bterm getName]"
      }
    }
  }
}
result notch $faults "empty"

# Keep-outs: no standard cell in a macro's halo
set faults {}
set keepouts {}
foreach macro $macros {
  set box [$macro getBBox]
  set margin [expr {round($macro_halo * $units)}]
  lappend keepouts [list [$macro getName] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [box_of [$inst getBBox]]
  foreach keepout $keepouts {
    if {[overlaps $box [lrange $keepout 1 4]]} {
      lappend faults "[$inst getName] in the halo of [lindex $keepout 0]"
    }
  }
}
result keepouts $faults "[llength $keepouts] macro halos of $macro_halo um clear"

# Macros: the 256x128 row along the north edge in the order of its patterns, R0 or MY as set, and the
# reorder macros below the north-facing notch edge
set faults {}
set row_entries {}
set reorder {}
foreach macro $macros {
  set name [$macro getName]
  set master [[$macro getMaster] getName]
  if {[$macro getOrient] ni {R0 MY}} {
    lappend faults "$name is [$macro getOrient]"
  }
  if {![$macro isFixed]} {
    lappend faults "$name is not fixed"
  }
  set rank [lsearch -glob -all [lmap pattern [lindex $row_macros 1] {string match $pattern $name}] 1]
  if {$master eq [lindex $row_macros 0] && [llength $rank]} {
    lappend row_entries [list [lindex $rank 0] $name $macro]
  } elseif {$master eq [lindex $reorder_macros 0]} {
    lappend reorder $macro
  } else {
    lappend faults "$name ($master) has no place in the plan"
  }
}
set row_entries [lsort -index 0 -integer [lsort -index 1 -dictionary $row_entries]]
set last_x -1
foreach entry $row_entries {role orient gap} $macro_row {
  if {$entry eq ""} {
    lappend faults "the row lacks $role"
    continue
  }
  set macro [lindex $entry 2]
  set box [$macro getBBox]
  if {[$macro getOrient] ne $orient} {
    lappend faults "$role [$macro getName] is [$macro getOrient], not $orient"
  }
  if {[$box xMin] <= $last_x} {
    lappend faults "$role [$macro getName] is out of order"
  }
  if {$side - [$box yMax] > round($macro_y_grid * $units) || [$box xMax] > $side} {
    lappend faults "$role [$macro getName] is off the north edge of the west half"
  }
  set last_x [$box xMin]
}
if {[llength $reorder] != 3} {
  lappend faults "[llength $reorder] reorder macros, not 3"
}
foreach macro $reorder {
  set box [$macro getBBox]
  if {[$box xMin] < $side || [$box yMax] > $half} {
    lappend faults "[$macro getName] is not under the north-facing notch edge"
  }
}
result macros $faults "[llength $row_entries] in the north row, [llength $reorder] under the notch"

# Pin sides by interface
proc pin_edge {name} {
  foreach {pattern edge} {
    prim_* west ahb_* west scan_* west clk west hclk west rst_n west
    axi_* south disp_* notch_east shd_* notch_north
  } {
    if {[string match $pattern $name]} {
      return $edge
    }
  }
  return ""
}
set faults {}
set counts {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set edge [pin_edge $name]
  if {$edge eq ""} {
    lappend faults "$name belongs to no interface"
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend boxes [box_of $shape]
    }
  }
  if {![llength $boxes]} {
    lappend faults "$name is not placed"
    continue
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    switch $edge {
      west {set on [expr {$x0 == 0 && $y1 <= $side}]}
      south {set on [expr {$y0 == 0 && $x0 >= $side && $x1 <= $width}]}
      notch_east {set on [expr {$x1 == $side && $y0 >= $half && $y1 <= $side}]}
      notch_north {set on [expr {$y1 == $half && $x0 >= $side && $x1 <= $width}]}
    }
    if {!$on} {
      lappend faults [format "%s is at (%.3f %.3f), off the %s edge" $name [um $x0] [um $y0] $edge]
    }
  }
  dict incr counts $edge
}
result pin_sides $faults [join [lmap {edge count} $counts {format "%s %d" $edge $count}] ", "]

# Rows without a tap
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [$box xMin] [$box xMax]
  }
}
set faults {}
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
    lappend faults "row [$row getName]"
  }
}
result row_taps $faults "[llength [$block getRows]] rows, each with a tap"

# Scan chains: scan_in[i] through QN to SI to scan_out[i], one clock a chain, chain 15 on hclk
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set inst [$other getInst]
        foreach pin {CLK A} {
          set input [$inst findITerm $pin]
          if {$input ne "NULL"} {
            set next $input
            break
          }
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}
# The next flop's SI and whether scan_out hangs on a net, through buffers that repair put in
proc scan_loads {net} {
  set next ""
  set ends_out 0
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net in $seen} continue
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        set ends_out 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next $inst
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $next $ends_out]
}

# Whether a pin hangs on a tie-low cell
proc tied_low {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match TIELO* [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set faults {}
set scan_flops 0
set scan_instances {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr scan_flops
    lappend scan_instances $inst
  }
}
set on_chain {}
set chained 0
set summary {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || $out eq "NULL"} {
    lappend faults "chain $chain has no ports"
    continue
  }
  set net [$port getNet]
  set clocks {}
  set length 0
  set last ""
  set reached_out 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    lassign [scan_loads $net] next ends_out
    if {$ends_out && [$out getNet] ne "NULL"} {
      set reached_out 1
    }
    if {$next eq ""} break
    incr length
    set last $next
    set reached_out 0
    lappend clocks [clock_port [$next findITerm CLK]]
    dict set on_chain [$next getName] $chain
    set net [[$next findITerm QN] getNet]
  }
  set clocks [lsort -unique $clocks]
  if {$length == 0} {
    lappend faults "chain $chain is not stitched"
  } elseif {!$reached_out} {
    lappend faults "chain $chain does not end on scan_out\[$chain\]"
  }
  if {[llength $clocks] > 1} {
    lappend faults "chain $chain mixes clocks $clocks"
  }
  set wanted [expr {$chain == $scan_clock_chain ? "hclk" : "clk"}]
  if {$length && $clocks ne $wanted} {
    lappend faults "chain $chain runs on $clocks, not $wanted"
  }
  if {$last ne "" && [string match $synchronizer_first [$last getName]]} {
    lappend faults "chain $chain ends on the synchronizer stage [$last getName]"
  }
  incr chained $length
  lappend summary "$chain:$length"
}

# Spare flops, when a pattern names them, stay off the chains with their inputs tied low.
set spare_pattern [expr {[info exists ::env(CHECK_SPARES)] ? $::env(CHECK_SPARES) : ""}]
if {$spare_pattern eq ""} {
  if {$chained != $scan_flops} {
    lappend faults "$chained of $scan_flops scan flops are on chains"
  }
  result scan_chains $faults "$scan_chains chains, $chained flops ([join $summary { }])"
} else {
  set spares {}
  set strays {}
  foreach inst $scan_instances {
    set name [$inst getName]
    if {[string match $spare_pattern $name]} {
      if {[dict exists $on_chain $name]} {
        lappend faults "spare flop $name is on chain [dict get $on_chain $name]"
      } else {
        lappend spares $inst
      }
    } elseif {![dict exists $on_chain $name]} {
      lappend strays $name
    }
  }
  if {[llength $strays]} {
    set strays [lsort -dictionary $strays]
    lappend faults "[llength $strays] scan flops off the chains are not named spares, such as [join [lrange $strays 0 4] {, }]"
  }
  result scan_chains $faults "$scan_chains chains, $chained flops ([join $summary { }])"

  set faults {}
  set names {}
  set clock_counts {}
  foreach inst [$block getInsts] {
    if {[string match $spare_pattern [$inst getName]] && [[$inst getMaster] findMTerm SI] eq "NULL"} {
      lappend faults "[$inst getName] ([[$inst getMaster] getName]) is no scan flop"
    }
  }
  foreach inst $spares {
    set name [$inst getName]
    lappend names $name
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock ni {clk hclk}} {
      lappend faults "$name is clocked from [expr {$clock eq {} ? {no port} : $clock}]"
    }
    dict incr clock_counts $clock
    foreach pin {D SI SE} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || ![tied_low $iterm]} {
        lappend faults "$name/$pin is not tied low"
      }
    }
  }
  set wanted [expr {[info exists ::env(CHECK_SPARE_COUNT)] ? $::env(CHECK_SPARE_COUNT) : [llength $spares]}]
  if {[llength $spares] != $wanted} {
    lappend faults "[llength $spares] spare flops off the chains, not $wanted"
  }
  set detail "[llength $spares] off the chains"
  if {[llength $spares]} {
    set clock_summary [join [lmap {clock count} $clock_counts {format "%s %d" $clock $count}] ", "]
    append detail " ($clock_summary): [join [lsort -dictionary $names] { }]"
  }
  result spare_flops $faults $detail
}

# Layers: signal pins on M1 to M7 and the flow routing there, supply pins on M9
set top_signal [lindex [split $signal_layers -] 1]
set top_level [[[ord::get_db_tech] findLayer $top_signal] getRoutingLevel]
set faults {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [$shape getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne "M9"} {
          lappend faults "supply pin [$bterm getName] on [$layer getName]"
        }
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend faults "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
if {$top_signal ne "M7"} {
  lappend faults "the flow routes signals up to $top_signal"
}
result layers $faults "signals on $signal_layers, supply pins on M9"

puts "floorplan checks: $passed of [expr {$passed + $failed}] passed"
exit [expr {$failed ? 1 : 0}]

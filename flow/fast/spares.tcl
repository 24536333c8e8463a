# Spare cells for metal-only fixes: forty groups of gates, a scan flop and ties, spread by the density of
# the placed cells and beside the logic where late changes are expected

source [file join [file dirname [info script]] lib.tcl]

read_db [stage_file 7_global_place]
set db [ord::get_db]
set block [ord::get_db_block]

# Standard-cell area: the rows, less the macros and a clearance around them
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set macros {}
set channel_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach {list clearance} [list macros $spare_macro_clearance channel_macros $spare_channel_clearance] {
    lappend $list [list [expr {[microns [$box xMin]] - $clearance}] [expr {[microns [$box yMin]] - $clearance}] \
      [expr {[microns [$box xMax]] + $clearance}] [expr {[microns [$box yMax]] + $clearance}]]
  }
}

proc inside {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc free_point {x y {channel 0}} {
  global rows macros channel_macros spare_cluster spare_channel_cluster
  set reach [expr {$channel ? $spare_channel_cluster : $spare_cluster}]
  set blocked [expr {$channel ? $channel_macros : $macros}]
  foreach dx [list -$reach $reach] {
    foreach dy [list -$reach $reach] {
      set px [expr {$x + $dx}]
      set py [expr {$y + $dy}]
      if {![inside $rows $px $py] || [inside $blocked $px $py]} {
        return 0
      }
    }
  }
  return 1
}

# Free point nearest a wanted one, searched outward in rings. Groups beside late changes may stand in
# the pin channels between macros, with a smaller reach and clearance.
proc nearest_free {x y {channel 0}} {
  set step 1.08
  for {set ring 0} {$ring < 80} {incr ring} {
    set reach [expr {$ring * $step}]
    set found {}
    for {set i -$ring} {$i <= $ring} {incr i} {
      foreach {dx dy} [list [expr {$i * $step}] -$reach [expr {$i * $step}] $reach -$reach [expr {$i * $step}] $reach [expr {$i * $step}]] {
        if {[free_point [expr {$x + $dx}] [expr {$y + $dy}] $channel]} {
          lappend found [list [expr {hypot($dx, $dy)}] [expr {$x + $dx}] [expr {$y + $dy}]]
        }
      }
    }
    if {[llength $found]} {
      return [lrange [lindex [lsort -real -index 0 $found] 0] 1 2]
    }
  }
  error [format "spares: no free point within %.0f um of %.1f %.1f" [expr {80 * $step}] $x $y]
}

# Groups beside the late changes: each area's registers cut into as many slices along their longer
# side as the area has groups, one group at the middle of each slice. An area marked arm takes only the
# registers in the upper arm of the L, west of the notch and north of its floor.
set side [outline_side]
set points {}
set late_points {}
foreach {count patterns where} $spare_late_areas {
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![matches_any $patterns [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set x [microns $x]
    set y [microns $y]
    if {$where eq "arm" && ($x > $side || $y < $side / 2.0)} continue
    lappend cells [list $x $y]
  }
  if {[llength $cells] < $count} {
    error "spares: [llength $cells] cells match $patterns"
  }
  set xs [lmap cell $cells {lindex $cell 0}]
  set ys [lmap cell $cells {lindex $cell 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set cells [lsort -real -index $axis $cells]
  for {set slice 0} {$slice < $count} {incr slice} {
    set part [lrange $cells [expr {$slice * [llength $cells] / $count}] [expr {($slice + 1) * [llength $cells] / $count - 1}]]
    set sx 0.0
    set sy 0.0
    foreach cell $part {
      set sx [expr {$sx + [lindex $cell 0]}]
      set sy [expr {$sy + [lindex $cell 1]}]
    }
    lassign [nearest_free [expr {$sx / [llength $part]}] [expr {$sy / [llength $part]}] 1] x y
    lappend late_points [list $x $y "late $patterns $where"]
  }
}

# Groups by density: the placed cells cut in halves of equal count, across the longer side of each part
# in turn, until there is a part for each group. A group stands at the free point nearest the middle of its
# part's cells, so that crowded logic gets more groups and no region is left far from one.
proc density_parts {cells count} {
  if {$count <= 1} {
    return [list $cells]
  }
  set xs [lmap cell $cells {lindex $cell 0}]
  set ys [lmap cell $cells {lindex $cell 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set cells [lsort -real -index $axis $cells]
  set low [expr {$count / 2}]
  set cut [expr {[llength $cells] * $low / $count}]
  return [concat [density_parts [lrange $cells 0 [expr {$cut - 1}]] $low] \
    [density_parts [lrange $cells $cut end] [expr {$count - $low}]]]
}

set placed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  lassign [$inst getLocation] x y
  lappend placed [list [microns $x] [microns $y]]
}
foreach part [density_parts $placed $spare_grid_groups] {
  set sx 0.0
  set sy 0.0
  foreach cell $part {
    set sx [expr {$sx + [lindex $cell 0]}]
    set sy [expr {$sy + [lindex $cell 1]}]
  }
  lassign [nearest_free [expr {$sx / [llength $part]}] [expr {$sy / [llength $part]}]] x y
  lappend points [list $x $y [format "density %d cells" [llength $part]]]
}
lappend points {*}$late_points
if {[llength $points] != $spare_groups} {
  error "spares: [llength $points] group places for $spare_groups groups"
}

# Clock of each group's flop: hclk for the groups nearest the fabric's registers
set fabric {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set net [$clock_pin getNet]
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "hclk"} {
      lassign [$inst getLocation] x y
      lappend fabric [list [microns $x] [microns $y]]
    }
  }
}
set ranked {}
set index 0
foreach point $points {
  set best 1e30
  foreach register $fabric {
    set best [expr {min($best, hypot([lindex $point 0] - [lindex $register 0], [lindex $point 1] - [lindex $register 1]))}]
  }
  lappend ranked [list $index $best]
  incr index
}
set hclk_groups [lmap entry [lrange [lsort -real -index 1 $ranked] 0 [expr {$spare_hclk_flops - 1}]] {lindex $entry 0}]

# Gates dealt kind by kind: group g takes the gates g, g + 40, g + 80 and so on of the list.
set deck {}
foreach {cell kind count} $spare_gates {
  for {set i 0} {$i < $count} {incr i} {
    lappend deck [list $cell $kind $i]
  }
}
if {[llength $deck] != 10 * $spare_groups} {
  error "spares: [llength $deck] gates for $spare_groups groups of ten"
}

proc spare_master {cell} {
  set master [[ord::get_db] findMaster $cell$::spare_flavour]
  if {$master eq "NULL"} {
    error "spares: no cell $cell$::spare_flavour"
  }
  return $master
}

proc place_near {inst x y} {
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

set clock_nets [dict create clk [[$block findBTerm clk] getNet] hclk [[$block findBTerm hclk] getNet]]
set report [open [report_file 8_spares] w]
for {set group 0} {$group < $spare_groups} {incr group} {
  lassign [lindex $points $group] px py where
  set prefix [format "%sg%02d" $spare_prefix $group]
  set low [odb::dbNet_create $block ${prefix}_low]
  set cells {}

  set tie [odb::dbInst_create $block [spare_master $spare_tie_low] ${prefix}_tielo]
  [$tie findITerm L] connect $low
  lappend cells $tie
  lappend cells [odb::dbInst_create $block [spare_master $spare_tie_high] ${prefix}_tiehi]

  for {set card $group} {$card < [llength $deck]} {incr card $spare_groups} {
    lassign [lindex $deck $card] cell kind number
    set gate [odb::dbInst_create $block [spare_master $cell] ${prefix}_${kind}_$number]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend cells $gate
  }

  set clock [expr {$group in $hclk_groups ? "hclk" : "clk"}]
  set flop [odb::dbInst_create $block [spare_master $spare_flop] ${prefix}_flop]
  foreach pin {D SI SE} {
    [$flop findITerm $pin] connect $low
  }
  [$flop findITerm CLK] connect [dict get $clock_nets $clock]
  lappend cells $flop

  # The group starts in two short rows around its point, and legalization spreads it.
  set x [expr {$px - 1.5}]
  set column 0
  foreach inst $cells {
    place_near $inst $x [expr {$py + ($column % 2) * 0.27}]
    if {$column % 2} {
      set x [expr {$x + [microns [[$inst getMaster] getWidth]]}]
    }
    incr column
  }

  # Gates and ties are kept from repair and removal. The flop stays free, since the tree builder must
  # connect its clock pin.
  foreach inst $cells {
    if {$inst ne $flop} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  puts $report [format "group %s at %.1f %.1f, %s, flop on %s" $prefix $px $py $where $clock]
}
close $report

global_connect
detailed_placement
check_placement -verbose
check_supplies

# Displacement of each group from its point
set spread 0.0
foreach inst [$block getInsts] {
  if {![is_spare $inst] || ![regexp "^${spare_prefix}g(\\d+)_" [$inst getName] -> group]} continue
  lassign [lindex $points [scan $group %d]] px py
  lassign [$inst getLocation] x y
  set spread [expr {max($spread, hypot([microns $x] - $px, [microns $y] - $py))}]
}
set report [open [report_file 8_spares] a]
puts $report [format "spare_spread_um %.1f" $spread]
close $report
report_spares 8_spares

save_stage 8_spares

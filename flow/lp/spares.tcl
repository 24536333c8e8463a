# Spare cells for metal-only fixes: forty groups of gates, a scan flop and ties, on a grid over the
# standard-cell area and beside the logic where late changes are expected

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
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [expr {[microns [$box xMin]] - $spare_macro_clearance}] \
    [expr {[microns [$box yMin]] - $spare_macro_clearance}] [expr {[microns [$box xMax]] + $spare_macro_clearance}] \
    [expr {[microns [$box yMax]] + $spare_macro_clearance}]]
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

proc free_point {x y} {
  global rows macros spare_cluster
  foreach dx [list -$spare_cluster $spare_cluster] {
    foreach dy [list -$spare_cluster $spare_cluster] {
      set px [expr {$x + $dx}]
      set py [expr {$y + $dy}]
      if {![inside $rows $px $py] || [inside $macros $px $py]} {
        return 0
      }
    }
  }
  return 1
}

# Groups beside the late changes: each area's registers cut into as many slices along their longer
# side as the area has groups, one group at the middle of each slice
set points {}
set late_points {}
foreach {count patterns} $spare_late_areas {
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![matches_any $patterns [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend cells [list [microns $x] [microns $y]]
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
    lappend late_points [list [expr {$sx / [llength $part]}] [expr {$sy / [llength $part]}] "late $patterns"]
  }
}

# Grid over the rows: the widest pitch that gives enough free points, then the points nearest to a
# late group left out
set x0 [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]
set y0 [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
set x1 [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]
set y1 [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 3}]]
for {set pitch 60.0} {$pitch > 5.0} {set pitch [expr {$pitch - 0.5}]} {
  set columns [expr {int(($x1 - $x0) / $pitch)}]
  set lines [expr {int(($y1 - $y0) / $pitch)}]
  set left [expr {$x0 + ($x1 - $x0 - $columns * $pitch + $pitch) / 2}]
  set bottom [expr {$y0 + ($y1 - $y0 - $lines * $pitch + $pitch) / 2}]
  set grid {}
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $lines} {incr j} {
      set x [expr {$left + $i * $pitch}]
      set y [expr {$bottom + $j * $pitch}]
      if {[free_point $x $y]} {
        lappend grid [list $x $y]
      }
    }
  }
  if {[llength $grid] >= $spare_grid_groups} break
}
proc nearest_late {point} {
  global late_points
  set best 1e30
  foreach late $late_points {
    set best [expr {min($best, hypot([lindex $point 0] - [lindex $late 0], [lindex $point 1] - [lindex $late 1]))}]
  }
  return $best
}
set keyed [lmap point $grid {list [nearest_late $point] {*}$point}]
set keyed [lrange [lsort -real -decreasing -index 0 $keyed] 0 [expr {$spare_grid_groups - 1}]]
foreach entry [lsort -real -index 2 [lsort -real -index 1 $keyed]] {
  lappend points [list [lindex $entry 1] [lindex $entry 2] [format "grid %.1f" $pitch]]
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

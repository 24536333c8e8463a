# Macro placement: the 256x128 row along the north edge, the reorder macros under the notch

source [file join [file dirname [info script]] lib.tcl]

read_db [stage_file 1_floorplan]
set block [ord::get_db_block]
set side [outline_side]

# Macros of one master, by instance path in the order of the patterns, and by name within one
proc find_macros {query} {
  lassign $query master_name patterns
  set found {}
  foreach pattern $patterns {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {[[$inst getMaster] getName] eq $master_name && [string match $pattern $name] && $name ni $found} {
        lappend names $name
      }
    }
    lappend found {*}[lsort -dictionary $names]
  }
  return $found
}

proc master_size {query} {
  set master [[ord::get_db] findMaster [lindex $query 0]]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc place_fixed {name x y orient} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# 256x128 row
# The row starts at the core's west edge and its top stays just under the core's north edge, with its
# origin on the step that puts the macros' M4 pins on tracks and their edges on row boundaries.
set row [find_macros $row_macros]
if {[llength $row] != [llength $macro_row] / 3} {
  error "macros: found [llength $row] depth and color macros, not [expr {[llength $macro_row] / 3}]"
}
lassign [master_size $row_macros] width height
set row_y [expr {floor(($side - $core_margin - $height) / $macro_y_grid) * $macro_y_grid}]
set x $core_margin
foreach {role orient gap} $macro_row name $row {
  place_fixed $name $x $row_y $orient
  puts [format "macro %-8s %-40s %-2s x %7.3f y %7.3f" $role $name $orient $x $row_y]
  set x [expr {$x + $width + $gap}]
}
set channel_end [expr {$side - $x}]
if {$channel_end < $dispatch_channel - 1e-6} {
  error [format "macros: the dispatch channel is %.2f um, under %.2f" $channel_end $dispatch_channel]
}

# Reorder macros
# They hang below the north-facing notch edge, centred on it, the first two facing each other across a
# pin channel and the third facing east.
set reorder [find_macros $reorder_macros]
if {[llength $reorder] != 3} {
  error "macros: found [llength $reorder] reorder macros, not 3"
}
lassign [master_size $reorder_macros] width height
set group_width [expr {3 * $width + $reorder_channel}]
set x [expr {round((1.5 * $side - $group_width / 2) / 0.054) * 0.054}]
set y [expr {floor(($side / 2 - $core_margin - $reorder_offset - $height) / $macro_y_grid) * $macro_y_grid}]
foreach name $reorder orient {MY R0 MY} gap [list $reorder_channel 0.0 0.0] {
  place_fixed $name $x $y $orient
  puts [format "macro %-8s %-40s %-2s x %7.3f y %7.3f" reorder $name $orient $x $y]
  set x [expr {$x + $width + $gap}]
}

# Halos
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setHalo [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo] 0
  }
}

set count [check_macros]
set report [open [report_file 2_macros] w]
puts $report "macros $count"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $report [format "%-44s %-20s %-2s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
puts $report [format "dispatch_channel_um %.3f" $channel_end]
close $report

save_stage 2_macros

# ECO, cones: the changed registers' new fan-in cones in the released database, the new flops as scan
# flops, and the old cones' dead cells swept

source [file join [file dirname [info script]] eco_lib.tcl]

read_db $::env(ECO_START_DB)
set db [ord::get_db]
set block [ord::get_db_block]

set new_cells {}
set new_flops {}
set released {}
set reclocked {}
set removals {}
set removed_registers {}
set nets {}

# Procedures that the edit list calls
proc eco_net {reference} {
  global block nets
  lassign $reference kind name pin
  if {$kind eq "net"} {
    if {![dict exists $nets $name]} {
      dict set nets $name [odb::dbNet_create $block $name]
    }
    return [dict get $nets $name]
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $name/$pin has no net"
  }
  return $net
}

proc eco_flop {name master clock output} {
  global db block scan_swap new_cells new_flops
  if {![regexp {^(DFF[A-Z]+x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> kind flavour] || ![dict exists $scan_swap $kind]} {
    error "eco: $master of $name has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_swap $kind]$flavour] $name]
  [$inst findITerm QN] connect [eco_net $output]
  lappend new_cells $inst
  lappend new_flops $inst $clock
}

proc eco_cell {name master pins} {
  global db block new_cells
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [eco_net $reference]
  }
  lappend new_cells $inst
}

proc eco_connect {name pin reference} {
  global block released
  set iterm [[$block findInst $name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend released [[$iterm getNet] getName]
    $iterm disconnect
  }
  $iterm connect [eco_net $reference]
}

# An output port is driven through its buffer where it has one.
proc eco_connect_port {name reference} {
  global block released
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      eco_connect [$inst getName] A $reference
      return
    }
  }
  lappend released [$net getName]
  $bterm disconnect
  $bterm connect [eco_net $reference]
}

proc eco_clock {name clock} {
  global block reclocked
  lappend reclocked [$block findInst $name] $clock
}

proc eco_remove_register {name} {
  global removals
  lappend removals $name
}

source $::env(ECO_EDITS)

# Dead cells: drivers of nets that nothing reads any more, back through their inputs
proc sweep {names} {
  set block [ord::get_db_block]
  set removed {}
  while {[llength $names]} {
    set next {}
    foreach name [lsort -unique $names] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
      set drivers {}
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads} continue
      foreach inst $drivers {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend next [[$iterm getNet] getName]
          }
        }
        lappend removed "[$inst getName] ([$master getName])"
        odb::dbInst_destroy $inst
      }
      if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
      }
    }
    set names $next
  }
  return $removed
}

# Registers that the new netlist no longer has leave their chain, which closes over the gap, and then
# the design. The link to the next flop or to the scan output is the pin on the register's output that
# leads there alone, through buffers.
proc scan_only {net depth} {
  if {$depth > 8} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} continue
    if {![regexp {^(BUF|HB)} [[$load getMaster] getName]] || ![scan_only [[$load findITerm Y] getNet] [expr {$depth + 1}]]} {
      return 0
    }
  }
  return 1
}

proc scan_link {inst} {
  set net [[$inst findITerm QN] getNet]
  foreach bterm [$net getBTerms] {
    return $bterm
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && $load ne $inst} {
      return $iterm
    }
    if {[regexp {^(BUF|HB)} [[$load getMaster] getName]] && [scan_only [[$load findITerm Y] getNet] 0]} {
      return $iterm
    }
  }
  return ""
}

set outputs {}
foreach name $removals {
  set inst [$block findInst $name]
  set link [scan_link $inst]
  if {$link ne ""} {
    $link disconnect
    $link connect [[$inst findITerm SI] getNet]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "SI"} {
      lappend released [[$iterm getNet] getName]
    }
  }
  lappend outputs [[[$inst findITerm QN] getNet] getName]
  lappend removed_registers "$name ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
}

set removed [concat $removed_registers [sweep [concat $released $outputs]]]
foreach name $outputs {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    error "eco: $name, the output of a removed register, still reaches [llength [$net getITerms]] pins"
  }
}

# First places: the mean of the cells that a new cell reads and feeds, taking cells that have a place
# already, until every new cell has one
proc neighbour_places {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
      if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
        lappend points [$neighbour getLocation]
      }
    }
  }
  return $points
}

set unplaced $new_cells
while {[llength $unplaced]} {
  set waiting {}
  foreach inst $unplaced {
    set points [neighbour_places $inst]
    if {![llength $points]} {
      lappend waiting $inst
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $inst setPlacementStatus PLACED
  }
  if {[llength $waiting] == [llength $unplaced]} {
    error "eco: [llength $waiting] new cells reach no placed cell, such as [[lindex $waiting 0] getName]"
  }
  set unplaced $waiting
}

# Clock and scan enable from the nearest flop of the same clock source
set flops_by_clock {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $new_cells} continue
  dict lappend flops_by_clock [clock_source [[$inst findITerm CLK] getNet]] $inst
}

proc nearest_flop {inst clock} {
  global flops_by_clock
  if {![dict exists $flops_by_clock $clock]} {
    error "eco: no flop of the layout is clocked from $clock"
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach flop [dict get $flops_by_clock $clock] {
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}

set report [open [report_file e1_cones] w]
foreach {inst clock} $new_flops {
  set neighbour [nearest_flop $inst $clock]
  [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]

  # SI reads the flop's own output until the flop is stitched into a chain.
  [$inst findITerm SI] connect [[$inst findITerm QN] getNet]
  puts $report "clock [$inst getName] [[[$inst findITerm CLK] getNet] getName] (beside [$neighbour getName])"
}
foreach {inst clock} $reclocked {
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [[[nearest_flop $inst $clock] findITerm CLK] getNet]
  puts $report "clock [$inst getName] [[$clock_pin getNet] getName]"
}

puts $report "cells_added [llength $new_cells]"
puts $report "cells_removed [llength $removed]"
foreach inst $new_cells {
  puts $report "  added [$inst getName] ([[$inst getMaster] getName])"
}
foreach line $removed {
  puts $report "  removed $line"
}
close $report

set names {}
foreach inst $new_cells {
  lappend names [$inst getName]
}
write_names [stage_file e1_cones new] $names
save_stage e1_cones

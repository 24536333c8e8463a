# Scan stitch behind the clock tree: 15 chains on clk and one on hclk, each running leaf by leaf so that
# neighbours in a chain share a clock leaf

source [file join [file dirname [info script]] lib.tcl]

read_db [stage_file 10_cts]
set block [ord::get_db_block]

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_out"]
    $iterm connect $net
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [microns $x] [microns $y]]
}

# Scan flops by clock and leaf, with each synchronizer's first stage joined to its second so that the
# chain passes straight from one to the other and never ends on a first stage. The spare flops stay off
# the chains.
set flops {}
set firsts {}
set seconds {}
set spares 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[is_spare $inst]} {
    incr spares
    continue
  }
  set name [$inst getName]
  set clock [clock_root [$inst findITerm CLK]]
  if {$clock ni {clk hclk}} {
    error "scan: no clock port found behind [$inst getName]"
  }
  if {[matches_any $synchronizer_first $name]} {
    dict set firsts [regsub {\.meta\$.*$} $name {}] $inst
  } elseif {[matches_any $synchronizer_second $name] && [regexp {^(.*)\.q\$} $name -> prefix]} {
    dict set seconds $prefix $inst
  }
  dict set flops $name [list $inst $clock [[[$inst findITerm CLK] getNet] getName]]
}

set units {}
set paired {}
dict for {prefix first} $firsts {
  if {![dict exists $seconds $prefix]} {
    error "scan: synchronizer $prefix has no second stage"
  }
  set second [dict get $seconds $prefix]
  if {[lindex [dict get $flops [$first getName]] 1] ne [lindex [dict get $flops [$second getName]] 1]} {
    error "scan: the stages of synchronizer $prefix are on different clocks"
  }
  lappend units [list $first $second]
  lappend paired [$first getName] [$second getName]
}
dict for {name entry} $flops {
  if {$name ni $paired} {
    lappend units [list [lindex $entry 0]]
  }
}

# Leaves of each clock, with the centroid of their flops
set leaves {clk {} hclk {}}
foreach unit $units {
  lassign [dict get $flops [[lindex $unit 0] getName]] inst clock leaf
  set members [expr {[dict exists $leaves $clock $leaf] ? [dict get $leaves $clock $leaf] : {}}]
  lappend members $unit
  dict set leaves $clock $leaf $members
}

# Leaves in a serpentine over their centroids, in bands of scan_leaf_band: west to east in even bands,
# east to west in odd ones. Within a leaf each next unit is the nearest one left to the one before.
proc leaf_order {leaf_units} {
  global scan_leaf_band
  set keyed {}
  dict for {leaf members} $leaf_units {
    set sx 0.0
    set sy 0.0
    foreach unit $members {
      lassign [location [lindex $unit 0]] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $members]}]
    set cy [expr {$sy / [llength $members]}]
    set band [expr {int($cy / $scan_leaf_band)}]
    lappend keyed [list $band [expr {$band % 2 ? -$cx : $cx}] $leaf]
  }
  set keyed [lsort -real -index 1 [lsort -index 2 $keyed]]
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 2}]
}

proc nearest_first {members from} {
  set ordered {}
  set left $members
  while {[llength $left]} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach unit $left {
      lassign [location [lindex $unit 0]] x y
      set distance [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $left $best]
    lappend ordered $unit
    set left [lreplace $left $best $best]
    set from [location [lindex $unit end]]
  }
  return $ordered
}

set ordered {clk {} hclk {}}
foreach clock {clk hclk} {
  set from {0.0 0.0}
  foreach leaf [leaf_order [dict get $leaves $clock]] {
    set members [nearest_first [dict get $leaves $clock $leaf] $from]
    dict set ordered $clock [concat [dict get $ordered $clock] $members]
    set from [location [lindex [lindex $members end] end]]
  }
}

# Chains 0 to 14 share the clk flops in runs of equal length, chain 15 takes the hclk flops.
set chains {}
set clk_units [dict get $ordered clk]
set clk_count 0
foreach unit $clk_units {
  incr clk_count [llength $unit]
}
set core_chains [expr {$scan_chains - 1}]
set chain 0
set filled 0
foreach unit $clk_units {
  if {$filled >= ($chain + 1) * double($clk_count) / $core_chains && $chain < $core_chains - 1} {
    incr chain
  }
  dict lappend chains $chain {*}$unit
  incr filled [llength $unit]
}
foreach unit [dict get $ordered hclk] {
  dict lappend chains $scan_clock_chain {*}$unit
}
set chained [tcl::mathop::+ {*}[lmap {chain members} $chains {llength $members}]]
if {$chained != [dict size $flops]} {
  error "scan: $chained of [dict size $flops] scan flops are on chains"
}

# Stitch: scan_in, the flops in order QN to SI, then scan_out. Each scan port gets a port buffer as
# every other port has, or keeps the one that it has; detailed placement behind the tree legalizes it.
set dead_nets {}
set buffered 0
set report [open [report_file 11_scan_stitch] w]
set total_changes 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {![dict exists $chains $chain]} {
    error "scan: chain $chain has no flops"
  }
  set members [dict get $chains $chain]

  set in [$block findBTerm "scan_in\[$chain\]"]
  set net [$in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in connect $net
  }
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
      break
    }
  }
  if {$buffer eq ""} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_port_buffer] "input_scan_in_$chain"]
    [$buffer findITerm A] connect $net
    set box [[lindex [$in getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr buffered
  }
  set net [[$buffer findITerm Y] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$buffer getName].scan_in"]
    [$buffer findITerm Y] connect $net
  }

  set changes 0
  set previous ""
  foreach inst $members {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      lappend dead_nets [$si getNet]
    }
    $si disconnect
    $si connect $net
    set net [output_net $inst]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  set last [lindex $members end]
  if {[matches_any $synchronizer_first [$last getName]]} {
    error "scan: chain $chain ends on a synchronizer's first stage"
  }

  set out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out getNet]
  set driver [expr {$out_net eq "NULL" ? "" : [net_driver $out_net]}]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    if {[$input getNet] ne "NULL"} {
      lappend dead_nets [$input getNet]
    }
    $input disconnect
    $input connect $net
  } else {
    if {$out_net ne "NULL"} {
      lappend dead_nets $out_net
    }
    $out disconnect
    $out connect $net
  }
  incr total_changes $changes
  set clock [lindex [dict get $flops [[lindex $members 0] getName]] 1]
  puts $report [format "chain %2d clock %-4s flops %5d leaf_changes %4d first %s last %s" $chain $clock \
    [llength $members] $changes [[lindex $members 0] getName] [$last getName]]
}

# Tie cells and buffers that drove scan_out or a scan input before the stitch and now drive nothing
set removed 0
set nets [lsort -unique $dead_nets]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    if {[llength [$net getBTerms]] || [$net isDoNotTouch]} continue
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
      if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    if {![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    }
  }
  set nets [lsort -unique $next]
}
puts $report "leaf_changes $total_changes"
puts $report "port_buffers_added $buffered"
puts $report "cells_removed $removed"
puts $report "synchronizer_pairs [dict size $firsts]"
puts $report "spare_flops_off_chains $spares"
close $report

report_spares 11_scan_stitch
save_stage 11_scan_stitch

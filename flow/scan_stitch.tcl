# Scan stitch by location: 15 chains on clk and one on hclk, each a serpentine through the placed flops

source [file join [file dirname [info script]] lib.tcl]

read_db [stage_file 7_global_place]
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

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Scan flops by clock, with each synchronizer's first stage joined to its second so that the chain
# passes straight from one to the other and never ends on a first stage
set flops {}
set firsts {}
set seconds {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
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
  dict set flops $name [list $inst $clock]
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

# Serpentine order in bands of scan_band: west to east in even bands, east to west in odd ones
set ordered {clk {} hclk {}}
set keyed {}
foreach unit $units {
  set first [lindex $unit 0]
  lassign [$first getLocation] x y
  set band [expr {int([microns $y] / $scan_band)}]
  set along [expr {$band % 2 ? -$x : $x}]
  set clock [lindex [dict get $flops [$first getName]] 1]
  lappend keyed [list $clock $band $along [$first getName] $unit]
}
set keyed [lsort -integer -index 2 [lsort -index 3 $keyed]]
set keyed [lsort -integer -index 1 $keyed]
foreach entry $keyed {
  dict lappend ordered [lindex $entry 0] [lindex $entry 4]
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

# Stitch: scan_in, the flops in order QN to SI, then scan_out
set tie_nets {}
set report [open [report_file 8_scan_stitch] w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {![dict exists $chains $chain]} {
    error "scan: chain $chain has no flops"
  }
  set members [dict get $chains $chain]
  set net [port_net "scan_in\[$chain\]"]
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [output_net $inst]
  }
  set last [lindex $members end]
  if {[matches_any $synchronizer_first [$last getName]]} {
    error "scan: chain $chain ends on a synchronizer's first stage"
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {[$out getNet] ne "NULL"} {
    lappend tie_nets [$out getNet]
  }
  $out disconnect
  $out connect $net
  set clock [lindex [dict get $flops [[lindex $members 0] getName]] 1]
  puts $report [format "chain %2d clock %-4s flops %5d first %s last %s" $chain $clock [llength $members] \
    [[lindex $members 0] getName] [$last getName]]
}

# Port buffers and tie cells that drove scan_out in the RTL and now drive nothing
set removed 0
set nets [lsort -unique $tie_nets]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    if {[llength [$net getBTerms]]} continue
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
      if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    odb::dbNet_destroy $net
  }
  set nets [lsort -unique $next]
}
puts $report "cells_removed $removed"
puts $report "synchronizer_pairs [dict size $firsts]"
close $report

save_stage 8_scan_stitch

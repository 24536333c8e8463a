# Clock trees of clk and hclk, with each macro clock pin driven through its own clock gate and a buffer,
# the gate hung on the register tree where its enable and its macros time best

source [file join [file dirname [info script]] lib.tcl]

read_db [stage_file 9_detail_place]
read_constraints $::env(SDC_FILE) $::env(CORNERS)
set_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Point beside a macro pin's edge, outside the macro, this far out
proc beside_pin {iterm distance} {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    return [list [expr {[$box xMax] + [dbu $distance]}] $y]
  }
  return [list [expr {[$box xMin] - [dbu $distance]}] $y]
}

# Macro clock pins off the clock nets
# The tree builder would give the macros a tree of their own, clocked well before the registers that
# they talk to. A pin behind one of the macros' own clock gates keeps its gate, and the gate's clock pin
# leaves the net instead. Either joins the register tree once it stands.
set macro_clocks {}
set gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_pins || [$iterm getNet] eq "NULL"} continue
    set driver [net_driver [$iterm getNet]]
    if {$driver ne ""} {
      set gate [$driver getInst]
      if {[string match ICG* [[$gate getMaster] getName]] && [matches_any $macro_gate_patterns [$gate getName]]} {
        dict lappend gates [$gate getName] $iterm
        continue
      }
    }
    lappend macro_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# Each gate drives its macro pins through a buffer at the macro's pin edge and stands beside it, so that
# the gate's clock pin carries the branch's wire and the buffer the pin's load.
set gated {}
dict for {name pins} $gates {
  set gate [$block findInst $name]
  set clock_pin [$gate findITerm CLK]
  set clock_net [$clock_pin getNet]
  $clock_pin disconnect
  set loads [lmap iterm $pins {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  lassign [beside_pin [lindex $pins 0] 1.0] x y
  set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins $loads \
    -location [list [microns $x] [microns $y]] -buffer_name macro_clkbuf -net_name macro_clknet]
  lassign [beside_pin [lindex $pins 0] [expr {1.0 + $macro_gate_offset}]] x y
  if {[[[lindex $pins 0] getInst] getOrient] ne "MY"} {
    set x [expr {$x - [[$gate getMaster] getWidth]}]
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lappend gated $gate $clock_pin $clock_net [$block findInst [get_full_name $buffer]] $pins
}
if {[llength $gated]} {
  detailed_placement
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  {*}[tool_options clock_tree_limits $clock_max_skew $clock_sink_slew]

# Macro clocks on the register tree
# Each gate's clock pin, or a buffer of its own for an ungated macro, hangs on a net of the branches
# that end in the leaf buffers nearest to the macro, a leaf net or one of the nets above it, whichever
# brings the macro pin's clock nearest to the mean of the registers.
proc leaf_nets {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set registers 0
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] || [$master isBlock]} continue
        if {[string match BUF* [$master getName]]} {
          set output [[$iterm getInst] findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        } elseif {[$iterm isClocked]} {
          incr registers
        }
      }
      if {$registers} {
        lappend leaves $net
      }
    }
    set nets $next
  }
  return $leaves
}

# The net and the nets above it through the tree's buffers, up to the clock port
proc branch_nets {net} {
  set nets [list $net]
  while {[set driver [net_driver $net]] ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    lappend nets $net
  }
  return $nets
}

proc nearest_branch {net x y} {
  global macro_clock_leaves macro_clock_levels
  set ranked {}
  foreach candidate [leaf_nets $net] {
    set driver [net_driver $candidate]
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found dx dy
    lappend ranked [list [expr {abs($dx - $x) + abs($dy - $y)}] $candidate]
  }
  if {![llength $ranked]} {
    error "clock tree: no register leaf below [$net getName]"
  }
  set branch {}
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$macro_clock_leaves - 1}]] {
    foreach candidate [lrange [branch_nets [lindex $entry 1]] 0 $macro_clock_levels] {
      if {$candidate ni $branch} {
        lappend branch $candidate
      }
    }
  }
  return $branch
}

proc pin_of {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Root delay
# Release 1.2 put buffers between the hclk port and its tree's root to keep its port registers near
# release 1.1's insertion delay. The speed grade keeps them, so that its trees start as release 1.3's do.
foreach {clock count} $clock_root_delay {
  set port_net [[$block findBTerm $clock] getNet]
  for {set i 0} {$i < $count} {incr i} {
    set loads {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [pin_of $iterm]
        lassign [$iterm getAvgXY] found x y
      }
    }
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins $loads -location [list [microns $x] [microns $y]] \
      -buffer_name ${clock}_delay -net_name ${clock}_delaynet
  }
}

# Each hookup: the macro pins that it clocks, the pin that joins the tree, its gate and buffer, and the
# candidate nets
set hookups {}
foreach {gate clock_pin clock_net buffer pins} $gated {
  lassign [$clock_pin getAvgXY] found x y
  set branch [nearest_branch $clock_net $x $y]
  $clock_pin connect [lindex $branch 0]
  lappend hookups $pins $clock_pin [$gate getName] [$buffer getName] $branch
}

set pins_by_macro {}
foreach {iterm net} $macro_clocks {
  dict lappend pins_by_macro [[$iterm getInst] getName] $iterm $net
}
dict for {name entries} $pins_by_macro {
  lassign $entries iterm net
  lassign [$iterm getAvgXY] found x y
  set branch [nearest_branch $net $x $y]
  set pins {}
  set loads {}
  foreach {iterm net} $entries {
    $iterm connect [lindex $branch 0]
    lappend pins $iterm
    lappend loads [pin_of $iterm]
  }
  lassign [beside_pin [lindex $pins 0] 1.0] x y
  set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins $loads \
    -location [list [microns $x] [microns $y]] -buffer_name macro_clkbuf -net_name macro_clknet]
  set buffer [$block findInst [get_full_name $buffer]]
  lappend hookups $pins [$buffer findITerm A] - [$buffer getName] $branch
}

# Each hookup tries the nets of its branch and stays on the one with the best setup slack over its gate's
# enable and the signal pins of its macros. At 909 ps a gate hung by the macro pin's arrival alone left
# its enable 15 ps short. Among the nets that leave macro_gate_slack or more, the one nearest the register
# mean is taken, since a later macro clock costs hold buffers at the macro's inputs, and a net that moves
# the macro pin further from the mean than macro_gate_window is not taken at all.
proc hookup_slack {gate pins} {
  set worst 1e30
  if {$gate ne "-"} {
    set value [get_property [get_pins $gate/ENA] slack_max]
    if {[string is double -strict $value]} {
      set worst [expr {min($worst, $value)}]
    }
  }
  set macros {}
  foreach iterm $pins {
    set inst [$iterm getInst]
    if {$inst ni $macros} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] in $::macro_clock_pins || [$iterm getNet] eq "NULL"} continue
      set value [get_property [pin_of $iterm] slack_max]
      if {[string is double -strict $value]} {
        set worst [expr {min($worst, $value)}]
      }
    }
  }
  return $worst
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set mean [register_mean_arrival clk slow]
set report [open [report_file 10_cts] w]
puts $report "macro_gates [expr {[llength $gated] / 5}]"
foreach {pins input gate buffer branch} $hookups {
  set pin [pin_of [lindex $pins 0]]
  set tried {}
  foreach net $branch {
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set offset [expr {[clock_arrival $pin slow] - $mean}]
    lappend tried [list $net [hookup_slack $gate $pins] $offset [expr {abs($offset) <= $macro_gate_window}]]
  }
  set within [lsearch -all -inline -index 3 $tried 1]
  set enough [lmap entry $within {expr {[lindex $entry 1] >= $macro_gate_slack ? $entry : [continue]}}]
  if {[llength $enough]} {
    set ranked [lsort -real -index 2 [lmap entry $enough {lreplace $entry 2 2 [expr {abs([lindex $entry 2])}]}]]
  } elseif {[llength $within]} {
    set ranked [lsort -real -decreasing -index 1 $within]
  } else {
    set ranked [lsort -real -index 2 [lmap entry $tried {lreplace $entry 2 2 [expr {abs([lindex $entry 2])}]}]]
  }
  lassign [lindex $ranked 0] best best_slack
  foreach entry $tried {
    if {[lindex $entry 0] eq $best} {
      set best_offset [lindex $entry 2]
    }
  }
  $input disconnect
  $input connect $best
  foreach iterm $pins {
    puts $report [format "macro_clock %s gate %s buffer %s on %s, %+.1f ps from the register mean, setup slack %.1f ps at the slow corner" \
      [get_full_name [pin_of $iterm]] $gate $buffer [$best getName] $best_offset $best_slack]
  }
}
close $report

estimate_parasitics -placement
report_clock_tree 10_cts
report_macro_clocks 10_cts
report_spares 10_cts

save_stage 10_cts

# Clock trees of clk and hclk, with the SRAM clock pins hung on the register tree

source [file join [file dirname [info script]] lib.tcl]

read_db [stage_file 9_detail_place]
read_constraints $::env(SDC_FILE) $::env(CORNERS)
set_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# SRAM clock pins off the clock nets
# The tree builder would give the macros a tree of their own, clocked well before the registers that
# they talk to, so their pins leave the nets now and join the register tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_pins || [$iterm getNet] eq "NULL"} continue
    lappend macro_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  {*}[tool_options clock_tree_limits $clock_max_skew $clock_sink_slew]

# SRAM clock pins on the register tree
# A macro clock pin loads 25 fF, so each macro gets a buffer of its own next to its pins. The buffer
# hangs on a net of the branches that end in the leaf buffers nearest to the macro, a leaf net or one of
# the nets above it, whichever brings the macro's clock nearest to the mean of the registers.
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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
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

set pins_by_macro {}
foreach {iterm net} $macro_clocks {
  dict lappend pins_by_macro [[$iterm getInst] getName] $iterm $net
}

set hookups {}
dict for {name pins} $pins_by_macro {
  lassign $pins iterm net
  lassign [$iterm getAvgXY] found x y
  set ranked {}
  foreach candidate [leaf_nets $net] {
    set driver [net_driver $candidate]
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found dx dy
    lappend ranked [list [expr {abs($dx - $x) + abs($dy - $y)}] $candidate]
  }
  if {![llength $ranked]} {
    error "clock tree: no register leaf below [$net getName] for $name"
  }
  set branch {}
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$macro_clock_leaves - 1}]] {
    foreach candidate [lrange [branch_nets [lindex $entry 1]] 0 $macro_clock_levels] {
      if {$candidate ni $branch} {
        lappend branch $candidate
      }
    }
  }
  set loads {}
  foreach {iterm net} $pins {
    $iterm connect [lindex $branch 0]
    lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set side [expr {[$inst getOrient] eq "MY" ? [$box xMax] + [dbu 1.0] : [$box xMin] - [dbu 1.0]}]
  set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins $loads \
    -location [list [microns $side] [microns $y]] -buffer_name macro_clkbuf -net_name macro_clknet]
  lappend hookups $name [$block findInst [get_full_name $buffer]] [lindex $loads 0] $branch
}

# Each buffer tries the nets of its branch, and stays on the one that times best.
set ::clock_tree_built 1
estimate_parasitics -placement
set mean [register_mean_arrival clk slow]
set report [open [report_file 10_cts] w]
foreach {name buffer pin branch} $hookups {
  set input [$buffer findITerm A]
  set best ""
  set best_offset 1e30
  foreach net $branch {
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set offset [expr {[clock_arrival $pin slow] - $mean}]
    if {abs($offset) < abs($best_offset)} {
      set best $net
      set best_offset $offset
    }
  }
  $input disconnect
  $input connect $best
  puts $report [format "macro_clock %s on %s, %+.1f ps from the register mean at the slow corner" $name \
    [$best getName] $best_offset]
}
close $report

estimate_parasitics -placement
report_clock_tree 10_cts
report_macro_clocks 10_cts

save_stage 10_cts

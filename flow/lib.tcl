# Procedures shared by the layout stages

set flow_dir [file dirname [info script]]
source [file join $flow_dir settings.tcl]
set_thread_count $::env(NUM_CORES)

# Options that only the layout tool in use offers come from the hook file that the make include names.
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

proc tool_options {name args} {
  if {[info procs ::$name] eq ""} {
    return {}
  }
  return [::$name {*}$args]
}

# Parasitics of the routed wires for the timer, by way of a SPEF file
proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

proc stage_file {stage {suffix odb}} {
  return [file join $::env(RESULTS_DIR) $stage.$suffix]
}

proc report_file {stage} {
  return [file join $::env(REPORTS_DIR) $stage.txt]
}

proc read_platform {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Outline of the L from its side a: the 2a x a rectangle less its northeast quarter, drawn in from
# every edge by margin
proc outline_polygon {side {margin 0.0}} {
  set half [expr {$side / 2.0 - $margin}]
  set width [expr {2.0 * $side - $margin}]
  set inner [expr {$side - $margin}]
  return [list $margin $margin $width $margin $width $half $inner $half $inner $inner $margin $inner]
}

proc outline_side {} {
  set block [ord::get_db_block]
  return [microns [[$block getDieArea] yMax]]
}

# Constraints are read with their messages captured: any warning, such as a name that matches nothing
# or an exception left empty, stops the stage. Given corners, each reads its own libraries.
proc read_constraints {sdc {corners {}}} {
  if {[llength $corners]} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib $::env([string toupper $corner]_CORNER_LIB_FILES) {
        read_liberty -corner $corner $lib
      }
    }
    # The fast RVT library lacks a few arcs of the slow one (XOR2 and XNOR2). The timer warns
    # at its first update, which is made here so that the warnings stay out of the constraints' check.
    sta::worst_slack -max
  } else {
    foreach lib $::env(LIB_FILES) {
      read_liberty $lib
    }
  }
  with_output_to_variable messages {
    read_sdc $sdc
  }
  puts -nonewline $messages
  if {[regexp -nocase {warning|error} $messages]} {
    error "constraints: $sdc gave warnings"
  }
  source $::env(SET_RC_TCL)
}

# Every endpoint timed, every register clocked, no loop, and a delay on every input but the
# asynchronous ones, which set_max_delay bounds instead
proc check_constraints {} {
  global async_inputs
  with_output_to_variable messages {
    check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks -no_output_delay
  }
  puts -nonewline $messages
  if {[string trim $messages] ne ""} {
    error "constraints: check_setup is not clean"
  }

  # An input that drives nothing (ahb_htrans[0], which AHB-Lite leaves unread here) is listed as an
  # unconstrained endpoint once its delay has a reference pin. It has no path, so it is let through.
  with_output_to_variable messages {
    check_setup -verbose -unconstrained_endpoints
  }
  set unconstrained {}
  foreach line [lrange [split [string trim $messages] "\n"] 1 end] {
    set name [string trim $line]
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])} {
      continue
    }
    lappend unconstrained $name
  }
  if {[llength $unconstrained]} {
    puts -nonewline $messages
    error "constraints: unconstrained endpoints: [lrange $unconstrained 0 9]"
  }
  with_output_to_variable messages {
    check_setup -verbose -no_input_delay
  }
  set missing {}
  foreach line [lrange [split [string trim $messages] "\n"] 1 end] {
    set port [string trim $line]
    if {$port ni $async_inputs} {
      lappend missing $port
    }
  }
  if {[llength $missing]} {
    puts -nonewline $messages
    error "constraints: inputs without a delay: $missing"
  }
}

# Each macro inside the outline and outside the notch, fixed, R0 or MY, on the manufacturing grid,
# and clear of every other macro
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set side [dbu [outline_side]]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name is [$inst getOrient]"
    }
    if {$grid > 0 && ($x0 % $grid || $y0 % $grid)} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {$x0 < 0 || $y0 < 0 || $x1 > 2 * $side || $y1 > $side} {
      lappend faults "$name lies outside the die"
    }
    if {$x1 > $side && $y1 > $side / 2} {
      lappend faults "$name reaches into the notch"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
  }
  if {[llength $faults]} {
    error "macros: [join $faults {; }]"
  }
  return [expr {[llength $boxes] / 5}]
}

# Every supply pin of every instance on its net, and each supply net joined
proc check_supplies {} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "supplies: [llength $faults] supply pins unconnected, such as [lrange $faults 0 4]"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && [llength [$net getSWires]]} {
      check_power_grid -net [$net getName]
    }
  }
}

# Electrical repair of every net. The constraints hold the test enable by case analysis, which
# leaves its tree out of timing and so out of repair, while its slew limits stand all the same; the
# hold is lifted for this repair alone.
proc repair_electrical {args} {
  global case_ports
  foreach {port value} $case_ports {
    unset_case_analysis [get_ports $port]
  }
  repair_design {*}$args
  foreach {port value} $case_ports {
    set_case_analysis $value [get_ports $port]
  }
}

# Cells whose masters may not be used by any repair
proc set_dont_use_cells {} {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {stage} {
  write_db [stage_file $stage]
}

proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Worst and total slack of both checks, and the worst paths, over the corners loaded
proc report_stage_timing {stage} {
  set report [open [report_file $stage] w]
  puts $report [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
  puts $report [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
  puts $report [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
  puts $report [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
  close $report
  report_design_area >> [report_file $stage]
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
    -digits 1 >> [report_file $stage]
  report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} \
    -digits 1 >> [report_file $stage]
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> [report_file $stage]
}

# Skew and latency of each clock, and the size of its tree
proc report_clock_tree {stage} {
  set buffers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        dict incr buffers [[[$iterm getInst] getMaster] getName]
      }
    }
  }
  set report [open [report_file $stage] a]
  puts $report "clock_buffers [tcl::mathop::+ 0 {*}[dict values $buffers]] ($buffers)"
  close $report
  report_clock_skew -digits 1 >> [report_file $stage]
  report_clock_latency -digits 1 >> [report_file $stage]
}

# Clock pins of the registers of one clock: macros and clock gates are no sinks of the tree
proc register_clock_pins {clock} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [[$inst getMaster] getName]
    }
  }
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {$cell in $macros || [string match ICG* $cell]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq $clock} {
      lappend pins $pin
    }
  }
  return $pins
}

# Mean rising arrival over the registers of one clock at one corner
proc register_mean_arrival {clock corner} {
  set total 0.0
  set pins [register_clock_pins $clock]
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Rising clock arrival at a pin, midway between early and late, at one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 3 $pin
  }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Clock arrival at each macro clock pin against the mean of the registers of its clock, at every corner
proc report_macro_clocks {stage} {
  set report [open [report_file $stage] a]
  foreach corner $::env(CORNERS) {
    set mean [register_mean_arrival clk $corner]
    puts $report [format "clk_mean_arrival_%s_ps %.1f" $corner $mean]
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $::macro_clock_pins} continue
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        set arrival [clock_arrival $pin $corner]
        puts $report [format "macro_clock_%s %-48s %7.1f ps, %+6.1f from the mean" $corner \
          [get_full_name $pin] $arrival [expr {$arrival - $mean}]]
      }
    }
  }
  close $report
}

# Registers on port paths, held against sign-off's window around the mean arrival of their clock, read
# as the tighter of window_pct of the period and window_ps. Clock gates are no registers of the tree.
proc report_port_registers {stage window_pct window_ps} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [[$inst getMaster] getName]
    }
  }
  set registers {}
  foreach port [all_inputs -no_clocks] {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      set inst [$pin instance]
      if {[get_property $inst ref_name] in $macros || [string match ICG* [get_property $inst ref_name]]} continue
      set clock_pin [get_pins -quiet -of_objects $inst -filter "direction == input && is_clock"]
      if {[llength $clock_pin]} {
        dict set registers [get_full_name [lindex $clock_pin 0]] [lindex $clock_pin 0]
      }
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {[get_property $pin direction] ne "input"} continue
      set inst [$pin instance]
      if {[get_property $inst ref_name] in $macros || [string match ICG* [get_property $inst ref_name]]} continue
      dict set registers [get_full_name $pin] $pin
    }
  }
  set report [open [report_file $stage] a]
  set misses 0
  foreach corner $::env(CORNERS) {
    foreach clock {clk hclk} {
      set mean [register_mean_arrival $clock $corner]
      set window [expr {min($window_pct / 100.0 * [get_property [get_clocks $clock] period], $window_ps)}]
      set worst 0.0
      set worst_pin ""
      set count 0
      dict for {name pin} $registers {
        if {[catch {clock_arrival $pin $corner} arrival]} continue
        set clocks [get_property $pin clocks]
        if {[get_name [lindex $clocks 0]] ne $clock} continue
        incr count
        set offset [expr {$arrival - $mean}]
        if {abs($offset) > $window} {
          incr misses
          puts $report [format "port_register_miss_%s %-56s %+6.1f ps" $corner $name $offset]
        }
        if {abs($offset) > abs($worst)} {
          set worst $offset
          set worst_pin $name
        }
      }
      puts $report [format "port_registers_%s_%s %d, worst %+.1f ps (%s), window %.1f ps" $clock $corner $count \
        $worst $worst_pin $window]
    }
  }
  puts $report "port_register_misses $misses"
  close $report
  return $misses
}

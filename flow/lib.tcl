# Procedures shared by the layout stages

set flow_dir [file dirname [info script]]
source [file join $flow_dir settings.tcl]
set_thread_count $::env(NUM_CORES)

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
# or an exception left empty, stops the stage.
proc read_constraints {sdc} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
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
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_output_delay
  }
  puts -nonewline $messages
  if {[string trim $messages] ne ""} {
    error "constraints: check_setup is not clean"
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

# Worst and total slack of both checks, and the worst paths, at the slow corner
proc report_stage_timing {stage} {
  set report [open [report_file $stage] w]
  puts $report [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
  puts $report [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
  puts $report [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
  puts $report [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
  close $report
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
    -digits 1 >> [report_file $stage]
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> [report_file $stage]
}

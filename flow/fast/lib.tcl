# Procedures of the speed grade's layout stages, on top of those of release 1.0's. The level's settings
# come from the file that LEVEL_SETTINGS names, so that another level can run these stages with its own.

source [file join [file dirname [info script]] .. lib.tcl]
if {![info exists ::env(LEVEL_SETTINGS)] || ![file exists $::env(LEVEL_SETTINGS)]} {
  error "layout: LEVEL_SETTINGS names no settings file"
}
source $::env(LEVEL_SETTINGS)

proc is_spare {inst} {
  return [string match ${::spare_prefix}* [$inst getName]]
}

# Parasitics of the routed wires, read for each corner on its own: read once, the fast corner's hold came
# out several ps off sign-off's.
proc extract_routed_corners {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# The kit's hold cells are barred with the other small cells and freed for hold repair alone. Clocks
# named in hold_clock_extra are repaired that much further, by a larger hold uncertainty for the repair
# alone.
proc repair_hold {margin} {
  set common [file join [file dirname $::env(SDC_FILE)] common.sdc]
  set file [open $common]
  set text [read $file]
  close $file
  if {![regexp {set_clock_uncertainty -hold (\S+) \[get_clocks \{clk hclk\}\]} $text -> value] || $value != $::hold_uncertainty} {
    error "repair: $common does not set the hold uncertainty of $::hold_uncertainty that hold_clock_extra adds to"
  }
  foreach {clock extra} $::hold_clock_extra {
    set_clock_uncertainty -hold [expr {$::hold_uncertainty + $extra}] [get_clocks $clock]
  }
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $::hold_cells
  foreach {clock extra} $::hold_clock_extra {
    set_clock_uncertainty -hold $::hold_uncertainty [get_clocks $clock]
  }
}

# Hold buffers added since an earlier census, setup repair's included
proc hold_buffers_since {before} {
  set added {}
  dict for {name master} [hold_buffer_names] {
    if {![dict exists $before $name]} {
      dict set added $name $master
    }
  }
  return $added
}

# Hold buffers by name, with their masters
proc hold_buffer_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      dict set names [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $names
}

proc count_by_master {names} {
  set counts {}
  dict for {name master} $names {
    dict incr counts $master
  }
  return [lsort -stride 2 -index 0 $counts]
}

# Spare gates, flops and their area; every tie and gate must still be don't-touch.
proc spare_census {} {
  set gates 0
  set flops 0
  set ties 0
  set area 0.0
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_spare $inst]} continue
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    set name [$master getName]
    if {[string match ${::spare_flop}_* $name]} {
      incr flops
      continue
    }
    if {[string match TIE* $name]} {
      incr ties
    } else {
      incr gates
    }
    if {![$inst isDoNotTouch]} {
      lappend loose [$inst getName]
    }
  }
  return [list $gates $flops $ties $area $loose]
}

proc report_spares {stage} {
  lassign [spare_census] gates flops ties area loose
  set report [open [report_file $stage] a]
  puts $report [format "spares %d gates, %d flops, %.1f um2" $gates $flops $area]
  puts $report "spare_ties $ties"
  close $report
  if {[llength $loose]} {
    error "spares: [llength $loose] spare cells are no longer don't-touch, such as [lrange $loose 0 4]"
  }
  return [list $gates $flops]
}

# Release 1.0's constraint checks, where two kinds of endpoint count as constrained although check_setup
# lists them: those that only the bound from an asynchronous input times (rst_n into the synchronizer
# of release 1.1's crossing), and the tied pins of the spare cells.
proc check_lp_constraints {} {
  global async_inputs
  if {![catch {check_constraints} message]} {
    return
  }
  if {![string match "constraints: unconstrained endpoints:*" $message]} {
    error $message
  }
  with_output_to_variable messages {
    check_setup -verbose -unconstrained_endpoints
  }
  set block [ord::get_db_block]
  set unconstrained {}
  foreach line [lrange [split [string trim $messages] "\n"] 1 end] {
    set name [string trim $line]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])} {
      continue
    }
    if {[string match ${::spare_prefix}* $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] && [string is double -strict [get_property $pin slack_max]] && [get_property $pin slack_max] < 1e20} {
      set bounded 1
      foreach start [get_fanin -to $pin -startpoints_only -flat] {
        if {[get_property $start direction] eq "input" && [get_name $start] ni $async_inputs} {
          set bounded 0
        }
      }
      if {$bounded} {
        puts "constraints: $name is timed only by the bound on an asynchronous input"
        continue
      }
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

# Area of the standard cells with logic: no macros, taps, decaps or fillers
proc design_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# Procedures of the ECO stages, on top of those of the layout stages

source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]

if {[info exists ::env(ECO_HOOKS)] && $::env(ECO_HOOKS) ne ""} {
  source $::env(ECO_HOOKS)
}

proc read_names {path} {
  set file [open $path]
  set names [split [string trim [read $file]] "\n"]
  close $file
  return $names
}

proc write_names {path names} {
  set file [open $path w]
  puts $file [join $names "\n"]
  close $file
}

# Clock port or clock gate output behind a net of the clock network, through the tree's buffers, named
# as in the edit list (port:clk, out:u_state_cdc.held_gate.icg/GCLK)
proc clock_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return "port:[$bterm getName]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return "out:[$inst getName]/[[$driver getMTerm] getName]"
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Clock port at the root of a clock pin, through clock gates
proc clock_port {iterm} {
  set source [clock_source [$iterm getNet]]
  while {[regexp {^out:(.*)/GCLK$} $source -> gate]} {
    set gate_clock [[[ord::get_db_block] findInst $gate] findITerm CLK]
    set source [clock_source [$gate_clock getNet]]
  }
  return [regsub {^port:} $source {}]
}

# SI pin of the next flop in the scan chain, which the flop's output reaches directly or through buffers
proc next_in_chain {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && $load ne $inst} {
          return $iterm
        }
        if {[regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
          lappend next [[$load findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return ""
}

proc is_filler {inst} {
  global filler_cells
  return [matches_any $filler_cells [[$inst getMaster] getName]]
}

# Every placed cell but the given ones is locked, and unlock_cells sets each status back.
proc lock_cells {free} {
  global placement_status
  set placement_status {}
  set free_names {}
  foreach inst $free {
    dict set free_names [$inst getName] 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set status [$inst getPlacementStatus]
    dict set placement_status [$inst getName] $status
    if {![dict exists $free_names [$inst getName]] && $status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_cells {} {
  global placement_status
  set block [ord::get_db_block]
  dict for {name status} $placement_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && $status eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Every row full: the widths of the cells standing in a row add up to the row's width.
proc row_gaps {} {
  set block [ord::get_db_block]
  set used {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict incr used [$box yMin] [$box dx]
  }
  set gaps {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict incr width [$box yMin] [$box dx]
  }
  dict for {y row_width} $width {
    set filled [expr {[dict exists $used $y] ? [dict get $used $y] : 0}]
    if {$filled != $row_width} {
      lappend gaps [format "y %.3f: %.3f of %.3f um" [microns $y] [microns $filled] [microns $row_width]]
    }
  }
  return $gaps
}

# Masters without logic, which the netlist leaves out
proc physical_masters {} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  return $physical
}

# The release's constraint checks, where an endpoint that a bound from an asynchronous input times
# counts as constrained: check_setup lists such an endpoint (rst_n into a synchronizer's D) although
# set_max_delay bounds its path.
proc check_eco_constraints {} {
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
  set unconstrained {}
  foreach line [lrange [split [string trim $messages] "\n"] 1 end] {
    set name [string trim $line]
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])} {
      continue
    }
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

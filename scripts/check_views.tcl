# Timing of the hand-off views for scripts/check_views.py, on one side a session

set side $::env(CHECK_SIDE)
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
if {$side eq "model"} {
  read_liberty $::env(CHECK_MODEL)
  read_verilog $::env(CHECK_WRAPPER)
  link_design $::env(CHECK_TOP)_wrapper
} else {
  read_verilog $::env(CHECK_NETLIST)
  link_design $::env(CHECK_TOP)
}

# Constraints as the top reads them; whatever the timer prints between the marks is a fault.
if {$side eq "constraints"} {
  puts "constraints begin"
  read_sdc $::env(CHECK_SDC)
  puts "constraints end"
  puts "clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
  exit
}

if {$side eq "flat"} {
  read_spef $::env(CHECK_SPEF)
}

# Port delays are recorded, not applied: a model's arcs do not depend on them, and each sampled port
# gets a zero delay on each of its own clocks on both sides. Inner pins that the constraints name do
# not exist beside a model; they are listed instead.
namespace eval record {
  variable clocks {}
  variable inner_pins {}

  proc port_delay {args} {
    variable clocks
    set clock ""
    set objects {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-clock -reference_pin}} {
        set value [lindex $args [incr i]]
        if {$word eq "-clock"} {
          set clock [get_name [lindex [get_clocks $value] 0]]
        }
      } elseif {![string match -* $word]} {
        lappend objects $word
      }
    }
    foreach port [lindex $objects end] {
      set name [get_full_name $port]
      if {![dict exists $clocks $name] || $clock ni [dict get $clocks $name]} {
        dict lappend clocks $name $clock
      }
    }
  }

  proc set_input_delay {args} {
    port_delay {*}$args
  }

  proc set_output_delay {args} {
    port_delay {*}$args
  }
}
if {$side eq "model"} {
  proc record::get_pins {args} {
    lappend record::inner_pins [lindex $args end]
    return {}
  }
}
# The timer's own source command evaluates at the global level, so the file is read and evaluated here.
set file [open $::env(CHECK_SDC)]
set constraints [read $file]
close $file
puts "constraints begin"
namespace eval record $constraints
puts "constraints end"
foreach pin $record::inner_pins {
  puts "inner_pin $pin"
}
set_propagated_clock [all_clocks]

# Worst slack over the path groups, or none where no path is constrained
proc worst_slack {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.3f $worst]
}

set ports {}
foreach name [split [string trim $::env(CHECK_PORTS)] " "] {
  if {![dict exists $record::clocks $name]} {
    puts "unclocked $name"
    continue
  }
  set port [get_ports $name]
  set direction [get_property $port direction]
  set add {}
  foreach clock [dict get $record::clocks $name] {
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock {*}$add $port
    } else {
      set_output_delay 0 -clock $clock {*}$add $port
    }
    set add -add_delay
  }
  lappend ports $name $port $direction
}

# Ideal ports first, then every input driven by the interface's driver
foreach condition {ideal driven} {
  if {$condition eq "driven"} {
    set_driving_cell -lib_cell $::env(CHECK_DRIVER) [all_inputs]
  }
  foreach {name port direction} $ports {
    foreach edge {rise fall} {
      foreach delay {max min} {
        if {$direction eq "input"} {
          set slack [worst_slack -${edge}_from $port -path_delay $delay]
        } else {
          set slack [worst_slack -${edge}_to $port -path_delay $delay]
        }
        puts "slack $condition $name $direction $delay $edge $slack"
      }
    }
  }
}

# Clock skew and insertion delay of clk and hclk on the final layout, at each corner, on extracted wires

source [file join [file dirname [info script]] .. flow lib.tcl]

read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_UPDATE)] && $::env(CHECK_UPDATE) ne ""} {
  read_def -incremental $::env(CHECK_UPDATE)
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) $::env(CORNERS)
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_CONSTRAINTS_UPDATE)] && $::env(CHECK_CONSTRAINTS_UPDATE) ne ""} {
  read_sdc $::env(CHECK_CONSTRAINTS_UPDATE)
}
if {[info exists ::env(CHECK_UPDATE)] && $::env(CHECK_UPDATE) ne ""} {
  # Moved cells leave their wires behind, so a changed layout is timed on placement estimates.
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
} else {
  extract_routed [file join $::env(RESULTS_DIR) check_clocks.spef]
}

set sinks {}
foreach clock {clk hclk} {
  dict set sinks $clock [register_clock_pins $clock]
}

set failed 0
foreach clock {clk hclk} {
  if {![llength [dict get $sinks $clock]]} {
    puts "check clock_$clock FAIL: no register clock pins"
    incr failed
    continue
  }
  foreach corner $::env(CORNERS) {
    set times {}
    foreach pin [dict get $sinks $clock] {
      lappend times [clock_arrival $pin $corner]
    }
    set early [tcl::mathfunc::min {*}$times]
    set late [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {$late - $early}]
    set faults {}
    if {$skew > $clock_skew_limit} {
      lappend faults [format "skew %.1f ps over %.1f" $skew $clock_skew_limit]
    }
    if {$late > [dict get $clock_latency_limit $corner]} {
      lappend faults [format "insertion %.1f ps over %.1f" $late [dict get $clock_latency_limit $corner]]
    }
    set line [format "%d registers, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" [llength $times] \
      $early $late $mean $skew]
    if {[llength $faults]} {
      puts "check clock_${clock}_$corner FAIL: [join $faults {; }] ($line)"
      incr failed
    } else {
      puts "check clock_${clock}_$corner pass: $line"
    }
  }
}

# Port registers against a reference layout
# The reference is measured in a session of its own, since one session holds one database. A reference
# that cannot be measured fails the check.
if {[info exists ::env(CHECK_CLOCK_REFERENCE)] && $::env(CHECK_CLOCK_REFERENCE) ne ""} {
  source [file join [file dirname [info script]] port_clocks.tcl]
  set reference_layout $::env(CHECK_CLOCK_REFERENCE)
  set tolerance $::env(CHECK_CLOCK_TOLERANCE)
  set reference {}
  set reference_fault ""
  set ::env(PORT_CLOCKS_DB) $reference_layout.odb
  set ::env(PORT_CLOCKS_SPEF) $reference_layout.spef
  set reference_log [file join $::env(LOG_DIR) check_clocks_reference.log]
  file mkdir $::env(LOG_DIR)
  if {![file exists $reference_layout.odb] || ![file exists $reference_layout.spef]} {
    set reference_fault "no reference layout $reference_layout.odb and $reference_layout.spef"
  } elseif {[catch {exec {*}$::env(CHECK_CLOCK_REFERENCE_RUN) \
    [file join [file dirname [info script]] port_clock_reference.tcl] >& $reference_log}]} {
    set reference_fault "the reference session on $reference_layout.odb failed (see $reference_log)"
  } else {
    set log [open $reference_log]
    foreach line [split [read $log] \n] {
      if {[regexp {^port_clock (\S+) (\S+) (\S+) (\d+)$} $line -> clock corner mean count]} {
        dict set reference "$clock $corner" [list $mean $count]
      }
    }
    close $log
  }
  set own [port_clock_means {clk hclk}]
  foreach clock {clk hclk} {
    foreach corner $::env(CORNERS) {
      set name "check port_clock_${clock}_$corner"
      if {$reference_fault ne ""} {
        puts "$name FAIL: $reference_fault"
        incr failed
        continue
      }
      if {![dict exists $reference "$clock $corner"] || ![dict exists $own "$clock $corner"]} {
        puts "$name FAIL: no port registers of $clock [expr {[dict exists $own "$clock $corner"] ? "on the reference" : "here"}]"
        incr failed
        continue
      }
      lassign [dict get $own "$clock $corner"] mean count
      lassign [dict get $reference "$clock $corner"] reference_mean reference_count
      set shift [expr {$mean - $reference_mean}]
      set line [format "%d port registers, mean %.1f ps against %.1f ps over %d on %s, %+.1f ps" \
        $count $mean $reference_mean $reference_count $reference_layout $shift]
      if {abs($shift) > $tolerance} {
        puts "$name FAIL: [format "mean shifted %+.1f ps, over %.1f" $shift $tolerance] ($line)"
        incr failed
      } else {
        puts "$name pass: $line"
      }
    }
  }
}

if {$failed} {
  exit 1
}

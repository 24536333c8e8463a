# Clock skew and insertion delay of clk and hclk on the final layout, at each corner, on extracted wires

source [file join [file dirname [info script]] .. flow lib.tcl]

read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_UPDATE)] && $::env(CHECK_UPDATE) ne ""} {
  read_def -incremental $::env(CHECK_UPDATE)
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) $::env(CORNERS)
set_propagated_clock [all_clocks]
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
if {$failed} {
  exit 1
}

# Mean clock arrival of the registers on port paths, by clock and corner

# Clock pins of the registers that a port reaches or that reach a port, as the flow's port register
# report finds them. Macros and clock gates are no registers of the tree.
proc port_register_pins {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [[$inst getMaster] getName]
    }
  }
  set registers {}
  foreach port [all_inputs -no_clocks] {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      set cell [get_property [$pin instance] ref_name]
      if {$cell in $macros || [string match ICG* $cell]} continue
      set clock_pin [get_pins -quiet -of_objects [$pin instance] -filter "direction == input && is_clock"]
      if {[llength $clock_pin]} {
        dict set registers [get_full_name [lindex $clock_pin 0]] [lindex $clock_pin 0]
      }
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {[get_property $pin direction] ne "input"} continue
      set cell [get_property [$pin instance] ref_name]
      if {$cell in $macros || [string match ICG* $cell]} continue
      dict set registers [get_full_name $pin] $pin
    }
  }
  return [dict values $registers]
}

# Mean arrival and register count for each clock and corner, keyed "clock corner"
proc port_clock_means {clocks} {
  set pins [port_register_pins]
  set means {}
  foreach corner $::env(CORNERS) {
    foreach clock $clocks {
      set times {}
      foreach pin $pins {
        set pin_clocks [get_property $pin clocks]
        if {![llength $pin_clocks] || [get_name [lindex $pin_clocks 0]] ne $clock} continue
        if {[catch {clock_arrival $pin $corner} arrival]} continue
        lappend times $arrival
      }
      if {[llength $times]} {
        dict set means "$clock $corner" [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
      }
    }
  }
  return $means
}

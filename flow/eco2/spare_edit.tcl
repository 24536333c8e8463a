# Metal-only change: spare gates take the new logic, and the changed pin moves to their output. No
# cell is added, removed, moved or resized.

source [file join [file dirname [info script]] lib.tcl]

read_db $::env(ECO2_START_DB)
set block [ord::get_db_block]

# Changed pin
set moved [find_pin $change_pin]
set source_net [$moved getNet]
set changed [dict create [$source_net getName] 1]

# Spares by kind, unused ones only
set spares {}
foreach inst [$block getInsts] {
  if {![is_spare $inst] || [string match TIE* [[$inst getMaster] getName]]} continue
  if {[string match ${spare_flop}_* [[$inst getMaster] getName]] || ![spare_unused $inst]} continue
  dict lappend spares [[$inst getMaster] getName] $inst
}

# Each gate takes the nearest unused spare of its kind to the cells it connects.
set report [open [report_file 18_spare_edit] w]
set outputs {}
set used {}
foreach {name cell pins} $change_gates {
  set master $cell$spare_flavour
  set nets {}
  set places {}
  dict for {pin spec} $pins {
    if {[dict exists $outputs $spec]} {
      set net [dict get $outputs $spec]
    } else {
      set net [[find_pin $spec] getNet]
    }
    dict set nets $pin $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend places [inst_center [$iterm getInst]]
      }
    }
  }
  if {$name eq $change_output} {
    lappend places [inst_center [$moved getInst]]
  }
  set cx [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
  set cy [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]

  set best ""
  set best_distance 1e30
  foreach inst [expr {[dict exists $spares $master] ? [dict get $spares $master] : {}}] {
    if {$inst in $used} continue
    lassign [inst_center $inst] x y
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "spare edit: no unused spare $master for $name"
  }
  lappend used $best

  # The spare and its tie net are don't-touch: released for the edit and kept again after it.
  set tie [spare_tie_net $best]
  $best setDoNotTouch 0
  $tie setDoNotTouch 0
  dict set changed [$tie getName] 1
  set output [odb::dbNet_create $block $change_net_prefix$name]
  dict set changed [$output getName] 1
  dict set outputs $name $output
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    } elseif {[$iterm isInputSignal]} {
      set pin [[$iterm getMTerm] getName]
      if {![dict exists $nets $pin]} {
        error "spare edit: $name gives no net for pin $pin of $master"
      }
      $iterm disconnect
      $iterm connect [dict get $nets $pin]
      dict set changed [[dict get $nets $pin] getName] 1
    }
  }
  $best setDoNotTouch 1
  $tie setDoNotTouch 1

  lassign [inst_center $best] x y
  puts $report [format "used %s %s at %.2f %.2f for %s, %.1f um from its cells' centre %.1f %.1f" \
    [$best getName] $master $x $y $name $best_distance $cx $cy]
  dict for {pin net} $nets {
    puts $report [format "  %s on %s" $pin [$net getName]]
  }
}

# The changed pin moves to the new logic.
$moved disconnect
$moved connect [dict get $outputs $change_output]
puts $report "moved [[$moved getInst] getName]/[[$moved getMTerm] getName] from [$source_net getName] to $change_net_prefix$change_output"
puts $report "spares_used [llength $used]"
puts $report "nets_changed [dict size $changed]"
close $report

write_names [stage_file 18_spare_edit nets] [lsort [dict keys $changed]]
save_stage 18_spare_edit

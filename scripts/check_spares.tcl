# Spare cells of the final layout: each gate used (its inputs on logic nets and its output driving a
# load) or unused (every input on its group's tie net and the output free), all don't-touch, and as
# many used as the change calls for

source [file join [file dirname [info script]] .. flow eco2 lib.tcl]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set expected_used $::env(CHECK_SPARES_USED)

# Test hook: a spare named here loses its don't-touch before the check.
if {[info exists ::env(CHECK_SPARES_RELEASE)]} {
  [$block findInst $::env(CHECK_SPARES_RELEASE)] setDoNotTouch 0
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set faults {}
set used {}
set unused 0
set flops 0
set ties 0
foreach inst [$block getInsts] {
  if {![is_spare $inst]} continue
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp "^(${spare_prefix}g\\d+)_" $name -> group]} {
    lappend faults "$name: no group in its name"
    continue
  }
  set tie [$block findNet ${group}_low]
  if {$tie eq "NULL"} {
    lappend faults "$name: no tie net ${group}_low"
    continue
  }
  if {[string match TIE* $master]} {
    incr ties
    if {![$inst isDoNotTouch]} {
      lappend faults "$name: not don't-touch"
    }
    continue
  }
  if {[string match ${spare_flop}_* $master]} {
    incr flops
    foreach pin {D SI SE} {
      if {[[$inst findITerm $pin] getNet] ne $tie} {
        lappend faults "$name: $pin off the tie net"
      }
    }
    continue
  }

  if {![$inst isDoNotTouch]} {
    lappend faults "$name: not don't-touch"
  }
  set inputs {}
  set tied 0
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "$name: input [[$iterm getMTerm] getName] unconnected"
      } elseif {$net eq $tie} {
        incr tied
      } else {
        lappend inputs "[[$iterm getMTerm] getName]=[$net getName]"
      }
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "NULL" || $output eq ""} {
    if {[llength $inputs]} {
      lappend faults "$name: inputs on logic nets but no output net"
    } else {
      incr unused
    }
    continue
  }
  if {!$tied && $output ne $tie} {
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads [pin_name $iterm]
      }
    }
    if {![llength $loads]} {
      lappend faults "$name: output [$output getName] drives nothing"
      continue
    }
    lassign [inst_center $inst] x y
    lappend used [format "spare_used %s %s at %.2f %.2f: %s from %s, driving %s" $name $master $x $y \
      [$output getName] [join $inputs " "] [join $loads " "]]
  } else {
    lappend faults "$name: $tied inputs still tied beside [llength $inputs] on logic nets"
  }
}

foreach line $used {
  puts $line
}
puts "spare_counts [llength $used] used, $unused unused gates, $flops flops, $ties ties"
if {[llength $used] != $expected_used} {
  lappend faults "[llength $used] spare gates used, not $expected_used"
}
if {[llength $faults]} {
  puts "check spares FAIL: [llength $faults] faults: [join [lrange $faults 0 9] {; }]"
  exit 1
}
puts "check spares pass: [llength $used] used as the change calls for, $unused unused and tied, all don't-touch"

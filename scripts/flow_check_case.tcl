# One bad input for the flow's own checks, which must stop with an error

source [file join [file dirname [info script]] .. flow lib.tcl]

read_db $::env(CHECK_DB)
set case $::env(CHECK_CASE)

switch $case {
  unmatched_port {
    set failed [catch {read_constraints tests/cases/unmatched_port.sdc} message]
  }
  unconstrained_output {
    read_constraints tests/cases/unconstrained_output.sdc
    set failed [catch {check_constraints} message]
  }
  macro_in_notch {
    read_def -incremental tests/cases/macro_in_notch.def
    set failed [catch {check_macros} message]
  }
  unconnected_supply {
    set inst [lindex [[ord::get_db_block] getInsts] 0]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
      }
    }
    set failed [catch {check_supplies} message]
  }
}

puts "case $case: [expr {$failed ? "stopped" : "passed"}]: $message"
exit [expr {$failed ? 0 : 1}]

# Procedures of release 1.3's stages, on top of release 1.2's

source [file join [file dirname [info script]] .. lp lib.tcl]
source [file join [file dirname [info script]] settings.tcl]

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

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc find_pin {spec} {
  lassign $spec name pin
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "no net on $name/$pin"
  }
  return $iterm
}

# A spare's group tie net, from its name
proc spare_tie_net {inst} {
  if {![regexp "^(${::spare_prefix}g\\d+)_" [$inst getName] -> group]} {
    error "[$inst getName] is not a spare gate"
  }
  return [[ord::get_db_block] findNet ${group}_low]
}

# Unused: every input still on the group's tie net and the output free
proc spare_unused {inst} {
  set tie [spare_tie_net $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
      return 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Physical cells that the netlist leaves out: taps, decaps and fillers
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

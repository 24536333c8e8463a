# Scan swap: every plain flop becomes its scan twin, with SE on scan_en

source [file join [file dirname [info script]] lib.tcl]

read_db [stage_file 5_pins]
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan: scan_en has no net"
}

# The twins have two more pins, so each flop is made anew under its own name with its nets.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Z]+x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> kind flavour]} continue
  set name [$inst getName]
  if {![dict exists $scan_swap $kind] || [matches_any $scan_exclude $name]} {
    lappend kept "$name ($master_name)"
    continue
  }
  set twin [$db findMaster [dict get $scan_swap $kind]$flavour]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename "$name.plain"
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable

  # SI reads the flop's own output until the chains are stitched, so that no endpoint goes untimed.
  if {![dict exists $nets QN]} {
    set output [odb::dbNet_create $block "$name.scan_out"]
    [$scan findITerm QN] connect $output
    dict set nets QN $output
  }
  [$scan findITerm SI] connect [dict get $nets QN]
  odb::dbInst_destroy $inst
  incr swapped
}

# Flops left plain
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]] && ![matches_any $scan_exclude [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  error "scan: [llength $plain] flops have no scan twin, such as [lrange $plain 0 4]"
}

set report [open [report_file 6_scan_swap] w]
puts $report "scan_flops $swapped"
puts $report "kept_plain [llength $kept]"
foreach line $kept {
  puts $report "  $line"
}
close $report

save_stage 6_scan_swap

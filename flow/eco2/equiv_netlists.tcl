# Netlists for the equivalence runs of release 1.3: release 1.2's final layout without its spare cells,
# and its synthesis, both without the scan outputs, which synthesis ties low and the stitch drives

source [file join [file dirname [info script]] lib.tcl]

proc drop_scan_outputs {block} {
  foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
}

if {[info exists ::env(EQUIV_SYNTH)]} {
  read_platform
  read_verilog $::env(EQUIV_SYNTH)
  link_design $::env(DESIGN_NAME)
  drop_scan_outputs [ord::get_db_block]
  write_verilog $::env(EQUIV_SYNTH_NETLIST)
  exit
}

read_db $::env(EQUIV_LAYOUT_DB)
set block [ord::get_db_block]
set spares 0
set spare_nets [lsearch -all -inline -glob [lmap net [$block getNets] {$net getName}] ${spare_prefix}*]
foreach name $spare_nets {
  [$block findNet $name] setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[is_spare $inst]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr spares
  }
}
foreach name $spare_nets {
  odb::dbNet_destroy [$block findNet $name]
}
drop_scan_outputs $block
write_verilog -remove_cells [physical_masters] $::env(EQUIV_LAYOUT_NETLIST)
puts "equiv netlists: $spares spare cells left out of the layout netlist"

# Netlist of the placed design for the equivalence check, without the stitched scan outputs

source [file join [file dirname [info script]] lib.tcl]

read_db [stage_file 9_detail_place]
set block [ord::get_db_block]

# The RTL ties scan_out low and the stitch drives it from the chains, so those ports are left out of
# the comparison; the chains are checked by the scan shift simulation.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(EQUIV_NETLIST)

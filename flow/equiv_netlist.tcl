# Netlist of a placed database for the equivalence check, without the stitched scan outputs. The stage is
# EQUIV_STAGE, in the level's folder RESULTS_DIR.

source [file join [file dirname [info script]] lib.tcl]

read_db [stage_file $::env(EQUIV_STAGE)]
set block [ord::get_db_block]

# The RTL ties scan_out low and the stitch drives it from the chains, so those ports are left out of
# the comparison; the chains are checked by the scan shift simulation.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(EQUIV_NETLIST)

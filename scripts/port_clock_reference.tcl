# Port registers' mean clock arrival on a finished layout and its own parasitics

source [file join [file dirname [info script]] .. flow lib.tcl]
source [file join [file dirname [info script]] port_clocks.tcl]

read_db $::env(PORT_CLOCKS_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE) $::env(CORNERS)
set_propagated_clock [all_clocks]
read_spef $::env(PORT_CLOCKS_SPEF)

dict for {key figures} [port_clock_means {clk hclk}] {
  lassign $key clock corner
  lassign $figures mean count
  puts [format "port_clock %s %s %.3f %d" $clock $corner $mean $count]
}

# Synthesis of limmat_rop with gatesyn, from the variables that the Makefile exports

set top $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

set_thread_count $::env(NUM_CORES)

# Libraries: every flavour at the slow corner, and the SRAM macros
read_liberty $::env(LIB_FILES)

# Plain rising-edge flops only (DFFHQN has a scan twin in SDFH), no latches, no scan cells yet, and
# clock gates from the RVT set alone.
set_dont_use $::env(DONT_USE_CELLS)

# RTL, with the clock gate read as the kit's ICG cell
read_rtl -top $top -ignore_assertions $::env(VERILOG_FILES)
set_reset_inputs {rst_n ahb_hresetn}

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Registers keep the names and the polarity of the RTL's, so that sign-off pairs every one of them with
# its source; left free, synthesis stores some complemented or joined, which the RTL check cannot pair.
set_register_policy keep

synthesize -effort $::env(SYNTH_EFFORT) -stages $results/synth_stages

report_cell_usage > $reports/synth_stat.txt
report_estimate > $reports/synth_estimate.txt
report_results > $reports/synth_results.txt
write_netlist $results/synth.v

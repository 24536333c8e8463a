# Tools of the flow: synthesis, layout, equivalence and simulation

SYNTH_VERSION := gatesyn 0.19.0
PNR_VERSION := laypnr 0.25.0
EQUIV_VERSION := eqcheck 0.14.0
SIM_VERSION := poppy 2026-12-14

# Synthesis: the script reads DESIGN_NAME, VERILOG_FILES, SDC_FILE, LIB_FILES, DONT_USE_CELLS,
# RESULTS_DIR, REPORTS_DIR, NUM_CORES and SYNTH_EFFORT from the environment.
export SYNTH_EFFORT := medium
SYNTH_RUN = gatesyn --run-record $(REPORTS_DIR)/synth.run.json tools/synth.tcl

# Layout: each stage is one Tcl script of OpenROAD commands, run in a fresh session. Options that only
# laypnr has come from the hook file.
PNR_RUN = laypnr -no_init -no_splash -threads $(NUM_CORES) -exit
export PNR_HOOKS := tools/pnr_hooks.tcl

# Version check of the installed tools, and of the sign-off command that CI calls
tool-versions:
	@command -v signoff > /dev/null || { echo "signoff is not installed"; exit 1; }
	@command -v verilator > /dev/null || { echo "verilator is not installed"; exit 1; }
	@gatesyn --version | grep -q '^$(SYNTH_VERSION) ' || { echo "synthesis is not $(SYNTH_VERSION)"; exit 1; }
	@laypnr --version | grep -q '^$(PNR_VERSION) ' || { echo "layout is not $(PNR_VERSION)"; exit 1; }
	@eqcheck --version | grep -q '^$(EQUIV_VERSION) ' || { echo "equivalence is not $(EQUIV_VERSION)"; exit 1; }

.PHONY: tool-versions

# Equivalence of the placed netlist against the RTL
# The reference is the RTL as written, with the clock gate wrapper read as its ICG cell (the same file
# that synthesis reads), and the candidate is the placed netlist. Both leave out scan_out, which the RTL
# ties low and the stitch drives. The proof holds scan_en at 0, frees registers (mode replace), takes
# crossings as best it can and does not look for glitches on clocks and resets (control_rule off); the
# synthesis stages guide it. A run ends 0 only with EQUIVALENT.
EQUIV_DIR := $(BUILD)/equiv
EQUIV_SECONDS := 1800
EQUIV_NETLIST := $(EQUIV_DIR)/in/placed.v

$(BUILD)/equiv.stamp: $(BUILD)/9_detail_place.odb.sha $(BUILD)/synth.v.sha $(call hash,$(SYNTH_FILES) flow/equiv_netlist.tcl tools/tools.mk)
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	EQUIV_NETLIST=$(EQUIV_NETLIST) $(PNR_RUN) flow/equiv_netlist.tcl > $(LOG_DIR)/equiv_netlist.log 2>&1 || { tail -20 $(LOG_DIR)/equiv_netlist.log; exit 1; }
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(LIB_FILES)) --remove-port scan_out \
	  -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/ref.found $(SYNTH_FILES) > $(LOG_DIR)/equiv_ref.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/equiv_ref.log; exit 1; }
	cp -r $(BUILD)/synth_stages $(EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/placed.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(LIB_FILES),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'hclk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "crossings: best_effort"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: $(EQUIV_SECONDS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; } > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" run.log | tail -1; exit $$status
	@touch $@

comma := ,

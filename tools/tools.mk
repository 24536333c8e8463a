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

# Equivalence of a placed netlist against the RTL
# The reference is the RTL as written, with the clock gate wrapper read as its ICG cell (the same file
# that synthesis reads), and the candidate is the netlist of a placed database. Both leave out scan_out,
# which the RTL ties low and the stitch drives. The proof holds scan_en at 0, frees registers (mode
# replace), takes crossings as best it can and does not look for glitches on clocks and resets
# (control_rule off); the synthesis stages guide it. A run ends 0 only with EQUIVALENT.
#
# The recipe reads the level from target variables: EQUIV_BUILD, the level's folder, which holds the
# database and the synthesis stages; EQUIV_STAGE, the stage whose netlist is proved; EQUIV_SOURCES, the
# synthesis sources; EQUIV_LOGS, the log folder. Release 1.0 proves its placed database here, and release
# 1.4 its database once the chains are stitched (fast/checks.mk).
EQUIV_SECONDS := 1800

define equiv_recipe
@rm -rf $(EQUIV_BUILD)/equiv && mkdir -p $(EQUIV_BUILD)/equiv/in $(EQUIV_LOGS)
RESULTS_DIR=$(EQUIV_BUILD) EQUIV_STAGE=$(EQUIV_STAGE) EQUIV_NETLIST=$(EQUIV_BUILD)/equiv/in/placed.v \
  $(PNR_RUN) flow/equiv_netlist.tcl > $(EQUIV_LOGS)/equiv_netlist.log 2>&1 || { tail -20 $(EQUIV_LOGS)/equiv_netlist.log; exit 1; }
gatesyn ref --top $(TOP) $(addprefix --lib ,$(LIB_FILES)) --remove-port scan_out \
  -o $(EQUIV_BUILD)/equiv/in/ref.v --findings $(EQUIV_BUILD)/equiv/ref.found $(EQUIV_SOURCES) > $(EQUIV_LOGS)/equiv_ref.log 2>&1 \
  || { tail -20 $(EQUIV_LOGS)/equiv_ref.log; exit 1; }
cp -r $(EQUIV_BUILD)/synth_stages $(EQUIV_BUILD)/equiv/in/stages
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
  echo "log_file: equiv.log"; } > $(EQUIV_BUILD)/equiv/job.yaml
cd "$$(realpath $(EQUIV_BUILD)/equiv)" && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
  grep -h "Verdict" run.log | tail -1; exit $$status
@touch $@
endef

# The proof's own test: the same job on a copy of the level's proof whose candidate has its first INVx1
# made a BUFx2, which must end NOT-EQUIVALENT with exit 1 (not EQUIVALENT, and not without an answer).
define equiv_fault_recipe
@rm -rf $(EQUIV_BUILD)/equiv_fault && cp -r $(EQUIV_BUILD)/equiv $(EQUIV_BUILD)/equiv_fault \
  && rm -f $(EQUIV_BUILD)/equiv_fault/report.json $(EQUIV_BUILD)/equiv_fault/run.log $(EQUIV_BUILD)/equiv_fault/equiv.log
@cell=$$(grep -m1 -o '^ *INVx1_ASAP7_75t_R [^ ]*' $(EQUIV_BUILD)/equiv_fault/in/placed.v | awk '{print $$2}'); \
  [ -n "$$cell" ] || { echo "equivalence test: no INVx1 in the candidate"; exit 1; }; \
  sed -i '0,/^\( *\)INVx1_ASAP7_75t_R /s//\1BUFx2_ASAP7_75t_R /' $(EQUIV_BUILD)/equiv_fault/in/placed.v; \
  cd "$$(realpath $(EQUIV_BUILD)/equiv_fault)" && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
  verdict=$$(grep -h "Verdict" run.log | tail -1 | sed 's/.*Verdict: //'); \
  if [ $$status -eq 1 ] && echo "$$verdict" | grep -q '^NOT-EQUIVALENT'; then \
    echo "equivalence of $(EQUIV_BUILD) with $$cell made a buffer: $$verdict, as it should"; \
  else echo "equivalence of $(EQUIV_BUILD) with $$cell made a buffer: exit $$status, $$verdict"; exit 1; fi
endef

$(BUILD)/equiv.stamp: private EQUIV_BUILD = $(BUILD)
$(BUILD)/equiv.stamp: private EQUIV_STAGE = 9_detail_place
$(BUILD)/equiv.stamp: private EQUIV_SOURCES = $(SYNTH_FILES)
$(BUILD)/equiv.stamp: private EQUIV_LOGS = $(LOG_DIR)
$(BUILD)/equiv.stamp: $(BUILD)/9_detail_place.odb.sha $(BUILD)/synth.v.sha $(call hash,$(SYNTH_FILES) flow/equiv_netlist.tcl tools/tools.mk)
	$(equiv_recipe)

comma := ,

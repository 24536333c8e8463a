# Equivalence runs of release 1.3's change
# The two syntheses are compared register by register (their registers keep their names) with scan_en
# held low; glitches on clocks and resets are not looked for (control_rule off) and crossings are taken
# as best the tool can. Only the change's own points may differ.
ECO2_EQUIV_SECONDS := 1800
ECO2_EQUIV_LIBS = $(subst $(eval) ,$(comma) ,$(foreach lib,$(LIB_FILES),'$(lib)'))

define eco2_equiv_job
{ echo "input_paths: [$(1), $(2)]"; \
  echo "verilog_design1_top: '$(TOP)'"; \
  echo "verilog_design2_top: '$(TOP)'"; \
  echo "liberty_files: [$(ECO2_EQUIV_LIBS)]"; \
  echo "registers: paired"; \
  echo "clock: ['clk', 'hclk']"; \
  echo "constants: {scan_en: 0}"; \
  echo "crossings: best_effort"; \
  echo "control_rule: off"; \
  echo "threads: $(NUM_CORES)"; \
  echo "budget_wall_s: $(ECO2_EQUIV_SECONDS)"; \
  echo "report_json: report.json"; \
  echo "log_file: equiv.log"; }
endef

# Runs in the real folder, with its inputs one folder below, as the tool asks; exit 1 (not equivalent)
# is judged by the point check, and any other failure stops.
define eco2_equiv_run
cd "$$(realpath $(1))" && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
  grep -h "Verdict" run.log | tail -1; [ $$status -le 1 ] || { tail -20 run.log; exit 1; }; }
endef

# Release 1.2's synthesis against release 1.3's: the changed endpoints
ECO2_POINTS_DIR = $(ECO2_BUILD)/changed_points

$(ECO2_BUILD)/changed_points.stamp: $(ECO2_BUILD)/synth.v.sha $(LP_BUILD)/synth.v.sha $(call eco2_hash,tools/eco2.mk tools/equiv_points.py)
	@rm -rf $(ECO2_POINTS_DIR) && mkdir -p $(ECO2_POINTS_DIR)/in
	@cp $(LP_BUILD)/synth.v $(ECO2_POINTS_DIR)/in/release.v && cp $(ECO2_BUILD)/synth.v $(ECO2_POINTS_DIR)/in/changed.v
	@$(call eco2_equiv_job,'in/release.v','in/changed.v') > $(ECO2_POINTS_DIR)/job.yaml
	@$(call eco2_equiv_run,$(ECO2_POINTS_DIR))
	@python3 tools/equiv_points.py $(ECO2_POINTS_DIR)/report.json --expect '$(ECO2_CHANGED_POINTS)'
	@touch $@

eco2-changed-points: $(ECO2_BUILD)/changed_points.stamp

# The same check on release 1.2's synthesis against itself, where the change's point does not differ,
# must fail.
ECO2_POINTS_TEST_DIR = $(ECO2_BUILD)/changed_points_test

test-eco2-changed-points: $(LP_BUILD)/synth.v.sha
	@rm -rf $(ECO2_POINTS_TEST_DIR) && mkdir -p $(ECO2_POINTS_TEST_DIR)/in
	@cp $(LP_BUILD)/synth.v $(ECO2_POINTS_TEST_DIR)/in/release.v && cp $(LP_BUILD)/synth.v $(ECO2_POINTS_TEST_DIR)/in/same.v
	@$(call eco2_equiv_job,'in/release.v','in/same.v') > $(ECO2_POINTS_TEST_DIR)/job.yaml
	@$(call eco2_equiv_run,$(ECO2_POINTS_TEST_DIR))
	@out=$$(python3 tools/equiv_points.py $(ECO2_POINTS_TEST_DIR)/report.json --expect '$(ECO2_CHANGED_POINTS)'); status=$$?; \
	if [ $$status -eq 1 ] && echo "$$out" | grep -q 'expected to differ but equal: u_color.sweep_end\[8\]'; then \
	  echo "changed-point check on release 1.2's synthesis against itself: fails, as it should"; \
	else echo "changed-point check on release 1.2's synthesis against itself: exit $$status, without the failure"; \
	  echo "$$out"; exit 1; fi

# Release 1.2's final layout, spare cells left out, against its own synthesis: the layout that the change
# starts from is proved to be release 1.2's design
ECO2_START_EQUIV_DIR = $(ECO2_BUILD)/start_equiv

$(ECO2_BUILD)/start_equiv.stamp: $(LP_BUILD)/17_final.odb.sha $(LP_BUILD)/synth.v.sha \
  $(call eco2_hash,tools/eco2.mk tools/equiv_points.py flow/eco2/equiv_netlists.tcl)
	@rm -rf $(ECO2_START_EQUIV_DIR) && mkdir -p $(ECO2_START_EQUIV_DIR)/in $(ECO2_LOGS)
	EQUIV_LAYOUT_DB=$(LP_BUILD)/17_final.odb EQUIV_LAYOUT_NETLIST=$(ECO2_START_EQUIV_DIR)/in/layout.v \
	  $(PNR_RUN) flow/eco2/equiv_netlists.tcl > $(ECO2_LOGS)/start_equiv_layout.log 2>&1 \
	  || { tail -20 $(ECO2_LOGS)/start_equiv_layout.log; exit 1; }
	EQUIV_SYNTH=$(LP_BUILD)/synth.v EQUIV_SYNTH_NETLIST=$(ECO2_START_EQUIV_DIR)/in/synth.v \
	  $(PNR_RUN) flow/eco2/equiv_netlists.tcl > $(ECO2_LOGS)/start_equiv_synth.log 2>&1 \
	  || { tail -20 $(ECO2_LOGS)/start_equiv_synth.log; exit 1; }
	@grep -h '^equiv netlists' $(ECO2_LOGS)/start_equiv_layout.log
	@$(call eco2_equiv_job,'in/synth.v','in/layout.v') > $(ECO2_START_EQUIV_DIR)/job.yaml
	@$(call eco2_equiv_run,$(ECO2_START_EQUIV_DIR))
	@python3 tools/equiv_points.py $(ECO2_START_EQUIV_DIR)/report.json
	@touch $@

eco2-start-equiv: $(ECO2_BUILD)/start_equiv.stamp

.PHONY: eco2-changed-points test-eco2-changed-points eco2-start-equiv

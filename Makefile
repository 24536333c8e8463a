# limmat_rop on ASAP7: synthesis, floorplan and placement, early sign-off and CI

include flow/config.mk

BUILD ?= build/$(TOP)
export RESULTS_DIR := $(BUILD)
export REPORTS_DIR := $(BUILD)/reports
export LOG_DIR := $(BUILD)/logs

# Content stamps: a .sha file changes only when the content behind it does, so a stage runs again
# only when one of its inputs really changed.
HASH_DIR := $(BUILD)/hash
hash = $(addprefix $(HASH_DIR)/,$(addsuffix .sha,$(1)))
define update_hash
sha256sum $(1) | cut -c1-64 > $(2).new; if cmp -s $(2).new $(2); then rm $(2).new; else mv $(2).new $(2); fi
endef

$(HASH_DIR)/%.sha: % FORCE
	@mkdir -p $(@D)
	@$(call update_hash,$<,$@)

include tools/tools.mk
include model/Makefile.inc

# Synthesis
SYNTH_INPUTS := $(SYNTH_FILES) $(SDC_FILES) tools/synth.tcl scripts/netlist_report.py
SETTINGS_INPUTS := flow/config.mk tools/tools.mk

# The list of sources counts as an input too, so that a file taken away is noticed.
$(BUILD)/synth_files.list: FORCE
	@mkdir -p $(@D)
	@echo "$(SYNTH_FILES)" > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/synth.stamp: $(call hash,$(SYNTH_INPUTS) $(SETTINGS_INPUTS)) $(BUILD)/synth_files.list
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	VERILOG_FILES="$(SYNTH_FILES)" $(SYNTH_RUN) > $(LOG_DIR)/synth.log 2>&1 || { tail -20 $(LOG_DIR)/synth.log; exit 1; }
	python3 scripts/netlist_report.py $(BUILD)/synth.v --top $(TOP) --package rtl/rop_pkg.sv \
	  --limits signoff/$(TOP).limits.toml --report $(REPORTS_DIR)/synth_cells.txt
	@touch $@
	@$(call update_hash,$(BUILD)/synth.v,$(BUILD)/synth.v.sha)

$(BUILD)/synth.v.sha: $(BUILD)/synth.stamp
	@:

# Layout stages, each reading the database of the stage before
LAYOUT_LIBRARY := flow/lib.tcl flow/settings.tcl
STAGES := 1_floorplan 2_macros 3_taps 4_pdn 5_pins 6_scan_swap 7_global_place 8_scan_stitch 9_detail_place
stage_script = flow/$(patsubst $(firstword $(subst _, ,$(1)))_%,%,$(1)).tcl
previous = $(if $(filter 1_floorplan,$(1)),$(BUILD)/synth.v.sha,$(BUILD)/$(word $(words $(call before,$(1),$(STAGES))),$(STAGES)).odb.sha)
before = $(if $(filter $(1),$(firstword $(2))),,$(firstword $(2)) $(call before,$(1),$(wordlist 2,99,$(2))))

# Stages that time the design also read the constraints.
TIMED_7_global_place := $(SDC_FILES)
TIMED_9_detail_place := $(SDC_FILES)

define layout_stage
$(BUILD)/$(1).stamp: $(call hash,$(call stage_script,$(1)) $(LAYOUT_LIBRARY) $(SETTINGS_INPUTS) $(TIMED_$(1))) $(call previous,$(1))
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	@echo "stage $(1)"
	STAGE=$(1) $(PNR_RUN) $(call stage_script,$(1)) > $(LOG_DIR)/$(1).log 2>&1 || { tail -30 $(LOG_DIR)/$(1).log; exit 1; }
	@touch $$@
	@$$(call update_hash,$(BUILD)/$(1).odb,$(BUILD)/$(1).odb.sha)

$(BUILD)/$(1).odb.sha: $(BUILD)/$(1).stamp
	@:

$(1): $(BUILD)/$(1).odb.sha
.PHONY: $(1)
endef
$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage))))

# Main targets
synth: $(BUILD)/synth.v.sha
floorplan: 5_pins
place: $(BUILD)/placed_cells.stamp

# Cell mix of the placed netlist, with the same rules as after synthesis
$(BUILD)/placed_cells.stamp: $(BUILD)/9_detail_place.odb.sha $(call hash,scripts/netlist_report.py)
	python3 scripts/netlist_report.py $(BUILD)/9_detail_place.v --top $(TOP) --package rtl/rop_pkg.sv \
	  --limits signoff/$(TOP).limits.toml --report $(REPORTS_DIR)/9_cells.txt
	@touch $@

# Early sign-off on the placed database
early: $(BUILD)/9_detail_place.odb.sha
	signoff run signoff/$(TOP).toml --early $(BUILD)/9_detail_place.def

# Floorplan and scan check on the placed database, and its own test on a bad input
check-floorplan: $(BUILD)/9_detail_place.odb.sha
	@CHECK_DB=$(BUILD)/9_detail_place.odb $(PNR_RUN) scripts/check_floorplan.tcl > $(LOG_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; sed -n '/^check /,$$p' $(LOG_DIR)/check_floorplan.log; exit $$status

test-check-floorplan: $(BUILD)/9_detail_place.odb.sha
	@PNR_RUN="$(PNR_RUN)" scripts/test_check_floorplan.sh $(BUILD)

# The flow's own stops, each seen once on a bad input
test-flow-checks: $(BUILD)/9_detail_place.odb.sha
	@PNR_RUN="$(PNR_RUN)" scripts/test_flow_checks.sh $(BUILD)

# The netlist report, seen to fail on a netlist that breaks each of its rules
test-netlist-report:
	@scripts/test_netlist_report.sh $(BUILD)

# Equivalence of the placed netlist against the RTL
equiv: $(BUILD)/equiv.stamp

# Testbench through sign-off, and the protocol models (outside CI)
bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench

# CI: the bench, the flow through placement, equivalence, early sign-off, the floorplan check and the
# tests of the own checks, each run even when one before it failed, with a count at the end
CI_STEPS := tool-versions bench place equiv early check-floorplan test-check-floorplan test-flow-checks test-netlist-report

flow-ci: place equiv early check-floorplan test-check-floorplan test-flow-checks test-netlist-report

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$step; then passed=$$((passed + 1)); result=pass; \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; result=FAIL; fi; \
	  echo "== $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean-flow:
	rm -rf $(BUILD)

FORCE:
.PHONY: FORCE synth floorplan place early check-floorplan test-check-floorplan test-flow-checks test-netlist-report equiv bench model flow-ci ci clean-flow
.DELETE_ON_ERROR:

print-%:
	@echo $($*)

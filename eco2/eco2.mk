# Release 1.3: the sweep end's carry, as a metal-only change on release 1.2's routed layout with its
# spare cells, built in its own folder from a patched copy of the sources

ECO2_BUILD ?= build/$(TOP)_eco2
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_REPORTS := $(ECO2_BUILD)/reports
ECO2_LOGS := $(ECO2_BUILD)/logs
ECO2_LIMITS ?= signoff/$(TOP)_eco2.limits.toml

# Patches in the order applied: release 1.1's, release 1.2's clock gates, then the carry and its test
ECO2_PATCHES ?= eco/rtl.patch eco/tb.patch lp/rtl.patch eco2/rtl.patch $(wildcard eco2/tb.patch)

ECO2_HASH_DIR := $(ECO2_BUILD)/hash
eco2_hash = $(addprefix $(ECO2_HASH_DIR)/,$(addsuffix .sha,$(1)))

$(ECO2_HASH_DIR)/%.sha: % FORCE
	@mkdir -p $(@D)
	@$(call update_hash,$<,$@)

# Patched sources
ECO2_SOURCES := $(sort $(wildcard rtl/*.sv)) $(sort $(shell find tb -type f)) flow/rop_clock_gate_cell.v

$(ECO2_BUILD)/src.stamp: $(call eco2_hash,$(ECO2_SOURCES) $(ECO2_PATCHES))
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)/flow
	@cp -r rtl tb $(ECO2_SRC)/ && cp flow/rop_clock_gate_cell.v $(ECO2_SRC)/flow/
	@for file in $(abspath $(ECO2_PATCHES)); do \
	  echo "eco2-src: $$file"; patch -d $(ECO2_SRC) -p1 --batch --forward --no-backup-if-mismatch < $$file || exit 1; \
	done
	@cd $(ECO2_SRC) && { echo rtl/rop_pkg.sv; ls rtl/*.sv | LC_ALL=C sort | grep -v -x -e rtl/rop_pkg.sv -e rtl/rop_clock_gate.sv; \
	  echo flow/rop_clock_gate_cell.v; } | sed 's|^|$(ECO2_SRC)/|' > $(abspath $(ECO2_BUILD))/synth_files.list
	@{ cat $(ECO2_BUILD)/synth_files.list; cat $$(cat $(ECO2_BUILD)/synth_files.list); } | sha256sum | cut -c1-64 \
	  > $(ECO2_BUILD)/synth_sources.sha.new
	@if cmp -s $(ECO2_BUILD)/synth_sources.sha.new $(ECO2_BUILD)/synth_sources.sha; then rm $(ECO2_BUILD)/synth_sources.sha.new; \
	  else mv $(ECO2_BUILD)/synth_sources.sha.new $(ECO2_BUILD)/synth_sources.sha; fi
	@touch $@

$(ECO2_BUILD)/synth_sources.sha: $(ECO2_BUILD)/src.stamp
	@:

eco2-src: $(ECO2_BUILD)/src.stamp

.PHONY: eco2-src

# Synthesis with release 1.2's script, constraints and settings
ECO2_SYNTH_INPUTS := $(SDC_FILES) tools/synth.tcl scripts/netlist_report.py $(SETTINGS_INPUTS) $(ECO2_LIMITS)

$(ECO2_BUILD)/synth.stamp: private RESULTS_DIR := $(ECO2_BUILD)
$(ECO2_BUILD)/synth.stamp: private REPORTS_DIR := $(ECO2_REPORTS)
$(ECO2_BUILD)/synth.stamp: private LOG_DIR := $(ECO2_LOGS)
$(ECO2_BUILD)/synth.stamp: $(ECO2_BUILD)/synth_sources.sha $(call eco2_hash,$(ECO2_SYNTH_INPUTS))
	@mkdir -p $(ECO2_REPORTS) $(ECO2_LOGS)
	VERILOG_FILES="$$(cat $(ECO2_BUILD)/synth_files.list)" $(SYNTH_RUN) > $(ECO2_LOGS)/synth.log 2>&1 \
	  || { tail -20 $(ECO2_LOGS)/synth.log; exit 1; }
	python3 scripts/netlist_report.py $(ECO2_BUILD)/synth.v --top $(TOP) --package $(ECO2_SRC)/rtl/rop_pkg.sv \
	  --limits $(ECO2_LIMITS) --report $(ECO2_REPORTS)/synth_cells.txt
	@touch $@
	@$(call update_hash,$(ECO2_BUILD)/synth.v,$(ECO2_BUILD)/synth.v.sha)

$(ECO2_BUILD)/synth.v.sha: $(ECO2_BUILD)/synth.stamp
	@:

eco2-synth: $(ECO2_BUILD)/synth.v.sha

.PHONY: eco2-synth

# Changed endpoints, by proof: release 1.2's synthesis against the new one must differ at the next state
# of sweep_end[8] alone (tools/eco2.mk).
ECO2_CHANGED_POINTS := u_color.sweep_end[8]$$_SDFFE_PP0P_:data

# Layout stages on release 1.2's routed database, each reading the database of the stage before
ECO2_STAGES := 18_spare_edit 19_eco_route 20_final
ECO2_LIBRARY := flow/eco2/lib.tcl flow/eco2/settings.tcl flow/lp/lib.tcl flow/lp/settings.tcl $(LAYOUT_LIBRARY) $(SETTINGS_INPUTS)
ECO2_ENV = RESULTS_DIR=$(ECO2_BUILD) REPORTS_DIR=$(ECO2_REPORTS) LOG_DIR=$(ECO2_LOGS)

ECO2_INPUTS_18_spare_edit := $(LP_BUILD)/17_final.odb.sha
ECO2_INPUTS_19_eco_route := $(ECO2_BUILD)/18_spare_edit.odb.sha $(call eco2_hash,$(SDC_FILES))
ECO2_INPUTS_20_final := $(ECO2_BUILD)/19_eco_route.odb.sha $(call eco2_hash,$(SDC_FILES))
ECO2_ENV_18_spare_edit = ECO2_START_DB=$(LP_BUILD)/17_final.odb
ECO2_ENV_19_eco_route = ECO2_START_DRC=$(LP_REPORTS)/15_route_drc.rpt

define eco2_stage
$(ECO2_BUILD)/$(1).stamp: $(ECO2_INPUTS_$(1)) $(call eco2_hash,flow/eco2/$(2).tcl $(ECO2_LIBRARY))
	@mkdir -p $(ECO2_REPORTS) $(ECO2_LOGS)
	@echo "eco2 stage $(1)"
	$(ECO2_ENV) $(ECO2_ENV_$(1)) $(PNR_RUN) flow/eco2/$(2).tcl > $(ECO2_LOGS)/$(1).log 2>&1 \
	  || { tail -30 $(ECO2_LOGS)/$(1).log; exit 1; }
	@touch $$@
	@$$(call update_hash,$(ECO2_BUILD)/$(1).odb,$(ECO2_BUILD)/$(1).odb.sha)

$(ECO2_BUILD)/$(1).odb.sha: $(ECO2_BUILD)/$(1).stamp
	@:

eco2-$(1): $(ECO2_BUILD)/$(1).odb.sha
.PHONY: eco2-$(1)
endef
$(eval $(call eco2_stage,18_spare_edit,spare_edit))
$(eval $(call eco2_stage,19_eco_route,eco_route))
$(eval $(call eco2_stage,20_final,final))

# Final timing in scan shift, on the same parasitics
$(ECO2_BUILD)/20_final_shift.stamp: $(ECO2_BUILD)/20_final.odb.sha $(call eco2_hash,flow/eco2/timing.tcl $(ECO2_LIBRARY) $(SDC_FILES))
	$(ECO2_ENV) SDC_FILE=$(SHIFT_SDC) TIMING_REPORT=20_final_shift $(PNR_RUN) flow/eco2/timing.tcl \
	  > $(ECO2_LOGS)/20_final_shift.log 2>&1 || { tail -30 $(ECO2_LOGS)/20_final_shift.log; exit 1; }
	@touch $@

$(ECO2_BUILD)/20_final.gds: $(ECO2_BUILD)/20_final.odb.sha $(call eco2_hash,flow/gds.py $(SETTINGS_INPUTS))
	GDS_DEF=$(ECO2_BUILD)/20_final.def GDS_OUT=$@ GDS_FILES="$(GDS_FILES)" KLAYOUT_TECH=$(KLAYOUT_TECH) \
	  GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(PYTHON_EXE) flow/gds.py > $(ECO2_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(ECO2_LOGS)/gds.log; exit 1; }
	@tail -1 $(ECO2_LOGS)/gds.log

# The layout with its timing in both modes, and the proofs that name the changed endpoint and that the
# starting layout is release 1.2's design
eco2: $(ECO2_BUILD)/20_final.gds $(ECO2_BUILD)/20_final_shift.stamp $(ECO2_BUILD)/changed_points.stamp \
  $(ECO2_BUILD)/start_equiv.stamp
	@for report in 20_final 20_final_shift; do \
	  echo "$$report: $$(grep -E '^(setup|hold)_(wns|tns)_ps' $(ECO2_REPORTS)/$$report.txt | tr '\n' ' ')"; done
	@grep -E '^(spares_used|nets_changed|used|moved)' $(ECO2_REPORTS)/18_spare_edit.txt
	@grep -E '^route_markers' $(ECO2_REPORTS)/19_eco_route.txt

.PHONY: eco2

# The patched copy's bench, coverage and mutants through sign-off, for CI
eco2-bench: $(ECO2_BUILD)/src.stamp
	signoff run signoff/$(TOP)_eco2.toml -D build=$(ECO2_BUILD) -j $(NUM_CORES) --only lock,design,bench,coverage,mutants \
	  --out $(ECO2_BUILD)/signoff_bench

.PHONY: eco2-bench

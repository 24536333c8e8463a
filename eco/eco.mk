# Functional ECO on the released layout: the RTL and testbench patched in a copy, the copy synthesized
# as for the release, and the changed logic brought into the release's routed database stage by stage

# The patches are applied in this order with patch -p1 at the project's root; an empty one is passed by.
ECO_NAME ?= eco1
ECO_BUILD ?= build/$(TOP)_$(ECO_NAME)
ECO_PATCHES ?= eco/rtl.patch eco/tb.patch
ECO_LIMITS ?= signoff/$(TOP)_$(ECO_NAME).limits.toml
ECO_SRC := $(ECO_BUILD)/src
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_LOGS := $(ECO_BUILD)/logs
ECO_HOOKS := tools/eco_hooks.tcl

# Content stamps of the ECO's inputs, in its own build folder
ECO_HASH_DIR := $(ECO_BUILD)/hash
eco_hash = $(addprefix $(ECO_HASH_DIR)/,$(addsuffix .sha,$(1)))

$(ECO_HASH_DIR)/%.sha: % FORCE
	@mkdir -p $(@D)
	@$(call update_hash,$<,$@)

# Patched sources
# The list of synthesis sources is read from the patched copy, so that a file that a patch adds is
# synthesized too. Its content stamp changes only when a synthesis source does.
ECO_SOURCES := $(sort $(wildcard rtl/*.sv)) $(sort $(shell find tb -type f)) flow/rop_clock_gate_cell.v

$(ECO_BUILD)/src.stamp: $(call eco_hash,$(ECO_SOURCES) $(ECO_PATCHES))
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/flow
	@cp -r rtl tb $(ECO_SRC)/ && cp flow/rop_clock_gate_cell.v $(ECO_SRC)/flow/
	@for file in $(abspath $(ECO_PATCHES)); do \
	  if [ ! -s $$file ]; then echo "eco-src: $$file is empty"; continue; fi; \
	  echo "eco-src: $$file"; patch -d $(ECO_SRC) -p1 --batch --forward --no-backup-if-mismatch < $$file || exit 1; \
	done
	@cd $(ECO_SRC) && { echo rtl/rop_pkg.sv; ls rtl/*.sv | LC_ALL=C sort | grep -v -x -e rtl/rop_pkg.sv -e rtl/rop_clock_gate.sv; \
	  echo flow/rop_clock_gate_cell.v; } | sed 's|^|$(ECO_SRC)/|' > $(abspath $(ECO_BUILD))/synth_files.list
	@{ cat $(ECO_BUILD)/synth_files.list; cat $$(cat $(ECO_BUILD)/synth_files.list); } | sha256sum | cut -c1-64 \
	  > $(ECO_BUILD)/synth_sources.sha.new
	@if cmp -s $(ECO_BUILD)/synth_sources.sha.new $(ECO_BUILD)/synth_sources.sha; then rm $(ECO_BUILD)/synth_sources.sha.new; \
	  else mv $(ECO_BUILD)/synth_sources.sha.new $(ECO_BUILD)/synth_sources.sha; fi
	@touch $@

$(ECO_BUILD)/synth_sources.sha: $(ECO_BUILD)/src.stamp
	@:

# Synthesis with the release's script, constraints and settings
ECO_SYNTH_INPUTS := $(SDC_FILES) tools/synth.tcl scripts/netlist_report.py $(SETTINGS_INPUTS) $(ECO_LIMITS)

$(ECO_BUILD)/synth.stamp: private RESULTS_DIR := $(ECO_BUILD)
$(ECO_BUILD)/synth.stamp: private REPORTS_DIR := $(ECO_REPORTS)
$(ECO_BUILD)/synth.stamp: $(ECO_BUILD)/synth_sources.sha $(call eco_hash,$(ECO_SYNTH_INPUTS))
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	VERILOG_FILES="$$(cat $(ECO_BUILD)/synth_files.list)" $(SYNTH_RUN) > $(ECO_LOGS)/synth.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/synth.log; exit 1; }
	python3 scripts/netlist_report.py $(ECO_BUILD)/synth.v --top $(TOP) --package $(ECO_SRC)/rtl/rop_pkg.sv \
	  --limits $(ECO_LIMITS) --report $(ECO_REPORTS)/synth_cells.txt
	@touch $@
	@$(call update_hash,$(ECO_BUILD)/synth.v,$(ECO_BUILD)/synth.v.sha)

$(ECO_BUILD)/synth.v.sha: $(ECO_BUILD)/synth.stamp
	@:

# Edit list: the endpoints whose logic differs between the release's netlist and the new one, with the
# cones that drive them now. The released layout's netlist and DEF name the cells that the edits keep.
$(ECO_BUILD)/edits.stamp: $(ECO_BUILD)/synth.v.sha $(BUILD)/synth.v.sha $(BUILD)/15_final.odb.sha \
  $(call eco_hash,scripts/eco_cones.py scripts/liberty_models.py)
	@mkdir -p $(ECO_REPORTS)
	@echo "eco edits: $(BUILD)/synth.v to $(ECO_BUILD)/synth.v"
	@python3 scripts/eco_cones.py --old $(BUILD)/synth.v --new $(ECO_BUILD)/synth.v --layout $(BUILD)/15_final.v \
	  --def $(BUILD)/15_final.def --prefix $(ECO_NAME) --skip-port 'scan_out\[[0-9]+\]' \
	  --edits $(ECO_BUILD)/eco_edits.tcl --report $(ECO_REPORTS)/eco_cones.txt $(SLOW_LIB_FILES) $(MACRO_LIB_FILES)
	@touch $@
	@$(call update_hash,$(ECO_BUILD)/eco_edits.tcl,$(ECO_BUILD)/eco_edits.tcl.sha)

$(ECO_BUILD)/eco_edits.tcl.sha: $(ECO_BUILD)/edits.stamp
	@:

# Layout stages, each reading the database of the stage before, the first the release's routed one
ECO_LIBRARY := flow/eco_lib.tcl flow/eco_settings.tcl $(ECO_HOOKS) $(LAYOUT_LIBRARY) $(SETTINGS_INPUTS)
ECO_ENV = ECO_NAME=$(ECO_NAME) ECO_HOOKS=$(ECO_HOOKS) RESULTS_DIR=$(ECO_BUILD) REPORTS_DIR=$(ECO_REPORTS) LOG_DIR=$(ECO_LOGS)

ECO_INPUTS_e1_cones := $(ECO_BUILD)/eco_edits.tcl.sha $(BUILD)/15_final.odb.sha
ECO_INPUTS_e2_place := $(ECO_BUILD)/e1_cones.odb.sha $(call eco_hash,$(SDC_FILES))
ECO_INPUTS_e3_route := $(ECO_BUILD)/e2_place.odb.sha $(ECO_BUILD)/e2_place.nets.sha $(call eco_hash,$(SDC_FILES))
ECO_INPUTS_e4_final := $(ECO_BUILD)/e3_route.odb.sha $(call eco_hash,$(SDC_FILES))
ECO_ENV_e1_cones = ECO_START_DB=$(BUILD)/15_final.odb ECO_EDITS=$(ECO_BUILD)/eco_edits.tcl
ECO_ENV_e3_route = ECO_START_DRC=$(BUILD)/reports/14_route_drc.rpt

define eco_stage
$(ECO_BUILD)/$(1).stamp: $(ECO_INPUTS_$(1)) $(call eco_hash,flow/$(2).tcl $(ECO_LIBRARY))
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	@echo "eco stage $(1)"
	$(ECO_ENV) $(ECO_ENV_$(1)) $(PNR_RUN) flow/$(2).tcl > $(ECO_LOGS)/$(1).log 2>&1 || { tail -30 $(ECO_LOGS)/$(1).log; exit 1; }
	@touch $$@
	@$$(call update_hash,$(ECO_BUILD)/$(1).odb,$(ECO_BUILD)/$(1).odb.sha)

$(ECO_BUILD)/$(1).odb.sha: $(ECO_BUILD)/$(1).stamp
	@:
endef
$(eval $(call eco_stage,e1_cones,eco_cones))
$(eval $(call eco_stage,e2_place,eco_place))
$(eval $(call eco_stage,e3_route,eco_route))
$(eval $(call eco_stage,e4_final,eco_final))

# Nets to route again: those whose pins changed or whose cells moved since the release
$(ECO_BUILD)/e2_place.nets.stamp: $(ECO_BUILD)/e2_place.odb.sha $(BUILD)/15_final.odb.sha $(call eco_hash,scripts/eco_layout.py)
	python3 scripts/eco_layout.py $(BUILD)/15_final.def $(ECO_BUILD)/e2_place.def --reroute $(ECO_BUILD)/e2_place.nets
	@touch $@
	@$(call update_hash,$(ECO_BUILD)/e2_place.nets,$(ECO_BUILD)/e2_place.nets.sha)

$(ECO_BUILD)/e2_place.nets.sha: $(ECO_BUILD)/e2_place.nets.stamp
	@:

# Final timing in scan shift, on the same parasitics
$(ECO_BUILD)/e4_final_shift.stamp: $(ECO_BUILD)/e4_final.odb.sha $(call eco_hash,flow/eco_timing.tcl $(ECO_LIBRARY) $(SDC_FILES))
	$(ECO_ENV) SDC_FILE=$(SHIFT_SDC) ECO_REPORT=e4_final_shift $(PNR_RUN) flow/eco_timing.tcl \
	  > $(ECO_LOGS)/e4_final_shift.log 2>&1 || { tail -30 $(ECO_LOGS)/e4_final_shift.log; exit 1; }
	@touch $@

$(ECO_BUILD)/e4_final.gds: $(ECO_BUILD)/e4_final.odb.sha $(call eco_hash,flow/gds.py $(SETTINGS_INPUTS))
	GDS_DEF=$(ECO_BUILD)/e4_final.def GDS_OUT=$@ GDS_FILES="$(GDS_FILES)" KLAYOUT_TECH=$(KLAYOUT_TECH) \
	  GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(PYTHON_EXE) flow/gds.py > $(ECO_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }
	@tail -1 $(ECO_LOGS)/gds.log

# Cells and nets changed against the release, counted on the two DEF files
$(ECO_REPORTS)/eco_figures.txt: $(ECO_BUILD)/e4_final.odb.sha $(BUILD)/15_final.odb.sha $(call eco_hash,scripts/eco_layout.py)
	python3 scripts/eco_layout.py $(BUILD)/15_final.def $(ECO_BUILD)/e4_final.def --figures $@

# The final netlist against the new synthesis at every endpoint, in random patterns, and the same
# comparison seen to fail on the released netlist, which lacks the change
ECO_COMPARE = python3 scripts/eco_cones.py --old $(ECO_BUILD)/synth.v --skip-port 'scan_out\[[0-9]+\]' \
  $(SLOW_LIB_FILES) $(MACRO_LIB_FILES)

$(ECO_BUILD)/check.stamp: $(ECO_BUILD)/e4_final.odb.sha $(ECO_BUILD)/synth.v.sha $(call eco_hash,scripts/eco_cones.py)
	@$(ECO_COMPARE) --layout $(ECO_BUILD)/e4_final.v
	@touch $@

test-eco-check: $(ECO_BUILD)/synth.v.sha $(BUILD)/15_final.odb.sha
	@out=$$($(ECO_COMPARE) --layout $(BUILD)/15_final.v 2>&1); status=$$?; \
	if [ $$status -eq 1 ] && echo "$$out" | grep -q '^eco_cones: the layout differs from'; then \
	  echo "ECO check on the released netlist: fails on the changed endpoints, as it should"; \
	else echo "ECO check on the released netlist: exit $$status, without a difference"; echo "$$out"; exit 1; fi

eco-src: $(ECO_BUILD)/src.stamp
eco-synth: $(ECO_BUILD)/synth.v.sha
eco-cones: $(ECO_BUILD)/e1_cones.odb.sha
eco-place: $(ECO_BUILD)/e2_place.odb.sha
eco-route: $(ECO_BUILD)/e3_route.odb.sha

eco: $(ECO_BUILD)/e4_final.gds $(ECO_BUILD)/e4_final_shift.stamp $(ECO_REPORTS)/eco_figures.txt $(ECO_BUILD)/check.stamp
	@for report in e4_final e4_final_shift; do \
	  echo "$$report: $$(grep -E '^(setup|hold)_(wns|tns)_ps' $(ECO_REPORTS)/$$report.txt | tr '\n' ' ')"; done
	@grep -E '^route_markers' $(ECO_REPORTS)/e3_route.txt

# Scan shift through every chain of the ECO's final netlist
eco-scan-shift: $(ECO_BUILD)/e4_final.odb.sha
	@mkdir -p $(ECO_LOGS)
	@$(PYTHON_EXE) scripts/scan_shift.py $(ECO_BUILD)/e4_final.v --work $(ECO_BUILD)/scan_shift $(SLOW_LIB_FILES) \
	  > $(ECO_LOGS)/scan_shift.log 2>&1; status=$$?; grep -E '^(chain|FAULT|MISMATCH|checked|SCAN)' $(ECO_LOGS)/scan_shift.log; exit $$status

.PHONY: eco eco-src eco-synth eco-cones eco-place eco-route eco-scan-shift test-eco-check

# Picture of the ECO's layout with its new cells ringed: runs/layout_$(RUN).png (make eco-picture RUN=r10)
eco-picture: $(ECO_BUILD)/e4_final.odb.sha scripts/layout_picture.py
	$(if $(RUN),,$(error eco-picture needs RUN, the name of the layout run, such as RUN=r10))
	$(PYTHON_EXE) scripts/layout_picture.py $(ECO_BUILD)/e4_final.def --start $(BUILD)/15_final.def \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --run $(RUN) --output runs/layout_$(RUN).png --width 1600

.PHONY: eco-picture

# The patched copy's bench, coverage and mutants through sign-off, for CI
eco-bench: $(ECO_BUILD)/src.stamp
	signoff run signoff/$(TOP)_$(ECO_NAME).toml -D build=$(ECO_BUILD) --only lock,design,bench,coverage,mutants \
	  --out $(ECO_BUILD)/signoff_bench

.PHONY: eco-bench

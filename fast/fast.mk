# Release 1.4, the 1.1 GHz speed grade: release 1.3's design in a new layout at a core period of 909 ps,
# built in its own folder from a patched copy of the sources, with constraints, stage scripts and
# settings of its own

FAST_BUILD ?= build/$(TOP)_fast
FAST_SRC := $(FAST_BUILD)/src
FAST_REPORTS := $(FAST_BUILD)/reports
FAST_LOGS := $(FAST_BUILD)/logs
FAST_LIMITS ?= signoff/$(TOP)_fast.limits.toml

# Patches in the order applied: release 1.1's, release 1.2's clock gates, release 1.3's sweep carry and its
# test, then the level's own change, if one is made (fast/rtl.patch, absent while none is needed)
FAST_PATCHES ?= eco/rtl.patch eco/tb.patch lp/rtl.patch eco2/rtl.patch eco2/tb.patch $(wildcard fast/rtl.patch)

# The level's constraints and settings
FAST_SDC_DIR := constraints/fast
FAST_FUNC_SDC := $(FAST_SDC_DIR)/func.sdc
FAST_SHIFT_SDC := $(FAST_SDC_DIR)/shift.sdc
FAST_SDC_FILES := $(FAST_SDC_DIR)/common.sdc $(FAST_FUNC_SDC) $(FAST_SHIFT_SDC)
FAST_SETTINGS := flow/fast/settings.tcl

# Content stamps of the level's inputs, in its own build folder
FAST_HASH_DIR := $(FAST_BUILD)/hash
fast_hash = $(addprefix $(FAST_HASH_DIR)/,$(addsuffix .sha,$(1)))

$(FAST_HASH_DIR)/%.sha: % FORCE
	@mkdir -p $(@D)
	@$(call update_hash,$<,$@)

# Patched sources
# The list of synthesis sources comes from the patched copy, so that a file that a patch adds is
# synthesized too, and its stamp changes only when a synthesis source does.
FAST_SOURCES := $(sort $(wildcard rtl/*.sv)) $(sort $(shell find tb -type f)) flow/rop_clock_gate_cell.v

$(FAST_BUILD)/src.stamp: $(call fast_hash,$(FAST_SOURCES) $(FAST_PATCHES))
	@rm -rf $(FAST_SRC) && mkdir -p $(FAST_SRC)/flow
	@cp -r rtl tb $(FAST_SRC)/ && cp flow/rop_clock_gate_cell.v $(FAST_SRC)/flow/
	@for file in $(abspath $(FAST_PATCHES)); do \
	  echo "fast-src: $$file"; patch -d $(FAST_SRC) -p1 --batch --forward --no-backup-if-mismatch < $$file || exit 1; \
	done
	@cd $(FAST_SRC) && { echo rtl/rop_pkg.sv; ls rtl/*.sv | LC_ALL=C sort | grep -v -x -e rtl/rop_pkg.sv -e rtl/rop_clock_gate.sv; \
	  echo flow/rop_clock_gate_cell.v; } | sed 's|^|$(FAST_SRC)/|' > $(abspath $(FAST_BUILD))/synth_files.list
	@{ cat $(FAST_BUILD)/synth_files.list; cat $$(cat $(FAST_BUILD)/synth_files.list); } | sha256sum | cut -c1-64 \
	  > $(FAST_BUILD)/synth_sources.sha.new
	@if cmp -s $(FAST_BUILD)/synth_sources.sha.new $(FAST_BUILD)/synth_sources.sha; then rm $(FAST_BUILD)/synth_sources.sha.new; \
	  else mv $(FAST_BUILD)/synth_sources.sha.new $(FAST_BUILD)/synth_sources.sha; fi
	@touch $@

$(FAST_BUILD)/synth_sources.sha: $(FAST_BUILD)/src.stamp
	@:

# Synthesis with the release's script and settings and the level's functional constraints at 909 ps. At
# either period the netlist takes about the same area (6,337 against 6,304 um2 of cells at synthesis's own
# count), so synthesis at the level's own period does not grow it past the floorplan's 52%.
FAST_SYNTH_INPUTS := $(FAST_SDC_FILES) tools/synth.tcl scripts/netlist_report.py $(SETTINGS_INPUTS) $(FAST_LIMITS)

$(FAST_BUILD)/synth.stamp: private RESULTS_DIR := $(FAST_BUILD)
$(FAST_BUILD)/synth.stamp: private REPORTS_DIR := $(FAST_REPORTS)
$(FAST_BUILD)/synth.stamp: private LOG_DIR := $(FAST_LOGS)
$(FAST_BUILD)/synth.stamp: $(FAST_BUILD)/synth_sources.sha $(call fast_hash,$(FAST_SYNTH_INPUTS))
	@mkdir -p $(FAST_REPORTS) $(FAST_LOGS)
	VERILOG_FILES="$$(cat $(FAST_BUILD)/synth_files.list)" SDC_FILE=$(FAST_FUNC_SDC) $(SYNTH_RUN) > $(FAST_LOGS)/synth.log 2>&1 \
	  || { tail -20 $(FAST_LOGS)/synth.log; exit 1; }
	python3 scripts/netlist_report.py $(FAST_BUILD)/synth.v --top $(TOP) --package $(FAST_SRC)/rtl/rop_pkg.sv \
	  --limits $(FAST_LIMITS) --report $(FAST_REPORTS)/synth_cells.txt
	@touch $@
	@$(call update_hash,$(FAST_BUILD)/synth.v,$(FAST_BUILD)/synth.v.sha)

$(FAST_BUILD)/synth.v.sha: $(FAST_BUILD)/synth.stamp
	@:

# Layout stages
# The first six are release 1.0's scripts, and the stages from global placement on are the level's own,
# which take their settings from the file that LEVEL_SETTINGS names.
FAST_STAGES := 1_floorplan 2_macros 3_taps 4_pdn 5_pins 6_scan_swap 7_global_place 8_spares 9_detail_place \
  10_cts 11_scan_stitch 12_cts_repair 13_global_route 14_fill 15_detail_route 16_flavours 17_final
FAST_OWN_STAGES := $(wordlist 7,99,$(FAST_STAGES))
fast_stage_script = flow/$(if $(filter $(1),$(FAST_OWN_STAGES)),fast/)$(patsubst $(firstword $(subst _, ,$(1)))_%,%,$(1)).tcl
fast_previous = $(if $(filter 1_floorplan,$(1)),$(FAST_BUILD)/synth.v.sha,$(FAST_BUILD)/$(word $(words $(call before,$(1),$(FAST_STAGES))),$(FAST_STAGES)).odb.sha)

FAST_LIBRARY := $(LAYOUT_LIBRARY) $(SETTINGS_INPUTS)
fast_library = $(FAST_LIBRARY) $(if $(filter $(1),$(FAST_OWN_STAGES)),flow/fast/lib.tcl $(FAST_SETTINGS))
FAST_ENV = RESULTS_DIR=$(FAST_BUILD) REPORTS_DIR=$(FAST_REPORTS) LOG_DIR=$(FAST_LOGS) SDC_FILE=$(FAST_FUNC_SDC) \
  LEVEL_SETTINGS=$(FAST_SETTINGS)

# Stages that time the design also read the constraints.
FAST_UNTIMED := 1_floorplan 2_macros 3_taps 4_pdn 5_pins 6_scan_swap 8_spares 11_scan_stitch 14_fill
fast_timed = $(if $(filter $(1),$(FAST_UNTIMED)),,$(FAST_SDC_FILES))

define fast_stage
$(FAST_BUILD)/$(1).stamp: $(call fast_hash,$(call fast_stage_script,$(1)) $(call fast_library,$(1)) $(call fast_timed,$(1))) $(call fast_previous,$(1))
	@mkdir -p $(FAST_REPORTS) $(FAST_LOGS)
	@echo "fast stage $(1)"
	$(FAST_ENV) STAGE=$(1) $(PNR_RUN) $(call fast_stage_script,$(1)) > $(FAST_LOGS)/$(1).log 2>&1 \
	  || { tail -30 $(FAST_LOGS)/$(1).log; exit 1; }
	@touch $$@
	@$$(call update_hash,$(FAST_BUILD)/$(1).odb,$(FAST_BUILD)/$(1).odb.sha)

$(FAST_BUILD)/$(1).odb.sha: $(FAST_BUILD)/$(1).stamp
	@:

fast-$(1): $(FAST_BUILD)/$(1).odb.sha
.PHONY: fast-$(1)
endef
$(foreach stage,$(FAST_STAGES),$(eval $(call fast_stage,$(stage))))

# GDS of the final DEF
$(FAST_BUILD)/17_final.gds: $(FAST_BUILD)/17_final.odb.sha $(call fast_hash,flow/gds.py $(SETTINGS_INPUTS))
	GDS_DEF=$(FAST_BUILD)/17_final.def GDS_OUT=$@ GDS_FILES="$(GDS_FILES)" KLAYOUT_TECH=$(KLAYOUT_TECH) \
	  GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(PYTHON_EXE) flow/gds.py > $(FAST_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(FAST_LOGS)/gds.log; exit 1; }
	@tail -1 $(FAST_LOGS)/gds.log

fast-src: $(FAST_BUILD)/src.stamp
fast-synth: $(FAST_BUILD)/synth.v.sha
fast-place: $(FAST_BUILD)/9_detail_place.odb.sha
fast-gds: $(FAST_BUILD)/17_final.gds
	@grep -E '^(setup|hold)_wns_ps|^(cell_area|spares|hold_buffers|slvt)' $(FAST_REPORTS)/17_final.txt

.PHONY: fast-src fast-synth fast-place fast-gds

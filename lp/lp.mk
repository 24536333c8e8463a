# Release 1.2: a new layout of release 1.1's design with power and area recovery, built in its own folder
# from a patched copy of the sources

LP_BUILD ?= build/$(TOP)_lp
LP_SRC := $(LP_BUILD)/src
LP_REPORTS := $(LP_BUILD)/reports
LP_LOGS := $(LP_BUILD)/logs
LP_LIMITS ?= signoff/$(TOP)_lp.limits.toml

# Patches in the order applied: release 1.1's, then the clock gates of the macros. The last one may not
# exist yet, and an empty one is passed by.
LP_PATCHES ?= eco/rtl.patch eco/tb.patch $(wildcard lp/rtl.patch)

# Content stamps of the level's inputs, in its own build folder
LP_HASH_DIR := $(LP_BUILD)/hash
lp_hash = $(addprefix $(LP_HASH_DIR)/,$(addsuffix .sha,$(1)))

$(LP_HASH_DIR)/%.sha: % FORCE
	@mkdir -p $(@D)
	@$(call update_hash,$<,$@)

# Patched sources
# The list of synthesis sources comes from the patched copy, so that a file that a patch adds is
# synthesized too, and its stamp changes only when a synthesis source does.
LP_SOURCES := $(sort $(wildcard rtl/*.sv)) $(sort $(shell find tb -type f)) flow/rop_clock_gate_cell.v

$(LP_BUILD)/src.stamp: $(call lp_hash,$(LP_SOURCES) $(LP_PATCHES))
	@rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)/flow
	@cp -r rtl tb $(LP_SRC)/ && cp flow/rop_clock_gate_cell.v $(LP_SRC)/flow/
	@for file in $(abspath $(LP_PATCHES)); do \
	  if [ ! -s $$file ]; then echo "lp-src: $$file is empty"; continue; fi; \
	  echo "lp-src: $$file"; patch -d $(LP_SRC) -p1 --batch --forward --no-backup-if-mismatch < $$file || exit 1; \
	done
	@cd $(LP_SRC) && { echo rtl/rop_pkg.sv; ls rtl/*.sv | LC_ALL=C sort | grep -v -x -e rtl/rop_pkg.sv -e rtl/rop_clock_gate.sv; \
	  echo flow/rop_clock_gate_cell.v; } | sed 's|^|$(LP_SRC)/|' > $(abspath $(LP_BUILD))/synth_files.list
	@{ cat $(LP_BUILD)/synth_files.list; cat $$(cat $(LP_BUILD)/synth_files.list); } | sha256sum | cut -c1-64 \
	  > $(LP_BUILD)/synth_sources.sha.new
	@if cmp -s $(LP_BUILD)/synth_sources.sha.new $(LP_BUILD)/synth_sources.sha; then rm $(LP_BUILD)/synth_sources.sha.new; \
	  else mv $(LP_BUILD)/synth_sources.sha.new $(LP_BUILD)/synth_sources.sha; fi
	@touch $@

$(LP_BUILD)/synth_sources.sha: $(LP_BUILD)/src.stamp
	@:

# Synthesis with the release's script, constraints and settings
LP_SYNTH_INPUTS := $(SDC_FILES) tools/synth.tcl scripts/netlist_report.py $(SETTINGS_INPUTS) $(LP_LIMITS)

$(LP_BUILD)/synth.stamp: private RESULTS_DIR := $(LP_BUILD)
$(LP_BUILD)/synth.stamp: private REPORTS_DIR := $(LP_REPORTS)
$(LP_BUILD)/synth.stamp: private LOG_DIR := $(LP_LOGS)
$(LP_BUILD)/synth.stamp: $(LP_BUILD)/synth_sources.sha $(call lp_hash,$(LP_SYNTH_INPUTS))
	@mkdir -p $(LP_REPORTS) $(LP_LOGS)
	VERILOG_FILES="$$(cat $(LP_BUILD)/synth_files.list)" $(SYNTH_RUN) > $(LP_LOGS)/synth.log 2>&1 \
	  || { tail -20 $(LP_LOGS)/synth.log; exit 1; }
	python3 scripts/netlist_report.py $(LP_BUILD)/synth.v --top $(TOP) --package $(LP_SRC)/rtl/rop_pkg.sv \
	  --limits $(LP_LIMITS) --report $(LP_REPORTS)/synth_cells.txt
	@touch $@
	@$(call update_hash,$(LP_BUILD)/synth.v,$(LP_BUILD)/synth.v.sha)

$(LP_BUILD)/synth.v.sha: $(LP_BUILD)/synth.stamp
	@:

# Layout stages
# The first six are release 1.0's scripts. Global placement has its own, whose constraint check lets
# through the reset synchronizer that release 1.1 added, and so have the stages from the spare cells
# on, since the chains are stitched behind the clock tree.
LP_STAGES := 1_floorplan 2_macros 3_taps 4_pdn 5_pins 6_scan_swap 7_global_place 8_spares 9_detail_place \
  10_cts 11_scan_stitch 12_cts_repair 13_global_route 14_fill 15_detail_route 16_recover 17_final
LP_OWN_STAGES := $(wordlist 7,99,$(LP_STAGES))
lp_stage_script = flow/$(if $(filter $(1),$(LP_OWN_STAGES)),lp/)$(patsubst $(firstword $(subst _, ,$(1)))_%,%,$(1)).tcl
lp_previous = $(if $(filter 1_floorplan,$(1)),$(LP_BUILD)/synth.v.sha,$(LP_BUILD)/$(word $(words $(call before,$(1),$(LP_STAGES))),$(LP_STAGES)).odb.sha)

LP_LIBRARY := $(LAYOUT_LIBRARY) $(SETTINGS_INPUTS)
lp_library = $(LP_LIBRARY) $(if $(filter $(1),$(LP_OWN_STAGES)),flow/lp/lib.tcl flow/lp/settings.tcl)
LP_ENV = RESULTS_DIR=$(LP_BUILD) REPORTS_DIR=$(LP_REPORTS) LOG_DIR=$(LP_LOGS)

# Stages that time the design also read the constraints.
LP_UNTIMED := 1_floorplan 2_macros 3_taps 4_pdn 5_pins 6_scan_swap 8_spares 11_scan_stitch 14_fill
lp_timed = $(if $(filter $(1),$(LP_UNTIMED)),,$(SDC_FILES))

define lp_stage
$(LP_BUILD)/$(1).stamp: $(call lp_hash,$(call lp_stage_script,$(1)) $(call lp_library,$(1)) $(call lp_timed,$(1))) $(call lp_previous,$(1))
	@mkdir -p $(LP_REPORTS) $(LP_LOGS)
	@echo "lp stage $(1)"
	$(LP_ENV) STAGE=$(1) $(PNR_RUN) $(call lp_stage_script,$(1)) > $(LP_LOGS)/$(1).log 2>&1 \
	  || { tail -30 $(LP_LOGS)/$(1).log; exit 1; }
	@touch $$@
	@$$(call update_hash,$(LP_BUILD)/$(1).odb,$(LP_BUILD)/$(1).odb.sha)

$(LP_BUILD)/$(1).odb.sha: $(LP_BUILD)/$(1).stamp
	@:

lp-$(1): $(LP_BUILD)/$(1).odb.sha
.PHONY: lp-$(1)
endef
$(foreach stage,$(LP_STAGES),$(eval $(call lp_stage,$(stage))))

# GDS of the final DEF
$(LP_BUILD)/17_final.gds: $(LP_BUILD)/17_final.odb.sha $(call lp_hash,flow/gds.py $(SETTINGS_INPUTS))
	GDS_DEF=$(LP_BUILD)/17_final.def GDS_OUT=$@ GDS_FILES="$(GDS_FILES)" KLAYOUT_TECH=$(KLAYOUT_TECH) \
	  GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(PYTHON_EXE) flow/gds.py > $(LP_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(LP_LOGS)/gds.log; exit 1; }
	@tail -1 $(LP_LOGS)/gds.log

lp-src: $(LP_BUILD)/src.stamp
lp-synth: $(LP_BUILD)/synth.v.sha
lp-place: $(LP_BUILD)/9_detail_place.odb.sha
lp-gds: $(LP_BUILD)/17_final.gds
	@grep -E '^(setup|hold)_wns_ps|^(cell_area|spares|hold_buffers|slvt)' $(LP_REPORTS)/17_final.txt

.PHONY: lp-src lp-synth lp-place lp-gds

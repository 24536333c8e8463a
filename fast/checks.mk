# Sign-off steps and project checks of release 1.4's level

FAST_FINAL_STAGE := 17_final
FAST_SPARE_FLOPS := spare_*_flop
FAST_SPARE_FLOP_COUNT := 40

# Sign-off of the level on its built layout:
#   make $(FAST_SIGNOFF_LEVEL) signoff-level SIGNOFF_STEPS='$(FAST_SIGNOFF_STEPS)'
# The level has its own floorplan report, spare flops and constraints. Its port registers' clock is
# compared with release 1.3's in the integration notes, not held to a tolerance, since the faster bin's
# top is timed again.
FAST_SIGNOFF_OUT ?= build/signoff_fast
FAST_SIGNOFF_ARGS ?=
FAST_RELEASE_OUT ?= build/signoff_release_fast
FAST_SIGNOFF_STEPS := signoff-run scan-shift check-final-floorplan check-clocks check-macro-gates check-spares final-cells \
  xcheck-final
FAST_SIGNOFF_LEVEL = BUILD=$(FAST_BUILD) FINAL_STAGE=$(FAST_FINAL_STAGE) SIGNOFF_CONFIG=signoff/$(TOP)_fast.toml \
  SIGNOFF_VARS='-D release=$(ECO2_BUILD)' SIGNOFF_OUT=$(FAST_SIGNOFF_OUT) RELEASE_OUT=$(FAST_RELEASE_OUT) \
  SIGNOFF_ARGS='$(FAST_SIGNOFF_ARGS)' LEVEL_LIMITS=$(FAST_LIMITS) FLOORPLAN_REPORTS=$(FAST_REPORTS) \
  FUNC_SDC=$(FAST_FUNC_SDC) SHIFT_SDC=$(FAST_SHIFT_SDC) SDC_FILES='$(FAST_SDC_FILES)' \
  VIEWS_SCRIPT=flow/fast/views.tcl VIEW_SDC_DIR=$(FAST_SDC_DIR) \
  RTL_FILES="$$({ echo $(FAST_SRC)/rtl/rop_pkg.sv; ls $(FAST_SRC)/rtl/*.sv | LC_ALL=C sort | grep -v -x $(FAST_SRC)/rtl/rop_pkg.sv; } | tr '\n' ' ')"
PINNED_LAYOUT_FAST = -o $(FAST_BUILD)/synth.v.sha -o $(FAST_BUILD)/$(FAST_FINAL_STAGE).odb.sha -o $(FAST_BUILD)/$(FAST_FINAL_STAGE).gds

ifeq ($(BUILD),$(FAST_BUILD))
export CHECK_SPARES := $(FAST_SPARE_FLOPS)
export CHECK_SPARE_COUNT := $(FAST_SPARE_FLOP_COUNT)
export CHECK_SPARES_USED := 0
export SDC_FILE := $(FAST_FUNC_SDC)
endif

# The level alone, on its layout as built
signoff-fast:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(FAST_SIGNOFF_LEVEL) SIGNOFF_STEPS='$(FAST_SIGNOFF_STEPS)' \
	  $(PINNED_LAYOUT_FAST) signoff-level

# The patched copy's bench at 909 ps, with coverage and mutants, through sign-off
fast-bench: $(FAST_BUILD)/src.stamp
	signoff run signoff/$(TOP)_fast.toml -D build=$(FAST_BUILD) -j $(NUM_CORES) --only lock,design,bench,coverage,mutants \
	  --out $(FAST_BUILD)/signoff_bench

# Early sign-off of the level on its placed database
fast-early: $(FAST_BUILD)/9_detail_place.odb.sha
	signoff run signoff/$(TOP)_fast.toml -D build=$(FAST_BUILD) -j $(NUM_CORES) --early $(FAST_BUILD)/9_detail_place.def \
	  --out $(FAST_BUILD)/signoff_early

.PHONY: signoff-fast fast-bench fast-early

# Timing excerpt of the level's sign-off run, with the groups that the speed grade budgets
fast-timing-excerpt:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(FAST_SIGNOFF_LEVEL) $(PINNED_LAYOUT_FAST) \
	  RISK_SCRIPT=scripts/timing_groups.tcl timing-excerpt

# Picture of the level's final layout with the spare cells and the macros' clock gates ringed:
# runs/layout_$(RUN).png (make fast-picture RUN=r13)
fast-picture: $(FAST_BUILD)/17_final.odb.sha scripts/layout_picture.py
	$(if $(RUN),,$(error fast-picture needs RUN, the name of the layout run, such as RUN=r13))
	$(PYTHON_EXE) scripts/layout_picture.py $(FAST_BUILD)/17_final.def --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --run $(RUN) --output runs/layout_$(RUN).png --width 1600 \
	  --mark 'Spare cells=^spare_' --mark 'Macro clock gates=\.u_(clock|read|write)_gate\.'

.PHONY: fast-timing-excerpt fast-picture

# Port registers' clock insertion against release 1.3's, for the integration notes. The faster bin's top is
# timed again, so the figures are reported and held to no tolerance (the bound given is only there so that
# the shared clock script prints them).
fast-port-clocks: $(FAST_BUILD)/$(FAST_FINAL_STAGE).odb.sha
	@mkdir -p $(FAST_LOGS)
	@CHECK_DB=$(FAST_BUILD)/$(FAST_FINAL_STAGE).odb SDC_FILE=$(FAST_FUNC_SDC) CHECK_CLOCK_REFERENCE=$(ECO2_BUILD)/$(ECO2_FINAL_STAGE) \
	  CHECK_CLOCK_TOLERANCE=1000 CHECK_CLOCK_REFERENCE_RUN='$(PNR_RUN)' RESULTS_DIR=$(FAST_BUILD) \
	  $(PNR_RUN) scripts/check_clocks.tcl > $(FAST_LOGS)/port_clocks.log 2>&1; status=$$?; \
	  grep '^check port_clock' $(FAST_LOGS)/port_clocks.log | sed 's/^check \(port_clock_[a-z_]*\) pass:/\1:/'; exit $$status

.PHONY: fast-port-clocks

# Cells by unit and flavour of the level's final layout, for the run record
fast-flavours: $(FAST_BUILD)/$(FAST_FINAL_STAGE).odb.sha
	$(PYTHON_EXE) scripts/flavour_census.py $(FAST_BUILD)/$(FAST_FINAL_STAGE).def --out $(FAST_REPORTS)/flavour_census.rst

.PHONY: fast-flavours

# Equivalence and the floorplan and scan check of the level's placement, for CI
# The level stitches its chains behind the clock tree, so CI runs its flow to the stitch, and both judge
# that database: its netlist is proved against the patched RTL, and its floorplan, pins, macros and
# chains are held to the flow's settings, with the spare flops named off the chains.
FAST_SPARE_ENV = CHECK_SPARES='$(FAST_SPARE_FLOPS)' CHECK_SPARE_COUNT=$(FAST_SPARE_FLOP_COUNT)
FAST_PLACED_STAGE := 11_scan_stitch

fast-stitch: $(FAST_BUILD)/$(FAST_PLACED_STAGE).odb.sha

ifneq ($(BUILD),$(FAST_BUILD))
$(FAST_BUILD)/equiv.stamp: private EQUIV_BUILD = $(FAST_BUILD)
$(FAST_BUILD)/equiv.stamp: private EQUIV_STAGE = $(FAST_PLACED_STAGE)
$(FAST_BUILD)/equiv.stamp: private EQUIV_SOURCES = $$(cat $(FAST_BUILD)/synth_files.list)
$(FAST_BUILD)/equiv.stamp: private EQUIV_LOGS = $(FAST_LOGS)
$(FAST_BUILD)/equiv.stamp: $(FAST_BUILD)/$(FAST_PLACED_STAGE).odb.sha $(FAST_BUILD)/synth.v.sha $(FAST_BUILD)/synth_sources.sha \
  $(call fast_hash,flow/equiv_netlist.tcl tools/tools.mk)
	$(equiv_recipe)
endif

fast-equiv: $(FAST_BUILD)/equiv.stamp

fast-check-floorplan: $(FAST_BUILD)/$(FAST_PLACED_STAGE).odb.sha
	@mkdir -p $(FAST_LOGS)
	@CHECK_DB=$(FAST_BUILD)/$(FAST_PLACED_STAGE).odb REPORTS_DIR=$(FAST_REPORTS) $(FAST_SPARE_ENV) $(PNR_RUN) \
	  scripts/check_floorplan.tcl > $(FAST_LOGS)/check_floorplan.log 2>&1; status=$$?; \
	  sed -n '/^check /,$$p' $(FAST_LOGS)/check_floorplan.log; exit $$status

.PHONY: fast-stitch fast-equiv fast-check-floorplan

# The same check on the level's stitched database with one fault each: two color banks swapped in the
# north row, disp_valid moved to the west edge, and the spare flops left unnamed, so that the chains leave
# out 40 flops that are not spares. Each must fail on its own item alone.
define fast_floorplan_case
CHECK_DB=$(FAST_BUILD)/$(FAST_PLACED_STAGE).odb REPORTS_DIR=$(FAST_REPORTS) $(FAST_SPARE_ENV) $(2) $(PNR_RUN) \
  scripts/check_floorplan.tcl > $(FAST_LOGS)/check_floorplan_$(1).log 2>&1; status=$$?; log=$(FAST_LOGS)/check_floorplan_$(1).log; \
if [ $$status -eq 1 ] && grep -q '$(3)' $$log && [ $$(grep -c '^check .* FAIL' $$log) -eq 1 ]; then \
  echo "floorplan check of $(TOP)_fast, $(1): fails as it should"; \
else echo "floorplan check of $(TOP)_fast, $(1): exit $$status, without the expected failure alone"; \
  sed -n '/^check /,$$p' $$log | cut -c1-300; failed=1; fi
endef

test-fast-check-floorplan: $(FAST_BUILD)/$(FAST_PLACED_STAGE).odb.sha
	@mkdir -p $(FAST_LOGS)
	@failed=0; \
	$(call fast_floorplan_case,color_banks_swapped,CHECK_UPDATE=tests/cases/color_banks_swapped.def,^check macros FAIL.*color1 .* is out of order); \
	$(call fast_floorplan_case,pin_on_wrong_edge,CHECK_UPDATE=tests/cases/pin_on_wrong_edge.def,^check pin_sides FAIL.*disp_valid is at .* off the notch_east edge); \
	$(call fast_floorplan_case,unnamed_spares,CHECK_SPARES=no_spare CHECK_SPARE_COUNT=0,^check scan_chains FAIL.*$(FAST_SPARE_FLOP_COUNT) scan flops off the chains are not named spares); \
	exit $$failed

.PHONY: test-fast-check-floorplan

# The proof's own test on the level's netlist with one inverter made a buffer (about five minutes on four
# threads), run for the record and not in CI
test-fast-equiv: private EQUIV_BUILD = $(FAST_BUILD)
test-fast-equiv: $(FAST_BUILD)/equiv.stamp
	$(equiv_fault_recipe)

.PHONY: test-fast-equiv

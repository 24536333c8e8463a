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

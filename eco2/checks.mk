# Project checks of release 1.3's level and their tests on bad inputs

ECO2_FINAL_STAGE := 20_final
ECO2_SPARES_USED := 1

# Sign-off of the level on its built layout:
#   make $(ECO2_SIGNOFF_LEVEL) signoff-level SIGNOFF_STEPS='$(ECO2_SIGNOFF_STEPS)'
# The change keeps release 1.2's floorplan, spare flops and clock trees, so the shared steps read
# release 1.2's floorplan report and take the same spare flops and clock reference.
ECO2_SIGNOFF_OUT ?= build/signoff_eco2
ECO2_SIGNOFF_ARGS ?=
ECO2_RELEASE_OUT ?= build/signoff_release_eco2
ECO2_SIGNOFF_STEPS := signoff-run scan-shift check-final-floorplan check-clocks check-macro-gates check-spares final-cells \
  xcheck-final
ECO2_SIGNOFF_LEVEL = BUILD=$(ECO2_BUILD) FINAL_STAGE=$(ECO2_FINAL_STAGE) SIGNOFF_CONFIG=signoff/$(TOP)_eco2.toml \
  SIGNOFF_VARS='-D start=$(LP_BUILD)' SIGNOFF_OUT=$(ECO2_SIGNOFF_OUT) RELEASE_OUT=$(ECO2_RELEASE_OUT) \
  SIGNOFF_ARGS='$(ECO2_SIGNOFF_ARGS)' LEVEL_LIMITS=$(ECO2_LIMITS) FLOORPLAN_REPORTS=$(LP_REPORTS) $(RELEASE_CONSTRAINTS) \
  RTL_FILES="$$({ echo $(ECO2_SRC)/rtl/rop_pkg.sv; ls $(ECO2_SRC)/rtl/*.sv | LC_ALL=C sort | grep -v -x $(ECO2_SRC)/rtl/rop_pkg.sv; } | tr '\n' ' ')"
PINNED_LAYOUT_ECO2 = -o $(ECO2_BUILD)/synth.v.sha -o $(ECO2_BUILD)/$(ECO2_FINAL_STAGE).odb.sha -o $(ECO2_BUILD)/$(ECO2_FINAL_STAGE).gds

ifeq ($(BUILD),$(ECO2_BUILD))
export CHECK_SPARES := $(LP_SPARE_FLOPS)
export CHECK_SPARE_COUNT := $(LP_SPARE_FLOP_COUNT)
export CHECK_CLOCK_REFERENCE := $(LP_CLOCK_REFERENCE)
export CHECK_CLOCK_TOLERANCE := $(LP_CLOCK_TOLERANCE_PS)
export CHECK_CLOCK_REFERENCE_RUN := $(PNR_RUN)
export CHECK_SPARES_USED := $(ECO2_SPARES_USED)
endif
# Release 1.2's layout uses none of its spares.
ifeq ($(BUILD),$(LP_BUILD))
export CHECK_SPARES_USED := 0
endif

# Release 1.3's level alone, on its layout as built
signoff-eco2:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO2_SIGNOFF_LEVEL) SIGNOFF_STEPS='$(ECO2_SIGNOFF_STEPS)' \
	  $(PINNED_LAYOUT_ECO2) signoff-level

eco2-check-spares:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO2_SIGNOFF_LEVEL) check-spares

# Spare cells used and unused, on the final database of the level in BUILD
check-spares: $(BUILD)/$(FINAL_STAGE).odb.sha
	@mkdir -p $(LOG_DIR)
	@CHECK_DB=$(BUILD)/$(FINAL_STAGE).odb $(PNR_RUN) scripts/check_spares.tcl > $(LOG_DIR)/check_spares.log 2>&1; \
	  status=$$?; grep -E '^(spare_used|spare_counts|check) ' $(LOG_DIR)/check_spares.log || tail -20 $(LOG_DIR)/check_spares.log; \
	  exit $$status

# Release 1.2's layout, where the change's spare is still unused, must fail on the count, and the
# change's layout must fail once its used spare loses its don't-touch.
define spares_case
CHECK_DB=$(2) CHECK_SPARES_USED=$(ECO2_SPARES_USED) $(3) $(PNR_RUN) scripts/check_spares.tcl \
  > $(ECO2_LOGS)/check_spares_$(1).log 2>&1; status=$$?; log=$(ECO2_LOGS)/check_spares_$(1).log; \
if [ $$status -eq 1 ] && grep -q '^check spares FAIL: 1 faults: $(4)' $$log; then \
  echo "spare check, $(1): fails as it should"; \
else echo "spare check, $(1): exit $$status, without the expected failure alone"; grep -E '^(spare_counts|check) ' $$log \
  || tail -20 $$log; failed=1; fi
endef

test-check-spares: $(LP_BUILD)/17_final.odb.sha $(ECO2_BUILD)/$(ECO2_FINAL_STAGE).odb.sha
	@mkdir -p $(ECO2_LOGS)
	@failed=0; \
	$(call spares_case,release_1_2,$(LP_BUILD)/17_final.odb,,0 spare gates used$(comma) not $(ECO2_SPARES_USED)); \
	$(call spares_case,released_dont_touch,$(ECO2_BUILD)/$(ECO2_FINAL_STAGE).odb,CHECK_SPARES_RELEASE=spare_g26_ao22_2,spare_g26_ao22_2: not don.t-touch); \
	exit $$failed

.PHONY: signoff-eco2 eco2-check-spares check-spares test-check-spares

# Timing excerpt of the level's sign-off run, with the changed endpoint's worst setup path beside the
# specification's risks
eco2-timing-excerpt:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO2_SIGNOFF_LEVEL) $(PINNED_LAYOUT_ECO2) \
	  RISK_ENDPOINT='u_color.sweep_end[8]$$$$_SDFFE_PP0P_/D' timing-excerpt

.PHONY: eco2-timing-excerpt

# Picture of the level's final layout with the used spare and the cells it joins ringed:
# runs/layout_$(RUN).png (make eco2-picture RUN=r12)
eco2-picture: $(ECO2_BUILD)/$(ECO2_FINAL_STAGE).odb.sha scripts/layout_picture.py
	$(if $(RUN),,$(error eco2-picture needs RUN, the name of the layout run, such as RUN=r12))
	$(PYTHON_EXE) scripts/layout_picture.py $(ECO2_BUILD)/$(ECO2_FINAL_STAGE).def --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --run $(RUN) --output runs/layout_$(RUN).png --width 1600 \
	  --mark 'Used spare=^spare_g26_ao22_2$$' \
	  --mark 'Cells it joins=^(_074939_|_065224_|_048502_|rebuffer826|u_color\.sweep_end\W+8\W.*)$$'

.PHONY: eco2-picture

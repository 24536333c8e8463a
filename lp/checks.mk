# Project checks of release 1.2's level and their tests on bad inputs

LP_FINAL_STAGE := 17_final
LP_SPARE_FLOPS := spare_*_flop
LP_SPARE_FLOP_COUNT := 40

# The top balanced its clock to release 1.1's insertion delay at the port registers.
LP_CLOCK_REFERENCE := $(ECO_BUILD)/e4_final
LP_CLOCK_TOLERANCE_PS := 10

LP_SPARE_ENV = CHECK_SPARES='$(LP_SPARE_FLOPS)' CHECK_SPARE_COUNT=$(LP_SPARE_FLOP_COUNT)

# Sign-off of the level on its built layout:
#   make $(LP_SIGNOFF_LEVEL) signoff-level SIGNOFF_STEPS='$(LP_SIGNOFF_STEPS)'
# The shared steps take the spare flops and the clock reference from the environment below whenever BUILD
# is the level's folder, and the floorplan report is the level's own, since it has its own floorplan.
LP_SIGNOFF_OUT ?= build/signoff_lp
LP_SIGNOFF_ARGS ?=
LP_RELEASE_OUT ?= build/signoff_release_lp
LP_SIGNOFF_STEPS := signoff-run scan-shift check-final-floorplan check-clocks check-macro-gates final-cells xcheck-final
LP_SIGNOFF_LEVEL = BUILD=$(LP_BUILD) FINAL_STAGE=$(LP_FINAL_STAGE) SIGNOFF_CONFIG=signoff/$(TOP)_lp.toml \
  SIGNOFF_VARS='-D release=$(BUILD)' SIGNOFF_OUT=$(LP_SIGNOFF_OUT) RELEASE_OUT=$(LP_RELEASE_OUT) \
  SIGNOFF_ARGS='$(LP_SIGNOFF_ARGS)' \
  LEVEL_LIMITS=$(LP_LIMITS) FLOORPLAN_REPORTS=$(LP_REPORTS) $(RELEASE_CONSTRAINTS) \
  RTL_FILES="$$({ echo $(LP_SRC)/rtl/rop_pkg.sv; ls $(LP_SRC)/rtl/*.sv | LC_ALL=C sort | grep -v -x $(LP_SRC)/rtl/rop_pkg.sv; } | tr '\n' ' ')"

ifeq ($(BUILD),$(LP_BUILD))
export CHECK_SPARES := $(LP_SPARE_FLOPS)
export CHECK_SPARE_COUNT := $(LP_SPARE_FLOP_COUNT)
export CHECK_CLOCK_REFERENCE := $(LP_CLOCK_REFERENCE)
export CHECK_CLOCK_TOLERANCE := $(LP_CLOCK_TOLERANCE_PS)
export CHECK_CLOCK_REFERENCE_RUN := $(PNR_RUN)
endif

# Macro clock pins through their gates, on the final database of the level in BUILD
check-macro-gates: $(BUILD)/$(FINAL_STAGE).odb.sha
	@mkdir -p $(LOG_DIR)
	@CHECK_DB=$(BUILD)/$(FINAL_STAGE).odb $(PNR_RUN) scripts/check_macro_gates.tcl > $(LOG_DIR)/check_macro_gates.log 2>&1; \
	  status=$$?; grep -E '^(macro_gate|check) ' $(LOG_DIR)/check_macro_gates.log \
	  || tail -20 $(LOG_DIR)/check_macro_gates.log; exit $$status

# Release 1.1's layout has no macro clock gates, so the check must fail there on every pin. Its database
# is read as it stands, never rebuilt.
test-check-macro-gates:
	@mkdir -p $(LOG_DIR)
	@CHECK_DB=$(ECO_BUILD)/e4_final.odb $(PNR_RUN) scripts/check_macro_gates.tcl \
	  > $(LOG_DIR)/check_macro_gates_test.log 2>&1; status=$$?; log=$(LOG_DIR)/check_macro_gates_test.log; \
	if [ $$status -eq 1 ] && grep -q '^check macro_gates FAIL: 0 of 13 macro clock pins driven through their gates$$' $$log \
	  && [ $$(grep -c '^macro_gate .* FAIL: no clock gate: ' $$log) -eq 13 ]; then \
	  echo "macro gate check on $(ECO_BUILD)/e4_final.odb: fails on all 13 pins for want of gates, as it should"; \
	else echo "macro gate check on $(ECO_BUILD)/e4_final.odb: exit $$status, without the failure on all 13 pins"; \
	  grep -E '^(macro_gate|check) |rror' $$log || tail -20 $$log; exit 1; fi

# Port registers' clock against release 1.1: its own final layout with clk shifted 12 ps late must fail
# on clk at both corners and pass on hclk, and a missing reference layout must fail every figure.
LP_CLOCK_TEST = $(BUILD)/check_clocks_reference_test

define clock_reference_case
CHECK_DB=$(LP_CLOCK_REFERENCE).odb RESULTS_DIR=$(LP_CLOCK_TEST) $(2) CHECK_CLOCK_TOLERANCE=$(LP_CLOCK_TOLERANCE_PS) \
  CHECK_CLOCK_REFERENCE_RUN='$(PNR_RUN)' $(PNR_RUN) scripts/check_clocks.tcl > $(LOG_DIR)/check_clocks_$(1).log 2>&1; \
status=$$?; log=$(LOG_DIR)/check_clocks_$(1).log
endef

test-check-clocks-reference:
	@mkdir -p $(LOG_DIR) $(LP_CLOCK_TEST)
	@failed=0; \
	$(call clock_reference_case,latency_shift,CHECK_CONSTRAINTS_UPDATE=tests/cases/clock_latency_shift.sdc \
	  CHECK_CLOCK_REFERENCE=$(LP_CLOCK_REFERENCE)); \
	if [ $$status -eq 1 ] && [ $$(grep -c '^check port_clock_clk_[a-z]* FAIL: mean shifted +12\.0 ps' $$log) -eq 2 ] \
	  && [ $$(grep -c '^check port_clock_hclk_[a-z]* pass: ' $$log) -eq 2 ] && ! grep -q '^check clock_.* FAIL' $$log; then \
	  echo "clock reference check on tests/cases/clock_latency_shift.sdc: fails on clk alone, as it should"; \
	else echo "clock reference check on tests/cases/clock_latency_shift.sdc: exit $$status, without the failure on clk alone"; \
	  grep '^check \|rror' $$log; failed=1; fi; \
	$(call clock_reference_case,missing_reference,CHECK_CLOCK_REFERENCE=$(LP_CLOCK_TEST)/no_layout); \
	if [ $$status -eq 1 ] && [ $$(grep -c '^check port_clock_.* FAIL: no reference layout ' $$log) -eq 4 ]; then \
	  echo "clock reference check without its reference layout: fails, as it should"; \
	else echo "clock reference check without its reference layout: exit $$status, without the failure"; \
	  grep '^check \|rror' $$log; failed=1; fi; \
	exit $$failed

# Scan shift with spare flops: a flop off the chains that is not named a spare fails, and the same
# netlist passes once the pattern names it too.
LP_SCAN_CASE := tests/cases/scan_spare_stray.v

test-lp-scan-shift:
	@mkdir -p $(LOG_DIR)
	@failed=0; log=$(LOG_DIR)/scan_shift_spares_test.log; \
	CHECK_SPARES='spare_*_flop' CHECK_SPARE_COUNT=2 $(PYTHON_EXE) scripts/scan_shift.py $(LP_SCAN_CASE) \
	  --work $(BUILD)/scan_shift_spares_test $(SLOW_LIB_FILES) > $$log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^FAULT 1 scan flops are in no chain, such as \['stray_flop'\]" $$log \
	  && grep -q '^chains leave out 2 spare flops' $$log && [ $$(grep -c '^FAULT' $$log) -eq 1 ]; then \
	  echo "scan shift on $(LP_SCAN_CASE): fails on stray_flop alone, as it should"; \
	else echo "scan shift on $(LP_SCAN_CASE): exit $$status, without the failure on stray_flop alone"; \
	  grep -E '^(chain|FAULT|MISMATCH|checked|SCAN)' $$log; failed=1; fi; \
	CHECK_SPARES='s*_flop' CHECK_SPARE_COUNT=3 $(PYTHON_EXE) scripts/scan_shift.py $(LP_SCAN_CASE) \
	  --work $(BUILD)/scan_shift_spares_test $(SLOW_LIB_FILES) > $$log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^chains leave out 3 spare flops' $$log && grep -q '^SCAN PASS' $$log; then \
	  echo "scan shift on $(LP_SCAN_CASE) with all three named spares: passes, as it should"; \
	else echo "scan shift on $(LP_SCAN_CASE) with all three named spares: exit $$status"; \
	  grep -E '^(chain|FAULT|MISMATCH|checked|SCAN)' $$log; failed=1; fi; \
	exit $$failed

# Floorplan and chains once the chains are stitched, with the spare flops named off them
lp-check-floorplan: $(LP_BUILD)/11_scan_stitch.odb.sha
	@mkdir -p $(LP_LOGS)
	@CHECK_DB=$(LP_BUILD)/11_scan_stitch.odb REPORTS_DIR=$(LP_REPORTS) $(LP_SPARE_ENV) $(PNR_RUN) scripts/check_floorplan.tcl \
	  > $(LP_LOGS)/check_floorplan.log 2>&1; status=$$?; sed -n '/^check /,$$p' $(LP_LOGS)/check_floorplan.log; exit $$status

# Release 1.0's placed chains hold no spare flops, and on the level's stitched chains a flop that is not
# named a spare (here none is) may not stay off them.
define spare_case
CHECK_DB=$(2) REPORTS_DIR=$(3) $(LP_SPARE_ENV) $(4) $(PNR_RUN) scripts/check_floorplan.tcl \
  > $(LP_LOGS)/check_floorplan_$(1).log 2>&1; status=$$?; log=$(LP_LOGS)/check_floorplan_$(1).log; \
if [ $$status -eq 1 ] && grep -q '$(5)' $$log && [ $$(grep -c '^check .* FAIL' $$log) -eq 1 ]; then \
  echo "floorplan check, $(1): fails as it should"; \
else echo "floorplan check, $(1): exit $$status, without the expected failure alone"; sed -n '/^check /,$$p' $$log; failed=1; fi
endef

test-lp-check-floorplan: $(LP_BUILD)/11_scan_stitch.odb.sha
	@mkdir -p $(LP_LOGS)
	@failed=0; \
	$(call spare_case,release_chains,build/$(TOP)/9_detail_place.odb,build/$(TOP)/reports,,^check spare_flops FAIL.*0 spare flops off the chains$(comma) not $(LP_SPARE_FLOP_COUNT)); \
	$(call spare_case,unnamed_spares,$(LP_BUILD)/11_scan_stitch.odb,$(LP_REPORTS),CHECK_SPARES=no_spare CHECK_SPARE_COUNT=0,^check scan_chains FAIL.*$(LP_SPARE_FLOP_COUNT) scan flops off the chains are not named spares); \
	exit $$failed

.PHONY: check-macro-gates test-check-macro-gates test-check-clocks-reference test-lp-scan-shift lp-check-floorplan \
  test-lp-check-floorplan

# Early sign-off of the level on its placed database, for CI
lp-early: $(LP_BUILD)/9_detail_place.odb.sha
	signoff run signoff/$(TOP)_lp.toml -D build=$(LP_BUILD) -j $(NUM_CORES) --early $(LP_BUILD)/9_detail_place.def \
	  --out $(LP_BUILD)/signoff_early

.PHONY: lp-early

# Picture of the level's final layout with the spare cells and the macros' clock gates ringed:
# runs/layout_$(RUN).png (make lp-picture RUN=r11)
lp-picture: $(LP_BUILD)/17_final.odb.sha scripts/layout_picture.py
	$(if $(RUN),,$(error lp-picture needs RUN, the name of the layout run, such as RUN=r11))
	$(PYTHON_EXE) scripts/layout_picture.py $(LP_BUILD)/17_final.def --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --run $(RUN) --output runs/layout_$(RUN).png --width 1600 \
	  --mark 'Spare cells=^spare_' --mark 'Macro clock gates=\.u_(clock|read|write)_gate\.'

.PHONY: lp-picture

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
include tools/xcheck.mk
include tools/asserts.mk

# Synthesis
SYNTH_INPUTS := $(SYNTH_FILES) $(SDC_FILES) tools/synth.tcl scripts/netlist_report.py
SETTINGS_INPUTS := flow/config.mk tools/tools.mk

# The list of sources counts as an input too, so that a file taken away is noticed.
$(BUILD)/synth_files.list: FORCE
	@mkdir -p $(@D)
	@echo "$(SYNTH_FILES)" > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A level with its own synthesis (eco/eco.mk) has explicit rules for the stamp and netlist hash in its
# folder, and its checks run with BUILD set to that folder. These are pattern rules, which make uses
# only for a target without a recipe of its own, so a level's rules override nothing here and gain
# none of these prerequisites.
%/synth.stamp: $(call hash,$(SYNTH_INPUTS) $(SETTINGS_INPUTS)) $(BUILD)/synth_files.list
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	VERILOG_FILES="$(SYNTH_FILES)" $(SYNTH_RUN) > $(LOG_DIR)/synth.log 2>&1 || { tail -20 $(LOG_DIR)/synth.log; exit 1; }
	python3 scripts/netlist_report.py $(BUILD)/synth.v --top $(TOP) --package rtl/rop_pkg.sv \
	  --limits signoff/$(TOP).limits.toml --report $(REPORTS_DIR)/synth_cells.txt
	@touch $@
	@$(call update_hash,$(BUILD)/synth.v,$(BUILD)/synth.v.sha)

# Naming the stamp in an explicit rule keeps make from taking it for an intermediate file and deleting it.
$(BUILD)/synth.v.sha: $(BUILD)/synth.stamp

%/synth.v.sha:
	@:

# Layout stages, each reading the database of the stage before
LAYOUT_LIBRARY := flow/lib.tcl flow/settings.tcl $(PNR_HOOKS)
STAGES := 1_floorplan 2_macros 3_taps 4_pdn 5_pins 6_scan_swap 7_global_place 8_scan_stitch 9_detail_place \
  10_cts 11_cts_repair 12_global_route 13_fill 14_detail_route 15_final
stage_script = flow/$(patsubst $(firstword $(subst _, ,$(1)))_%,%,$(1)).tcl
previous = $(if $(filter 1_floorplan,$(1)),$(BUILD)/synth.v.sha,$(BUILD)/$(word $(words $(call before,$(1),$(STAGES))),$(STAGES)).odb.sha)
before = $(if $(filter $(1),$(firstword $(2))),,$(firstword $(2)) $(call before,$(1),$(wordlist 2,99,$(2))))

# Stages that time the design also read the constraints.
TIMED_7_global_place := $(SDC_FILES)
TIMED_9_detail_place := $(SDC_FILES)
TIMED_10_cts := $(SDC_FILES)
TIMED_11_cts_repair := $(SDC_FILES)
TIMED_12_global_route := $(SDC_FILES)
TIMED_14_detail_route := $(SDC_FILES)
TIMED_15_final := $(SDC_FILES)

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
# Releases 1.2 and 1.4 have stages of their own under some of the same names (lp/lp.mk, fast/fast.mk), so
# these rules stand only while BUILD is neither level's folder.
LP_BUILD ?= build/$(TOP)_lp
FAST_BUILD ?= build/$(TOP)_fast
ifeq ($(filter $(BUILD),$(LP_BUILD) $(FAST_BUILD)),)
$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage))))
endif

# Main targets
synth: $(BUILD)/synth.v.sha
floorplan: 5_pins
place: $(BUILD)/placed_cells.stamp

# Cell mix of the placed netlist, with the same rules as after synthesis
$(BUILD)/placed_cells.stamp: $(BUILD)/9_detail_place.odb.sha $(call hash,scripts/netlist_report.py)
	python3 scripts/netlist_report.py $(BUILD)/9_detail_place.v --top $(TOP) --package rtl/rop_pkg.sv \
	  --limits signoff/$(TOP).limits.toml --report $(REPORTS_DIR)/9_cells.txt
	@touch $@

# GDS of the final DEF, with the cells' layouts from the kit; the SRAM macros have no layout and
# stay empty cells
GDS_ALLOW_EMPTY := ^fake(ram|regfile)_
$(BUILD)/15_final.gds: $(BUILD)/15_final.odb.sha $(call hash,flow/gds.py $(SETTINGS_INPUTS))
	GDS_DEF=$(BUILD)/15_final.def GDS_OUT=$@ GDS_FILES="$(GDS_FILES)" KLAYOUT_TECH=$(KLAYOUT_TECH) \
	  GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(PYTHON_EXE) flow/gds.py > $(LOG_DIR)/gds.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/gds.log; exit 1; }
	@tail -1 $(LOG_DIR)/gds.log

gds: $(BUILD)/15_final.gds

# Early sign-off on the placed database
early: $(BUILD)/9_detail_place.odb.sha
	signoff run signoff/$(TOP).toml -j $(NUM_CORES) --early $(BUILD)/9_detail_place.def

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

# Testbench, coverage and mutants through sign-off; the protocol models run outside CI
bench:
	signoff run signoff/$(TOP).toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_bench

include ci.mk

# Sign-off: the command on the final layout, then the project's own checks of what it does not
# measure. Every step runs even when one before it failed, and the count comes at the end.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_OUT ?= build/signoff_full
SIGNOFF_ARGS ?=
SIGNOFF_STEPS := signoff-run scan-shift check-final-floorplan check-clocks final-cells xcheck-final

# The layout is built once, and every step then judges that same layout, even where a source
# changes meanwhile. An ECO level runs the same steps on its own final stage.
FINAL_STAGE ?= 15_final
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
SIGNOFF_VARS ?=
LEVEL_LIMITS ?= signoff/$(TOP).limits.toml
FLOORPLAN_REPORTS ?= $(REPORTS_DIR)
PINNED_LAYOUT = -o $(BUILD)/synth.v.sha -o $(BUILD)/$(FINAL_STAGE).odb.sha -o $(BUILD)/$(FINAL_STAGE).gds

# One level's sign-off on a layout that is already built
signoff-level:
	@passed=0; failed=0; failures=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(PINNED_LAYOUT) $$step; then passed=$$((passed + 1)); result=pass; \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; result=FAIL; fi; \
	  echo "== $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The ECO level: its own build folder, final stage, configuration and limits, the patched RTL, and the
# release's floorplan report, since the ECO keeps the release's floorplan. SIGNOFF_ARGS goes to the
# release's level and ECO_SIGNOFF_ARGS to the ECO's, so that the two never write the record at once.
ECO_SIGNOFF_OUT ?= build/signoff_$(ECO_NAME)
ECO_RELEASE_OUT ?= build/signoff_release_$(ECO_NAME)
ECO_SIGNOFF_ARGS ?=
ECO_LEVEL = BUILD=$(ECO_BUILD) FINAL_STAGE=e4_final SIGNOFF_CONFIG=signoff/$(TOP)_$(ECO_NAME).toml \
  SIGNOFF_VARS='-D release=$(BUILD)' SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) RELEASE_OUT=$(ECO_RELEASE_OUT) \
  SIGNOFF_ARGS='$(ECO_SIGNOFF_ARGS)' LEVEL_LIMITS=$(ECO_LIMITS) FLOORPLAN_REPORTS=$(REPORTS_DIR) $(RELEASE_CONSTRAINTS) \
  RTL_FILES="$$({ echo $(ECO_SRC)/rtl/rop_pkg.sv; ls $(ECO_SRC)/rtl/*.sv | LC_ALL=C sort | grep -v -x $(ECO_SRC)/rtl/rop_pkg.sv; } | tr '\n' ' ')"

# Releases 1.0 to 1.3 share the constraints and views script of config.mk and this file. Release 1.4's level
# sets its own on the command line, which a make started from it passes on, so the other levels name
# theirs again.
RELEASE_CONSTRAINTS = FUNC_SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc \
  SDC_FILES='constraints/common.sdc constraints/func.sdc constraints/shift.sdc' VIEWS_SCRIPT=flow/views.tcl \
  VIEW_SDC_DIR=constraints

# Every level: release 1.0's layout, the ECO on it, release 1.2's own layout, release 1.3's change on it and
# release 1.4's own layout, then the five sign-offs side by side, SIGNOFF_PARALLEL at a time with
# SIGNOFF_JOBS threads each, so that together they hold no more threads than the machine's cores and no
# more memory than it has, each with its own log and verdict. Five at a time with three threads each ran
# a machine of 15 cores and 48 GB out of memory, and the kernel killed one sign-off: a level is given
# SIGNOFF_LEVEL_GB of the machine's memory, which makes two at a time with seven threads each there.
SIGNOFF_LEVEL_LOG = $(1)/signoff_level.log
SIGNOFF_LEVEL_GB ?= 20
MACHINE_GB := $(shell awk '/^MemTotal:/ {print int($$2 / 1048576)}' /proc/meminfo)
SIGNOFF_PARALLEL ?= $(shell n=$$(( $(MACHINE_GB) / $(SIGNOFF_LEVEL_GB) )); [ $$n -ge 1 ] || n=1; [ $$n -le 5 ] || n=5; echo $$n)
SIGNOFF_JOBS ?= $(shell j=$$(( $$(nproc) / $(SIGNOFF_PARALLEL) )); [ $$j -ge 1 ] || j=1; echo $$j)
SIGNOFF_BUILDS = $(BUILD) $(ECO_BUILD) $(LP_BUILD) $(ECO2_BUILD) $(FAST_BUILD)

# One level's sign-off in the background, once fewer than SIGNOFF_PARALLEL are running
define signoff_background
while [ $$(jobs -r | wc -l) -ge $(SIGNOFF_PARALLEL) ]; do wait -n; done; \
{ $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(2) NUM_CORES=$(SIGNOFF_JOBS) signoff-level \
  > $(call SIGNOFF_LEVEL_LOG,$(1)) 2>&1; echo $$? > $(1)/signoff_level.status; } &
endef

signoff: SHELL := /bin/bash
signoff:
	@if [ $$(( $(SIGNOFF_JOBS) * $(SIGNOFF_PARALLEL) )) -gt $$(nproc) ]; then \
	  echo "signoff: $(SIGNOFF_PARALLEL) levels of $(SIGNOFF_JOBS) threads exceed the $$(nproc) cores"; exit 1; fi
	@if [ $$(( $(SIGNOFF_LEVEL_GB) * $(SIGNOFF_PARALLEL) )) -gt $(MACHINE_GB) ] && [ $(SIGNOFF_PARALLEL) -gt 1 ]; then \
	  echo "signoff: $(SIGNOFF_PARALLEL) levels of $(SIGNOFF_LEVEL_GB) GB exceed the machine's $(MACHINE_GB) GB"; exit 1; fi
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) gds || { echo "signoff: no GDS of $(TOP) to judge"; exit 1; }
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco || { echo "signoff: no ECO layout to judge"; exit 1; }
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) lp-gds || { echo "signoff: no layout of $(TOP)_lp to judge"; exit 1; }
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco2 || { echo "signoff: no layout of $(TOP)_eco2 to judge"; exit 1; }
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) fast-gds || { echo "signoff: no layout of $(TOP)_fast to judge"; exit 1; }
	@echo "== signoff of $(TOP), $(TOP)_$(ECO_NAME), $(TOP)_lp, $(TOP)_eco2 and $(TOP)_fast, $(SIGNOFF_PARALLEL) at a time, $(SIGNOFF_JOBS) threads each"
	@for level in $(SIGNOFF_BUILDS); do rm -f $$level/signoff_level.status; done; \
	$(call signoff_background,$(BUILD),) \
	$(call signoff_background,$(ECO_BUILD),$(ECO_LEVEL)) \
	$(call signoff_background,$(LP_BUILD),$(LP_SIGNOFF_LEVEL) SIGNOFF_STEPS='$(LP_SIGNOFF_STEPS)') \
	$(call signoff_background,$(ECO2_BUILD),$(ECO2_SIGNOFF_LEVEL) SIGNOFF_STEPS='$(ECO2_SIGNOFF_STEPS)') \
	$(call signoff_background,$(FAST_BUILD),$(FAST_SIGNOFF_LEVEL) SIGNOFF_STEPS='$(FAST_SIGNOFF_STEPS)') \
	wait; \
	failed=0; \
	for level in $(SIGNOFF_BUILDS); do \
	  echo "== level $$level"; grep -E '^(== |SIGNOFF |failed:|[0-9]+ passed)' $$level/signoff_level.log; \
	  [ "$$(cat $$level/signoff_level.status 2>/dev/null)" = 0 ] || failed=$$((failed + 1)); \
	done; \
	echo "signoff: $$failed of 5 levels failed"; \
	[ $$failed -eq 0 ]

# Release: the full sign-off of every level, then, on release 1.4's layout, the sign-off command's release
# bars beside the hand-off views with their check and its test, and the comparison of its timing models with
# release 1.3's, each step run even when one before it failed, with a count at the end
release:
	@passed=0; failed=0; failures=""; \
	echo "== release signoff"; start=$$(date +%s); \
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff; then passed=$$((passed + 1)); result=pass; \
	else failed=$$((failed + 1)); failures="$$failures signoff"; result=FAIL; fi; \
	echo "== release signoff $$result in $$(( $$(date +%s) - start )) s"; \
	echo "== release signoff-release and views of $(TOP)_fast, side by side"; start=$$(date +%s); \
	{ $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(FAST_SIGNOFF_LEVEL) $(PINNED_LAYOUT_FAST) signoff-release \
	  > $(FAST_BUILD)/release_signoff.log 2>&1; echo $$? > $(FAST_BUILD)/release_signoff.status; } & \
	{ $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) release-views \
	  > $(FAST_BUILD)/release_views.log 2>&1; echo $$? > $(FAST_BUILD)/release_views.status; } & \
	wait; \
	tail -3 $(FAST_BUILD)/release_signoff.log; grep -E '^(check|note|views|compare)' $(FAST_BUILD)/release_views.log | tail -30; \
	for step in release_signoff release_views; do \
	  if [ "$$(cat $(FAST_BUILD)/$$step.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	echo "== release signoff-release and views in $$(( $$(date +%s) - start )) s"; \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "release: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The views part of make release on the layouts as built: release 1.4's views, their check and its test, the
# comparison with release 1.3's views, which it builds with release 1.3's own constraints, and their check
release-views:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(FAST_SIGNOFF_LEVEL) $(PINNED_LAYOUT_FAST) views test-check-views \
	  compare-views-fast test-compare-views check-views-eco2

PINNED_LAYOUT_LP = -o $(LP_BUILD)/synth.v.sha -o $(LP_BUILD)/17_final.odb.sha -o $(LP_BUILD)/17_final.gds

# Release 1.2's level alone, on its layout as built
signoff-lp:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(LP_SIGNOFF_LEVEL) SIGNOFF_STEPS='$(LP_SIGNOFF_STEPS)' \
	  $(PINNED_LAYOUT_LP) signoff-level
PINNED_LAYOUT_ECO = -o $(ECO_BUILD)/synth.v.sha -o $(ECO_BUILD)/e4_final.odb.sha -o $(ECO_BUILD)/e4_final.gds

RELEASE_OUT ?= build/signoff_release

signoff-release: $(BUILD)/$(FINAL_STAGE).gds $(BUILD)/synth.v.sha
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) $(SIGNOFF_VARS) -j $(NUM_CORES) --release --out $(RELEASE_OUT)

signoff-run: $(BUILD)/$(FINAL_STAGE).gds $(BUILD)/synth.v.sha
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) $(SIGNOFF_VARS) -j $(NUM_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)

# Scan shift through every chain of the final netlist, and its own test on a netlist with one chain
# whose second flop never shifts
scan-shift: $(BUILD)/$(FINAL_STAGE).odb.sha
	$(PYTHON_EXE) scripts/scan_shift.py $(BUILD)/$(FINAL_STAGE).v --work $(BUILD)/scan_shift $(SLOW_LIB_FILES) \
	  > $(LOG_DIR)/scan_shift.log 2>&1; status=$$?; grep -E '^(chain|FAULT|MISMATCH|checked|SCAN)' $(LOG_DIR)/scan_shift.log; exit $$status

test-scan-shift:
	@mkdir -p $(LOG_DIR)
	@$(PYTHON_EXE) scripts/scan_shift.py tests/cases/scan_stuck_chain.v --work $(BUILD)/scan_shift_test \
	  $(SLOW_LIB_FILES) > $(LOG_DIR)/scan_shift_test.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^MISMATCH chain 3 ' $(LOG_DIR)/scan_shift_test.log \
	  && ! grep -q '^MISMATCH chain [^3] ' $(LOG_DIR)/scan_shift_test.log; then \
	  echo "scan shift on tests/cases/scan_stuck_chain.v: fails on chain 3 alone, as it should"; \
	else echo "scan shift on tests/cases/scan_stuck_chain.v: exit $$status, without the failure of chain 3 alone"; \
	  tail -20 $(LOG_DIR)/scan_shift_test.log; exit 1; fi

# Utilization over the L, floorplan and chains on the final database, and the utilization check's own
# tests on floorplan reports whose starting utilization is over the target, and at the earlier side
check-final-floorplan: $(BUILD)/$(FINAL_STAGE).odb.sha
	@CHECK_DB=$(BUILD)/$(FINAL_STAGE).odb REPORTS_DIR=$(FLOORPLAN_REPORTS) $(PNR_RUN) scripts/check_floorplan.tcl \
	  > $(LOG_DIR)/check_final_floorplan.log 2>&1; \
	  status=$$?; sed -n '/^check /,$$p' $(LOG_DIR)/check_final_floorplan.log; exit $$status

# A case's floorplan report stands in for the flow's, and the check must fail with the message given.
define utilization_case
CHECK_DB=$(BUILD)/$(FINAL_STAGE).odb REPORTS_DIR=tests/cases/$(1) $(PNR_RUN) scripts/check_floorplan.tcl \
  > $(LOG_DIR)/check_utilization_$(1).log 2>&1; status=$$?; \
if [ $$status -eq 1 ] && grep -q '^check utilization FAIL.*$(2)' $(LOG_DIR)/check_utilization_$(1).log; then \
  echo "utilization check on tests/cases/$(1): fails as it should"; \
else echo "utilization check on tests/cases/$(1): exit $$status, without the utilization failure"; \
  sed -n '/^check /,$$p' $(LOG_DIR)/check_utilization_$(1).log; failed=1; fi
endef

test-check-utilization: $(BUILD)/$(FINAL_STAGE).odb.sha
	@failed=0; \
	$(call utilization_case,over_utilized,starting utilization 58.00% is not 52%); \
	$(call utilization_case,old_side,starting utilization 48.36% is not 52%.*a side of 153.36 um would still hold); \
	exit $$failed

# Clock skew and insertion delay per clock at both corners, and the check's own test on a layout whose
# clock root buffer was moved to the far corner of the die
check-clocks: $(BUILD)/$(FINAL_STAGE).odb.sha
	@CHECK_DB=$(BUILD)/$(FINAL_STAGE).odb $(PNR_RUN) scripts/check_clocks.tcl > $(LOG_DIR)/check_clocks.log 2>&1; \
	  status=$$?; grep '^check ' $(LOG_DIR)/check_clocks.log; exit $$status

test-check-clocks: $(BUILD)/$(FINAL_STAGE).odb.sha
	@CHECK_DB=$(BUILD)/$(FINAL_STAGE).odb CHECK_UPDATE=tests/cases/clock_root_far.def $(PNR_RUN) scripts/check_clocks.tcl \
	  > $(LOG_DIR)/check_clocks_test.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^check clock_clk_slow FAIL.*insertion' $(LOG_DIR)/check_clocks_test.log; then \
	  echo "clock check on tests/cases/clock_root_far.def: fails on the insertion delay of clk, as it should"; \
	else echo "clock check on tests/cases/clock_root_far.def: exit $$status, without the insertion failure"; \
	  grep '^check \|rror' $(LOG_DIR)/check_clocks_test.log; exit 1; fi

# SLVT share and cell rules on the final netlist (the rules' own test is test-netlist-report)
final-cells: $(BUILD)/$(FINAL_STAGE).odb.sha
	python3 scripts/netlist_report.py $(BUILD)/$(FINAL_STAGE).v --top $(TOP) --package rtl/rop_pkg.sv \
	  --limits $(LEVEL_LIMITS) --report $(REPORTS_DIR)/final_cells.txt
	@grep -E '^(cells|slvt|lvt|rvt)' $(REPORTS_DIR)/final_cells.txt

# Four-state check after reset: the hook runs XCHECK_RUN, here on the RTL and the final netlist, and
# fails while XCHECK_RUN is empty.
xcheck:
	@if [ -z '$(XCHECK_RUN)' ]; then echo "xcheck: the four-state check after reset is not in place"; exit 1; fi
	$(XCHECK_RUN)

xcheck-final: $(BUILD)/$(FINAL_STAGE).odb.sha
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) xcheck NETLIST=$(BUILD)/$(FINAL_STAGE).v

# Picture of the final layout for the README, from the final DEF: runs/layout_$(RUN).png, committed with
# this generator and named after the layout run that it shows (make layout-picture RUN=r9)
layout-picture: $(BUILD)/$(FINAL_STAGE).odb.sha scripts/layout_picture.py
	$(if $(RUN),,$(error layout-picture needs RUN, the name of the layout run, such as RUN=r9))
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/$(FINAL_STAGE).def --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --run $(RUN) --output runs/layout_$(RUN).png --width 1600

# Tests of the sign-off scripts, each on its bad input
test-signoff-checks: test-scan-shift test-check-utilization test-check-clocks test-netlist-report test-check-views \
  test-check-macro-gates test-check-clocks-reference test-lp-scan-shift test-lp-check-floorplan test-compare-views \
  test-check-spares test-eco2-changed-points

clean-flow:
	rm -rf $(BUILD)

FORCE:
.PHONY: FORCE synth floorplan place gds signoff signoff-lp signoff-run release release-views signoff-release scan-shift test-scan-shift check-final-floorplan test-check-utilization check-clocks test-check-clocks final-cells xcheck xcheck-final layout-picture test-signoff-checks early check-floorplan test-check-floorplan test-flow-checks test-netlist-report equiv bench model clean-flow
.DELETE_ON_ERROR:

print-%:
	@echo $($*)

# Congestion map of the global route from the router's guides: a heat map of the worst layer and of each
# layer, and a table of the macro channels, the bands and the area over the macros. Its test case is the
# start of a guide file, cut off at the end of a line inside a net.
CONGESTION_GUIDES := $(REPORTS_DIR)/12_guides.txt
CONGESTION_DEF := $(BUILD)/12_global_route.def
CONGESTION_MAP = $(PYTHON_EXE) scripts/congestion_map.py --def $(CONGESTION_DEF) --tech-lef $(TECH_LEF) --lef $(ADDITIONAL_LEFS)

$(CONGESTION_GUIDES): $(BUILD)/12_global_route.odb.sha $(call hash,scripts/write_guides.tcl)
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	GUIDES_DB=$(BUILD)/12_global_route.odb GUIDES_FILE=$@ GUIDES_DEF=$(CONGESTION_DEF) $(PNR_RUN) scripts/write_guides.tcl \
	  > $(LOG_DIR)/write_guides.log 2>&1 || { tail -20 $(LOG_DIR)/write_guides.log; exit 1; }

congestion-map: $(CONGESTION_GUIDES)
	$(CONGESTION_MAP) --guides $< --png $(REPORTS_DIR)/12_congestion_map.png --table $(REPORTS_DIR)/12_congestion_map.txt

test-congestion-map: $(CONGESTION_GUIDES)
	@$(CONGESTION_MAP) --guides tests/cases/truncated_guides.txt --png $(BUILD)/truncated_guides.png \
	  --table $(BUILD)/truncated_guides.txt > $(LOG_DIR)/congestion_map_test.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^congestion_map: tests/cases/truncated_guides.txt: ends inside the guides of net' \
	  $(LOG_DIR)/congestion_map_test.log; then \
	  echo "congestion map on tests/cases/truncated_guides.txt: fails on the cut-off net, as it should"; \
	else echo "congestion map on tests/cases/truncated_guides.txt: exit $$status, without the cut-off failure"; \
	  cat $(LOG_DIR)/congestion_map_test.log; exit 1; fi

.PHONY: congestion-map test-congestion-map

# Timing excerpt for a run record: the five worst setup and hold paths of the sign-off run in
# SIGNOFF_OUT, and the worst setup path of each of the specification's timing risks, timed on that
# run's own parasitics. The risk session's log stays with the run it was timed on.
TIMING_RISKS_LOG = $(SIGNOFF_OUT)/timing_risks.log
RISK_SCRIPT ?= scripts/timing_risks.tcl

timing-excerpt:
	@test -f $(SIGNOFF_OUT)/report.json || { echo "timing-excerpt: no sign-off run in $(SIGNOFF_OUT)"; exit 1; }
	@RISK_SIGNOFF=$(SIGNOFF_OUT) RISK_NETLIST=$(BUILD)/$(FINAL_STAGE).v RISK_LIBS="$(SLOW_CORNER_LIB_FILES)" \
	  RISK_SDC=$(FUNC_SDC) RISK_ENDPOINT='$(RISK_ENDPOINT)' $(PNR_RUN) $(RISK_SCRIPT) > $(TIMING_RISKS_LOG) 2>&1 \
	  || { grep -E '^risk ERROR|^Error' $(TIMING_RISKS_LOG) || tail -20 $(TIMING_RISKS_LOG); exit 1; }
	@python3 scripts/timing_excerpt.py $(SIGNOFF_OUT) --risks $(TIMING_RISKS_LOG)

# The excerpt on a sign-off folder whose setup report ends inside a path, and the risk session on the
# same folder, which holds no parasitics: both must fail.
TIMING_EXCERPT_CASE := tests/cases/timing_excerpt_truncated

test-timing-excerpt:
	@out=$$(python3 scripts/timing_excerpt.py $(TIMING_EXCERPT_CASE) 2>&1); status=$$?; \
	if [ $$status -eq 1 ] && echo "$$out" | grep -q 'setup.rpt: path to .*cut short'; then \
	  echo "timing excerpt on $(TIMING_EXCERPT_CASE): fails on the cut-off setup report, as it should"; \
	else echo "timing excerpt on $(TIMING_EXCERPT_CASE): exit $$status, without the cut-off failure"; echo "$$out"; exit 1; fi
	@out=$$(RISK_SIGNOFF=$(TIMING_EXCERPT_CASE) $(PNR_RUN) scripts/timing_risks.tcl 2>&1); status=$$?; \
	if [ $$status -eq 1 ] && echo "$$out" | grep -q '^risk ERROR: no SS parasitics'; then \
	  echo "timing risks on $(TIMING_EXCERPT_CASE): fails on the missing parasitics, as it should"; \
	else echo "timing risks on $(TIMING_EXCERPT_CASE): exit $$status, without the parasitics failure"; echo "$$out"; exit 1; fi

.PHONY: timing-excerpt test-timing-excerpt

# Hand-off views: the final GDS, DEF, netlist and SPEF, the LEF abstract cut to the L, a timing model for
# each corner (one session a corner) and the constraints of both modes, each one standalone file
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_LIBS_slow = $(SLOW_CORNER_LIB_FILES)
VIEW_LIBS_typical = $(TYPICAL_LIB_FILES)
VIEW_LIBS_fast = $(FAST_CORNER_LIB_FILES)
VIEWS := $(BUILD)/views
VIEWS_SCRIPT ?= flow/views.tcl
VIEW_SDC_DIR ?= constraints
VIEW_INPUTS := $(VIEWS_SCRIPT) $(PNR_HOOKS) scripts/views_lef.py scripts/views_geometry.py $(SDC_FILES)

define view_step
echo "views: $(1) $(3)"; VIEW_STEP=$(1) VIEW_SDC_DIR=$(VIEW_SDC_DIR) $(2) $(PNR_RUN) $(VIEWS_SCRIPT) > $(LOG_DIR)/views_$(3).log 2>&1 \
  || { tail -20 $(LOG_DIR)/views_$(3).log; exit 1; }
endef

$(BUILD)/views.stamp: $(BUILD)/$(FINAL_STAGE).odb.sha $(BUILD)/$(FINAL_STAGE).gds $(call hash,$(VIEW_INPUTS))
	@rm -rf $(VIEWS) $(BUILD)/views_work && mkdir -p $(VIEWS) $(BUILD)/views_work $(LOG_DIR)
	@$(foreach mode,$(VIEW_MODES),$(call view_step,constraints,VIEW_MODE=$(mode),$(mode));)
	@$(foreach corner,$(VIEW_CORNERS),$(call view_step,model,VIEW_CORNER=$(corner) VIEW_LIB_FILES="$(VIEW_LIBS_$(corner))",$(corner));)
	@$(call view_step,abstract,,abstract)
	python3 scripts/views_lef.py $(BUILD)/views_work/$(TOP)_box.lef --def $(BUILD)/$(FINAL_STAGE).def -o $(VIEWS)/$(TOP).lef
	cp $(BUILD)/$(FINAL_STAGE).gds $(VIEWS)/$(TOP).gds
	cp $(BUILD)/$(FINAL_STAGE).def $(VIEWS)/$(TOP).def
	cp $(BUILD)/$(FINAL_STAGE).v $(VIEWS)/$(TOP).v
	cp $(BUILD)/$(FINAL_STAGE).spef $(VIEWS)/$(TOP).spef
	@if grep -n -E '/opt/|(^|[;[:space:]])source[[:space:]]' $(VIEWS)/*.sdc; then \
	  echo "views: the constraints above still read files of this installation"; exit 1; fi
	@touch $@

# The views read back: the abstract against the pin tables of the documents, the constraints, and each
# timing model against flat timing of the netlist and SPEF at its corner. The tolerance is the
# integration notes'.
CHECK_VIEWS_ARGS = --views $(VIEWS) --top $(TOP) --tech-lef $(TECH_LEF) --jobs $(NUM_CORES) \
  $(foreach corner,$(VIEW_CORNERS),--corner $(corner) "$(VIEW_LIBS_$(corner))")

check-views: $(BUILD)/views.stamp
	@python3 scripts/check_views.py $(CHECK_VIEWS_ARGS) --work $(BUILD)/check_views > $(LOG_DIR)/check_views.log 2>&1; \
	  status=$$?; grep -E '^(check|note) ' $(LOG_DIR)/check_views.log; exit $$status

# The check run on views with one fault each, from tests/cases/views_*; each must fail for its own reason.
test-check-views: $(BUILD)/views.stamp
	@python3 scripts/test_check_views.py --work $(BUILD)/check_views_test -- $(CHECK_VIEWS_ARGS)

views: check-views
.PHONY: views check-views test-check-views

include eco/eco.mk
include lp/lp.mk
include lp/checks.mk
include lp/bench.mk
include lp/views.mk
include lp/census.mk
include eco2/eco2.mk
include tools/eco2.mk
include eco2/checks.mk
include eco2/views.mk
include fast/fast.mk
include fast/checks.mk
include fast/views.mk

# CI steps, run by make ci from .ci/run

# CI checks the tool versions and makes the patched source copies of releases 1.1 to 1.4 first, then runs
# four lanes side by side. Each lane runs its steps in order, even when one fails, and each has its own
# log under build/ci, its own NUM_CORES and its own CPUs, so that signoff, which takes every CPU it may
# run on unless told otherwise, stays inside the lane. The lanes are:
#   flow   release 1.0 through placement with equivalence, early sign-off and the floorplan checks, on to
#          the GDS with the tests of the own checks, then release 1.1's ECO on that GDS with its endpoint
#          check, and the tests of release 1.2's checks that read the ECO's layout
#   lp     release 1.2 through placement with early sign-off, then its bench, coverage, mutants and
#          assertion runs
#   fast   release 1.4 through placement with early sign-off, on through its clock tree to the stitch of
#          its chains with equivalence of that netlist and the floorplan and scan check and its test,
#          then its bench, coverage and mutants
#   bench  release 1.0's bench, four-state check and assertion runs, then those of releases 1.1 and 1.3,
#          where release 1.2's RTL must fail release 1.3's new case
# Only the flow lane builds release 1.0's and the ECO's layouts, and the source copies are pinned (-o)
# once made, so no two lanes ever rebuild the same file. Release 1.3's change needs release 1.2's routed
# layout and runs in make signoff alone.
CI_LANE_flow := place equiv early check-floorplan test-check-floorplan test-flow-checks test-netlist-report gds \
  test-scan-shift test-check-utilization test-check-clocks test-congestion-map test-timing-excerpt eco test-eco-check \
  test-check-macro-gates test-check-clocks-reference
CI_LANE_lp := lp-place lp-early test-lp-scan-shift lp-bench lp-asserts test-lp-asserts
CI_LANE_fast := fast-place fast-early fast-stitch fast-equiv fast-check-floorplan test-fast-check-floorplan fast-bench
CI_LANE_bench := bench xcheck test-xcheck asserts test-asserts eco-bench eco-asserts test-eco-asserts eco2-bench \
  eco2-asserts test-eco2-asserts
CI_LANES := flow lp fast bench
CI_STEPS := tool-versions $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))

# Thread budget
# A lane's share is counted in fifteenths of CI_CORES, and bench, with none, takes the CPUs left over,
# which makes 4, 3, 3 and 5 cores on 15. Below four cores, or with CI_SERIAL=1, the lanes run one after
# another on all of them.
CI_CORES ?= $(shell nproc)
CI_SERIAL ?=
CI_DIR := build/ci

CI_SOURCES = $(ECO_BUILD)/src.stamp $(LP_BUILD)/src.stamp $(ECO2_BUILD)/src.stamp $(FAST_BUILD)/src.stamp
CI_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

flow-ci: place equiv early check-floorplan test-check-floorplan test-flow-checks test-netlist-report

# A lane's steps append to its log, and each step's verdict goes to the lane's result file. A step that
# fails leaves the tail of its own part of the log behind for the summary.
CI_RUN_LANE = run_lane() { \
  lane=$$1; lane_cpus=$$2; cores=$$3; shift 3; log=$(CI_DIR)/$$lane.log; lane_start=$$(date +%s); \
  : > $$log; : > $(CI_DIR)/$$lane.result; \
  for step in "$$@"; do \
    echo "== $$step" >> $$log; lines=$$(wc -l < $$log); start=$$(date +%s); \
    if taskset -c $$lane_cpus $(CI_MAKE) NUM_CORES=$$cores $(addprefix -o ,$(CI_SOURCES)) $$step >> $$log 2>&1; \
    then result=pass; else result=FAIL; tail -n +$$((lines + 1)) $$log | tail -40 > $(CI_DIR)/$$lane.$$step.tail; fi; \
    seconds=$$(( $$(date +%s) - start )); \
    echo "== $$step $$result in $$seconds s" >> $$log; \
    echo "$$step $$result $$seconds" >> $(CI_DIR)/$$lane.result; \
    echo "== $$lane: $$step $$result in $$seconds s"; \
  done; \
  echo "$$(( $$(date +%s) - lane_start )) $$cores $$lane_cpus" > $(CI_DIR)/$$lane.time; \
}

# Each lane takes the next CPUs of the budget.
CI_START_LANE = start_lane() { \
  lane=$$1; share=$$2; shift 2; \
  if [ -n "$$serial" ]; then width=$$budget; first=0; \
  elif [ $$share -gt 0 ]; then width=$$(( (budget * share + 7) / 15 )); [ $$width -ge 1 ] || width=1; \
  else width=$$(( budget - first )); fi; \
  list=$$(echo $$cpus | cut -d' ' -f$$((first + 1))-$$((first + width)) | tr ' ' ','); \
  echo "== lane $$lane: $$width cores (CPUs $$list), log $(CI_DIR)/$$lane.log"; \
  if [ -n "$$serial" ]; then run_lane $$lane $$list $$width "$$@"; \
  else run_lane $$lane $$list $$width "$$@" & first=$$((first + width)); fi; \
}
CI_SHARE_flow := 4
CI_SHARE_lp := 3
CI_SHARE_fast := 3
CI_SHARE_bench := 0

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR); \
	ci_start=$$(date +%s); \
	echo "== tool-versions"; start=$$(date +%s); \
	if $(CI_MAKE) tool-versions; then result=pass; else result=FAIL; fi; \
	echo "tool-versions $$result $$(( $$(date +%s) - start ))" > $(CI_DIR)/versions.result; \
	echo "== tool-versions $$result in $$(( $$(date +%s) - start )) s"; \
	echo "== sources"; \
	$(CI_MAKE) eco-src lp-src eco2-src fast-src > $(CI_DIR)/sources.log 2>&1 \
	  || { tail -20 $(CI_DIR)/sources.log; echo "sources: a patched copy failed, so the steps that read it will fail"; }; \
	$(CI_RUN_LANE); $(CI_START_LANE); \
	cpus=$$(python3 -c 'import os; print(*sorted(os.sched_getaffinity(0)))'); \
	budget=$(CI_CORES); available=$$(echo $$cpus | wc -w); [ $$budget -le $$available ] || budget=$$available; \
	serial='$(CI_SERIAL)'; [ $$budget -ge 4 ] || serial=1; first=0; \
	$(foreach lane,$(CI_LANES),start_lane $(lane) $(CI_SHARE_$(lane)) $(CI_LANE_$(lane));) \
	wait; \
	echo "== summary"; \
	passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  line=$$(cat $(CI_DIR)/*.result | grep "^$$step " | head -1); \
	  [ -n "$$line" ] || line="$$step FAIL 0"; set -- $$line; \
	  if [ $$2 = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	  echo "== $$step $$2 in $$3 s"; \
	done; \
	critical=""; longest=-1; \
	for lane in $(CI_LANES); do \
	  set -- $$(cat $(CI_DIR)/$$lane.time 2>/dev/null || echo "0 0 none"); \
	  echo "lane $$lane: $$1 s on $$2 cores"; [ $$1 -le $$longest ] || { longest=$$1; critical=$$lane; }; \
	done; \
	echo "critical lane: $$critical; CI took $$(( $$(date +%s) - ci_start )) s"; \
	for tail in $(CI_DIR)/*.tail; do \
	  [ -f "$$tail" ] || continue; name=$$(basename $$tail .tail); \
	  echo "== tail of $$name (log $(CI_DIR)/$${name%%.*}.log)"; cat $$tail; \
	done; \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: flow-ci ci

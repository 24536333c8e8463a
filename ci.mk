# CI steps, run by make ci from .ci/run

# CI: the bench, the flow through placement, equivalence, early sign-off, the floorplan check, the flow
# on to the GDS and the tests of the own checks, then the ECO's bench with its coverage and mutants, its
# assertion runs and their test, and the ECO on the GDS with its endpoint check and that check's test,
# then release 1.2's bench, coverage, mutants and assertion runs, its flow through placement with the
# early sign-off, and the tests of its own checks, then release 1.3's bench, coverage, mutants and
# assertion runs with release 1.2's RTL failing its new case, each run even when one before it failed,
# with a count at the end. Release 1.3's change needs release 1.2's routed layout, which would take CI
# past 45 minutes, so it runs in make signoff alone.
CI_STEPS := tool-versions bench xcheck test-xcheck place equiv early check-floorplan test-check-floorplan test-flow-checks \
  test-netlist-report gds test-scan-shift test-check-utilization test-check-clocks asserts test-asserts \
  test-congestion-map test-timing-excerpt eco-bench eco-asserts test-eco-asserts eco test-eco-check \
  lp-bench lp-asserts test-lp-asserts lp-place lp-early test-check-macro-gates test-lp-scan-shift \
  test-check-clocks-reference eco2-bench eco2-asserts test-eco2-asserts

flow-ci: place equiv early check-floorplan test-check-floorplan test-flow-checks test-netlist-report

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$step; then passed=$$((passed + 1)); result=pass; \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; result=FAIL; fi; \
	  echo "== $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
.PHONY: flow-ci ci

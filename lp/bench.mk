# The patched copy's bench, coverage and mutants through sign-off, for CI
lp-bench: $(LP_BUILD)/src.stamp
	signoff run signoff/$(TOP)_lp.toml -D build=$(LP_BUILD) -j $(NUM_CORES) --only lock,design,bench,coverage,mutants \
	  --out $(LP_BUILD)/signoff_bench

.PHONY: lp-bench

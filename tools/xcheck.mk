# Four-state simulation: unknown control outputs after reset, and the top-level testbench

XCHECK_DIR := $(BUILD)/xcheck
XCHECK_TOP := limmat_rop_xcheck_tb
XCHECK_BENCH := tests/xcheck/$(XCHECK_TOP).sv
XCHECK_CASE := tests/cases/xcheck_unreset_wlast.patch
SIM_MODELS := $(sort $(wildcard tb/models/*.sv))

# Poppy is four-state by default; --x-initial is never given, so every register starts unknown.
SIM_RUN = poppy sim --timescale 1ns/1ps --threads 4 --build-threads 4

# A run passes only with its PASS line and no FAIL line; a run that ends early prints neither.
define xcheck_verdict
grep '^XCHECK' $(1); grep -q '^XCHECK PASS' $(1) && ! grep -q '^XCHECK FAIL' $(1)
endef

# make xcheck runs XCHECK_RUN: the RTL, and the gate netlist as well when NETLIST is given.
XCHECK_RUN = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) xcheck-rtl $(if $(NETLIST),xcheck-netlist)

xcheck-rtl:
	@mkdir -p $(XCHECK_DIR)
	$(SIM_RUN) --top $(XCHECK_TOP) $(RTL_FILES) $(SIM_MODELS) $(XCHECK_BENCH) > $(XCHECK_DIR)/rtl.log 2>&1; \
	  status=$$?; $(call xcheck_verdict,$(XCHECK_DIR)/rtl.log) && [ $$status -eq 0 ] \
	  || { tail -5 $(XCHECK_DIR)/rtl.log; echo "xcheck on the RTL failed"; exit 1; }

# Cells from their Liberty functions at the slow corner, macros from their behavioural models
XCHECK_NETLIST_DIR = $(XCHECK_DIR)/$(basename $(notdir $(NETLIST)))

xcheck-netlist:
	@[ -n "$(NETLIST)" ] || { echo "xcheck-netlist needs NETLIST=<gate netlist>"; exit 1; }
	@[ -f "$(NETLIST)" ] || { echo "no netlist $(NETLIST)"; exit 1; }
	@mkdir -p $(XCHECK_NETLIST_DIR)
	python3 scripts/liberty_cell_models.py $(NETLIST) $(addprefix --lib ,$(SLOW_LIB_FILES)) \
	  --skip fakeram_256x128 --skip fakeregfile_128x64 -o $(XCHECK_NETLIST_DIR)/cells.v
	$(SIM_RUN) --top $(XCHECK_TOP) $(XCHECK_NETLIST_DIR)/cells.v $(NETLIST) $(SIM_MODELS) $(XCHECK_BENCH) \
	  > $(XCHECK_NETLIST_DIR)/sim.log 2>&1; \
	  status=$$?; $(call xcheck_verdict,$(XCHECK_NETLIST_DIR)/sim.log) && [ $$status -eq 0 ] \
	  || { tail -5 $(XCHECK_NETLIST_DIR)/sim.log; echo "xcheck on $(NETLIST) failed"; exit 1; }

# The check on a copy of the RTL with the reset of axi_wlast removed must report that output.
test-xcheck:
	@rm -rf $(XCHECK_DIR)/unreset && mkdir -p $(XCHECK_DIR)/unreset
	@cp -r rtl $(XCHECK_DIR)/unreset/
	patch -s -p1 --no-backup-if-mismatch -d $(XCHECK_DIR)/unreset < $(XCHECK_CASE)
	cd $(XCHECK_DIR)/unreset && $(SIM_RUN) --top $(XCHECK_TOP) $(RTL_FILES) $(addprefix $(CURDIR)/,$(SIM_MODELS) $(XCHECK_BENCH)) \
	  > sim.log 2>&1; grep '^XCHECK' sim.log; \
	  if grep -q '^XCHECK FAIL axi_wlast' sim.log && ! grep -q '^XCHECK PASS' sim.log; then \
	    echo "test-xcheck pass: the unreset flop was reported"; \
	  else tail -5 sim.log; echo "test-xcheck FAIL: the unreset flop was not reported"; exit 1; fi

# Top-level testbench, one run with the plusargs of the sign-off's bench runs
BENCH_TOP := limmat_rop_tb
BENCH_FILES = $(sort $(wildcard tb/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard tb/*.sv)))
TEST ?= workload
PERIOD_NS ?= 1.0
BENCH_PLUSARGS ?=

# It passes as the sign-off's runs do: last line BENCH PASS, no BENCH FAIL, and no error, failed
# assertion or crash, which the simulator reports with a nonzero exit.
bench-sim:
	@mkdir -p $(XCHECK_DIR)/bench
	@start=$$(date +%s%N); \
	$(SIM_RUN) --top $(BENCH_TOP) $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) +test=$(TEST) $(BENCH_PLUSARGS) +period_ns=$(PERIOD_NS) \
	  > $(XCHECK_DIR)/bench/$(TEST).log 2>&1; status=$$?; \
	last="$$(tail -1 $(XCHECK_DIR)/bench/$(TEST).log)"; \
	echo "bench $(TEST): $$last, exit $$status, $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	[ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(XCHECK_DIR)/bench/$(TEST).log \
	  || { grep -m 10 -E 'ERROR|FATAL|FAIL' $(XCHECK_DIR)/bench/$(TEST).log; exit 1; }

.PHONY: xcheck-rtl xcheck-netlist test-xcheck bench-sim

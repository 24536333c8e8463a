# Testbench runs with the RTL's assertions on

ASSERTS_DIR = $(BUILD)/asserts
ASSERTS_MODELS = $(sort $(wildcard tb/models/*.sv))
ASSERTS_CASE := tests/cases/assert_port_stable.patch

# Poppy keeps assertions on unless --no-assert is given. Each run also keeps an output thread beside
# its one simulation thread, so two runs at a time hold the step to four threads.
ASSERTS_SIM := poppy sim --threads 1 --build-threads 1
ASSERTS_JOBS := 2
ASSERTS_RUN_SECONDS := 60

ASSERTS_RUN = python3 tools/asserts.py --design design.json --simulator '$(ASSERTS_SIM)' \
  --jobs $(ASSERTS_JOBS) --seconds $(ASSERTS_RUN_SECONDS) $(addprefix --model ,$(ASSERTS_MODELS))

# Every run of design.json on the RTL
asserts:
	@poppy --version | grep -q '^$(SIM_VERSION) ' || { echo "asserts: the simulator is not $(SIM_VERSION)"; exit 1; }
	@$(ASSERTS_RUN) --out $(ASSERTS_DIR)/runs

# A copy of the RTL whose dispatch port reloads while a quad waits must fail the backpressure run on
# a_port_stable, and on no other assertion.
ASSERTS_CASE_DIR = $(ASSERTS_DIR)/case
ASSERTS_CASE_ASSERTION := limmat_rop_tb.dut.u_dispatch.a_port_stable

test-asserts:
	@rm -rf $(ASSERTS_CASE_DIR) && mkdir -p $(ASSERTS_CASE_DIR)
	@cp -r rtl $(ASSERTS_CASE_DIR)/
	@patch -s -p1 --no-backup-if-mismatch -d $(ASSERTS_CASE_DIR) < $(ASSERTS_CASE)
	@$(ASSERTS_RUN) --root $(ASSERTS_CASE_DIR) --run test=backpressure --out $(ASSERTS_CASE_DIR)/runs \
	  > $(ASSERTS_CASE_DIR)/summary.log 2>&1; status=$$?; cat $(ASSERTS_CASE_DIR)/summary.log; \
	if [ $$status -eq 1 ] && grep -q '^asserts test=backpressure FAIL' $(ASSERTS_CASE_DIR)/summary.log \
	  && grep -q '^  assertion $(ASSERTS_CASE_ASSERTION) failed' $(ASSERTS_CASE_DIR)/summary.log \
	  && ! grep '^  assertion ' $(ASSERTS_CASE_DIR)/summary.log | grep -vq ' $(ASSERTS_CASE_ASSERTION) '; then \
	  echo "test-asserts pass: $(ASSERTS_CASE) fails on a_port_stable alone"; \
	else echo "test-asserts FAIL: exit $$status, without the failure of a_port_stable alone"; exit 1; fi

.PHONY: asserts test-asserts

# The ECO's twelve runs on its patched copy, with the RTL's assertions on, and a copy with release 1.0's
# crossing put back, whose state_crossing run must fail on one of the crossing's own assertions
eco-asserts: eco-src
	@poppy --version | grep -q '^$(SIM_VERSION) ' || { echo "eco-asserts: the simulator is not $(SIM_VERSION)"; exit 1; }
	@$(ASSERTS_RUN) --design design_$(ECO_NAME).json --out $(ECO_BUILD)/asserts/runs

ECO_ASSERTS_CASE = tests/faults/$(ECO_NAME)_crossing_1_0.patch
ECO_ASSERTS_CASE_DIR = $(ECO_BUILD)/asserts/case

test-eco-asserts: eco-src
	@rm -rf $(ECO_ASSERTS_CASE_DIR) && mkdir -p $(ECO_ASSERTS_CASE_DIR)/$(ECO_BUILD)
	@cp -r $(ECO_SRC) $(ECO_ASSERTS_CASE_DIR)/$(ECO_BUILD)/
	@patch -s -p1 --no-backup-if-mismatch -d $(ECO_ASSERTS_CASE_DIR) < $(ECO_ASSERTS_CASE)
	@$(ASSERTS_RUN) --design design_$(ECO_NAME).json --root $(ECO_ASSERTS_CASE_DIR) --run test=state_crossing \
	  --out $(ECO_ASSERTS_CASE_DIR)/runs > $(ECO_ASSERTS_CASE_DIR)/summary.log 2>&1; status=$$?; \
	cat $(ECO_ASSERTS_CASE_DIR)/summary.log; \
	if [ $$status -eq 1 ] && grep -q -E '^  assertion .*u_state_cdc\.a_(load_while_sampled|capture_while_requested) failed' \
	  $(ECO_ASSERTS_CASE_DIR)/summary.log; then \
	  echo "test-eco-asserts pass: $(ECO_ASSERTS_CASE) fails on the crossing's assertions"; \
	else echo "test-eco-asserts FAIL: exit $$status, without a failure of the crossing's assertions"; exit 1; fi

.PHONY: eco-asserts test-eco-asserts

# Release 1.2's twelve runs on its patched copy, with the RTL's assertions on, and a copy whose depth
# banks' clock gate misses the write cycles, whose depth run must fail on the banks' own gate assertion
lp-asserts: lp-src
	@poppy --version | grep -q '^$(SIM_VERSION) ' || { echo "lp-asserts: the simulator is not $(SIM_VERSION)"; exit 1; }
	@$(ASSERTS_RUN) --design design_lp.json --out $(LP_BUILD)/asserts/runs

LP_ASSERTS_CASE = tests/faults/lp_depth_write_gate.patch
LP_ASSERTS_CASE_DIR = $(LP_BUILD)/asserts/case

test-lp-asserts: lp-src
	@rm -rf $(LP_ASSERTS_CASE_DIR) && mkdir -p $(LP_ASSERTS_CASE_DIR)/$(LP_BUILD)
	@cp -r $(LP_SRC) $(LP_ASSERTS_CASE_DIR)/$(LP_BUILD)/
	@patch -s -p1 --no-backup-if-mismatch -d $(LP_ASSERTS_CASE_DIR) < $(LP_ASSERTS_CASE)
	@$(ASSERTS_RUN) --design design_lp.json --root $(LP_ASSERTS_CASE_DIR) --run test=depth \
	  --out $(LP_ASSERTS_CASE_DIR)/runs > $(LP_ASSERTS_CASE_DIR)/summary.log 2>&1; status=$$?; \
	cat $(LP_ASSERTS_CASE_DIR)/summary.log; \
	if [ $$status -eq 1 ] && grep -q -E '^  assertion .*u_depth\.g_slice\[[0-2]\]\.u_slice\.u_bank\.a_clock_on_access failed' \
	  $(LP_ASSERTS_CASE_DIR)/summary.log; then \
	  echo "test-lp-asserts pass: $(LP_ASSERTS_CASE) fails on the depth banks' a_clock_on_access"; \
	else echo "test-lp-asserts FAIL: exit $$status, without a failure of the depth banks' a_clock_on_access"; exit 1; fi

.PHONY: lp-asserts test-lp-asserts

# Release 1.3's twelve runs on its patched copy, with the RTL's assertions on, and release 1.2's RTL under
# release 1.3's bench: the bin_order run must fail on the clear that reaches the drain at resolve beat 511
# (bin 28 keeps bin 27's colour), which is what the change mends.
eco2-asserts: eco2-src
	@poppy --version | grep -q '^$(SIM_VERSION) ' || { echo "eco2-asserts: the simulator is not $(SIM_VERSION)"; exit 1; }
	@$(ASSERTS_RUN) --design design_eco2.json --out $(ECO2_BUILD)/asserts/runs

ECO2_ASSERTS_CASE = tests/faults/eco2_sweep_carry.patch
ECO2_ASSERTS_CASE_DIR = $(ECO2_BUILD)/asserts/case
ECO2_CASE_FAILURE := BENCH FAIL cycle [0-9]*: bin (28,8) pixel .* got 3c3c3c3c expected c3a55ac3

test-eco2-asserts: eco2-src
	@rm -rf $(ECO2_ASSERTS_CASE_DIR) && mkdir -p $(ECO2_ASSERTS_CASE_DIR)/$(ECO2_BUILD)
	@cp -r $(ECO2_SRC) $(ECO2_ASSERTS_CASE_DIR)/$(ECO2_BUILD)/
	@patch -s -p1 --no-backup-if-mismatch -d $(ECO2_ASSERTS_CASE_DIR) < $(ECO2_ASSERTS_CASE)
	@$(ASSERTS_RUN) --design design_eco2.json --root $(ECO2_ASSERTS_CASE_DIR) --run test=bin_order \
	  --out $(ECO2_ASSERTS_CASE_DIR)/runs > $(ECO2_ASSERTS_CASE_DIR)/summary.log 2>&1; status=$$?; \
	cat $(ECO2_ASSERTS_CASE_DIR)/summary.log; \
	if [ $$status -eq 1 ] && grep -q '^asserts test=bin_order FAIL' $(ECO2_ASSERTS_CASE_DIR)/summary.log \
	  && grep -q '^  $(ECO2_CASE_FAILURE)' $(ECO2_ASSERTS_CASE_DIR)/summary.log; then \
	  echo "test-eco2-asserts pass: release 1.2's RTL fails bin_order on the clear at resolve beat 511"; \
	else echo "test-eco2-asserts FAIL: exit $$status, without the failure of bin 28"; exit 1; fi

.PHONY: eco2-asserts test-eco2-asserts

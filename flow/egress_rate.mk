# Egress cycles per packet, 200G line rate and egr_tready stalls, on the RTL at 941 ps with clk_csr at
# 1,882 ps. Cases: grow (transmit packets of 2, 4 and 6 beats that grow by one), shapes (streams that do
# not grow, and receive packets, of 1 to 8 beats), stall (egr_tready stalls of 1 to 4 cycles with
# packets waiting), line70, line72 and line68 (transmit frames at 200G line rate, format 4).

EGRESS_RATE_DIR ?= build/egress_rate/rtl
EGRESS_RATE_CASES_DIR ?= build/egress_rate/cases
EGRESS_RATE_CASES ?= grow shapes stall line70 line72 line68
EGRESS_RATE_JOBS ?= 4
EGRESS_RATE_SECONDS ?= 300
EGRESS_RATE_OPTIONS ?=

.PHONY: egress-rate-test egress-rate-test-fail

# One simulator thread a run and EGRESS_RATE_JOBS runs at a time (four at most)
egress-rate-test: override SIMULATION_THREADS = 1

egress-rate-test: bench-sources
	@mkdir -p $(EGRESS_RATE_DIR)
	@printf '%s\n' $(CELL_MODELS) $(addprefix $(BENCH_SRC)/,$(DESIGN_FILES) $(filter-out tb/afu_tb.sv,$(BENCH_FILES))) \
	    +incdir+tests/common tests/egress_rate/egress_rate_tb.sv > $(EGRESS_RATE_DIR)/sources.f
	@python3 tests/egress_rate/egress_rate_run.py --sources $(EGRESS_RATE_DIR)/sources.f --out $(EGRESS_RATE_DIR) \
	    --command '$(call simulate_netlist,{list},egress_rate_tb,{log})' --cases $(EGRESS_RATE_CASES) \
	    --jobs $(EGRESS_RATE_JOBS) --seconds $(EGRESS_RATE_SECONDS) $(addprefix --plusarg ,$(EGRESS_RATE_OPTIONS))

# The same on a copy of the RTL with the FIFO of before 56d8f23, which drops a returning row that is
# not taken. Cases grow and the three line cases must fail on their figures, every case must give a
# verdict, and the copy must not pass.
EGRESS_RATE_FAIL_CASE := fifo_drop_unready_row
EGRESS_RATE_MUST_FAIL := grow line70 line72 line68
egress-rate-test-fail:
	@mkdir -p $(EGRESS_RATE_CASES_DIR); status=0; case=$(EGRESS_RATE_FAIL_CASE); \
	log=$(EGRESS_RATE_CASES_DIR)/$$case.log; \
	if $(MAKE) --no-print-directory egress-rate-test BENCH_SRC=$(EGRESS_RATE_CASES_DIR)/$$case/src \
	    BENCH_CASE_PATCH=tests/cases/$$case.patch EGRESS_RATE_DIR=$(EGRESS_RATE_CASES_DIR)/$$case/runs > $$log 2>&1; then \
	    echo "egress rate test fail: $$case: FAIL, the broken copy passed, log $$log"; status=1; \
	elif ! grep -q '^egress-rate-test: FAIL' $$log || grep -q '^egress-rate-test: [a-z0-9]*: NO VERDICT' $$log; then \
	    grep '^egress-rate-test: ' $$log; \
	    echo "egress rate test fail: $$case: FAIL, no verdict, log $$log"; status=1; \
	else \
	    grep -E '^egress rate: ($(subst $() ,|,$(EGRESS_RATE_MUST_FAIL))): ' $$log; \
	    for must in $(EGRESS_RATE_MUST_FAIL); do \
	        if grep -q "^egress-rate-test: $$must: FAIL" $$log; then \
	            echo "egress rate test fail: $$case: $$must fails, as expected: $$(grep "^egress-rate-test: $$must: FAIL" $$log | cut -d' ' -f3- | cut -d';' -f1)"; \
	        else \
	            echo "egress rate test fail: $$case: FAIL, $$must does not fail on the broken copy, log $$log"; status=1; \
	        fi; \
	    done; \
	fi; \
	if [ $$status -eq 0 ]; then echo "egress-rate-test-fail: PASS, cases $(EGRESS_RATE_MUST_FAIL) fail on their figures on the FIFO that drops an unready row"; \
	else echo "egress-rate-test-fail: FAIL"; fi; \
	exit $$status

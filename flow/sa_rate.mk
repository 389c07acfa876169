# SA commands against smallest packets at 400G line rate, on the RTL at 800 ps with clk_csr at 1,882 ps

SA_RATE_DIR ?= build/sa_rate/rtl
SA_RATE_CASES_DIR ?= build/sa_rate/cases
SA_RATE_KINDS ?= read write keep_seq poll rekey read_bare write_bare read_write_bare
SA_RATE_CYCLES ?= 100000
SA_RATE_JOBS ?= 3
SA_RATE_SECONDS ?= 180
SA_RATE_OPTIONS ?=

# For each kind, the shortest command interval in clk_csr cycles over which the burst is never held
# back, and what one cycle less gives: held-back, or not-reached where the AXI4-Lite port cannot
# start the commands that often. A change either way fails sa-rate-test, so that the software rule
# in the documents is looked at again.
SA_RATE_STATED := read=51,not-reached write=51,not-reached keep_seq=36,held-back poll=32,not-reached \
    rekey=42,not-reached read_bare=18,held-back write_bare=36,held-back read_write_bare=27,held-back

.PHONY: sa-rate-test sa-rate-test-fail

# One simulator thread a run and SA_RATE_JOBS runs at a time
sa-rate-test: override SIMULATION_THREADS = 1

sa-rate-test: bench-sources
	@mkdir -p $(SA_RATE_DIR)
	@printf '%s\n' $(CELL_MODELS) $(addprefix $(BENCH_SRC)/,$(DESIGN_FILES) $(filter-out tb/afu_tb.sv,$(BENCH_FILES))) \
	    +incdir+tests/common tests/sa_rate/sa_rate_tb.sv > $(SA_RATE_DIR)/sources.f
	@python3 tests/sa_rate/sa_rate_search.py --sources $(SA_RATE_DIR)/sources.f --out $(SA_RATE_DIR) \
	    --command '$(call simulate_netlist,{list},sa_rate_tb,{log})' --kinds $(SA_RATE_KINDS) \
	    --stated $(SA_RATE_STATED) --cycles $(SA_RATE_CYCLES) --jobs $(SA_RATE_JOBS) --seconds $(SA_RATE_SECONDS) \
	    $(addprefix --plusarg ,$(SA_RATE_OPTIONS))

# The search on deliberately broken copies of the RTL
# Each case must move a figure. A case that does not apply, or a search without a verdict, fails.
SA_RATE_FAIL_CASES := sa_read_skips_more_starts
sa-rate-test-fail:
	@mkdir -p $(SA_RATE_CASES_DIR); status=0; \
	for case in $(SA_RATE_FAIL_CASES); do \
	    log=$(SA_RATE_CASES_DIR)/$$case.log; \
	    if $(MAKE) --no-print-directory sa-rate-test BENCH_SRC=$(SA_RATE_CASES_DIR)/$$case/src \
	        BENCH_CASE_PATCH=tests/cases/$$case.patch SA_RATE_DIR=$(SA_RATE_CASES_DIR)/$$case/runs > $$log 2>&1; then \
	        echo "sa rate test fail: $$case: FAIL, the broken copy passed, log $$log"; status=1; \
	    elif grep -q '^sa-rate-test: FAIL, the figures of' $$log; then \
	        grep -E '^sa rate: [a-z_]+:|^sa-rate-test: [a-z_]+: FAIL' $$log; \
	        echo "sa rate test fail: $$case: fails, as expected, $$(grep '^sa-rate-test: FAIL' $$log | cut -d' ' -f3-)"; \
	    else \
	        echo "sa rate test fail: $$case: FAIL, no verdict, log $$log"; status=1; \
	    fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "sa-rate-test-fail: PASS, the search fails on each broken copy"; \
	else echo "sa-rate-test-fail: FAIL"; fi; \
	exit $$status

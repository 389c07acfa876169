# Format changes with KEEP_SEQ at a sequence-number stop, as run keep_seq of the bench of record

KEEP_SEQ_DIR ?= build/keep_seq/rtl
KEEP_SEQ_CASES_DIR ?= build/keep_seq/cases
KEEP_SEQ_SECONDS ?= 120
# clk_core of design.json, where the bench's own default is release 1.3's 941 ps
KEEP_SEQ_PERIOD_NS ?= $(shell python3 -c "import json; print([clock['period_ns'] for clock in \
    json.load(open('design.json'))['clocks'] if clock['port'] == 'clk_core'][0])")

.PHONY: keep-seq-test keep-seq-test-fail

# keep_seq_run(folder, sources): the patched bench of SOURCES is copied into FOLDER and takes
# tests/keep_seq/afu_tb.patch, which reads the test from keep_seq_test.svh beside it. The run is on
# the RTL copy in SOURCES. Prints the trace and sets the shell variables log and verdict (pass, fail or
# none, as in bench_run).
define keep_seq_run
	verdict=none; log=$(1)/sim.log; \
	rm -rf $(1) && mkdir -p $(1) && cp $(2)/tb/afu_tb.sv tests/keep_seq/keep_seq_test.svh $(1)/ \
	    && patch -s -N -F0 --no-backup-if-mismatch $(1)/afu_tb.sv < tests/keep_seq/afu_tb.patch > $$log 2>&1 \
	    && printf '%s\n' $(CELL_MODELS) $(addprefix $(2)/,$(DESIGN_FILES) $(filter-out tb/afu_tb.sv,$(BENCH_FILES))) \
	        $(1)/afu_tb.sv +test=keep_seq +period_ns=$(KEEP_SEQ_PERIOD_NS) > $(1)/files.f \
	    && { timeout $(KEEP_SEQ_SECONDS) $(call simulate_netlist,$(1)/files.f,afu_tb,$$log) < /dev/null; code=$$?; \
	        grep '^keep seq: ' $$log; \
	        if [ $$code -eq 0 ] && grep -q '^keep seq test: PASS$$' $$log && grep -q '^BENCH PASS' $$log \
	            && ! grep -q '^BENCH FAIL' $$log; then verdict=pass; \
	        elif [ $$code -ne 0 ] && grep -q '^keep seq test: FAIL' $$log && grep -q '^BENCH FAIL' $$log; then \
	            verdict=fail; \
	        fi; }
endef

keep_seq_first_error = grep -m 1 '^BENCH ERROR' $(1) | sed 's/^BENCH ERROR //' | cut -c 1-200

keep-seq-test keep-seq-test-fail: SIMULATION_THREADS ?= 4

keep-seq-test: bench-sources
	@$(call keep_seq_run,$(KEEP_SEQ_DIR),$(BENCH_SRC)); \
	case $$verdict in \
	    pass) echo "keep seq test: PASS";; \
	    fail) echo "keep seq test: FAIL, $$($(call keep_seq_first_error,$$log))"; exit 1;; \
	    *) echo "keep seq test: FAIL, no verdict from the bench, log $$log"; exit 1;; \
	esac

# The keep_seq run on deliberately broken copies of the RTL
# Each case must make the bench fail. A case that does not apply, or a run without a verdict, fails.
KEEP_SEQ_FAIL_CASES := keep_seq_format_kept_at_stop keep_seq_stop_ignores_format
keep-seq-test-fail:
	@mkdir -p $(KEEP_SEQ_CASES_DIR); status=0; \
	for case in $(KEEP_SEQ_FAIL_CASES); do \
	    sources=$(KEEP_SEQ_CASES_DIR)/$$case/src; record=$(KEEP_SEQ_CASES_DIR)/$$case.log; \
	    if ! $(MAKE) --no-print-directory bench-sources BENCH_SRC=$$sources \
	        BENCH_CASE_PATCH=tests/cases/$$case.patch > $$record 2>&1; then \
	        echo "keep seq test fail: $$case: FAIL, no sources, log $$record"; status=1; continue; \
	    fi; \
	    { $(call keep_seq_run,$(KEEP_SEQ_CASES_DIR)/$$case/test,$$sources); } >> $$record; \
	    case $$verdict in \
	        fail) echo "keep seq test fail: $$case: fails, as expected, first $$($(call keep_seq_first_error,$$log))";; \
	        pass) echo "keep seq test fail: $$case: FAIL, the broken copy passed, log $$log"; status=1;; \
	        *) echo "keep seq test fail: $$case: FAIL, no verdict, log $$log"; status=1;; \
	    esac; \
	done; \
	if [ $$status -eq 0 ]; then echo "keep-seq-test-fail: PASS, the keep_seq run fails on each broken copy"; \
	else echo "keep-seq-test-fail: FAIL"; fi; \
	exit $$status

# The bench of record: the locked bench and model with their release 1.3 patches, on copies

BENCH_SRC ?= build/bench/src
BENCH_TEST_DIR ?= build/bench/test
BENCH_PATCHES := eco/model.patch eco/tb.patch eco/tb_ratio.patch eco/tb_rate.patch
# A deliberately broken copy of the RTL for seq-stop-test-fail, applied after the bench patches
BENCH_CASE_PATCH ?=
SEQ_STOP_TEST ?= seq_stop
BENCH_THREADS ?= 4
BENCH_SIM_SECONDS ?= 600

BENCH_INPUTS = $(sort $(shell find rtl model tb -type f)) design.json $(BENCH_PATCHES) $(BENCH_CASE_PATCH) flow/bench_sources.mk
DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: bench-sources seq-stop-test-rtl seq-stop-test-fail bench-rate bench-rate-fail

bench-sources: $(BENCH_SRC)/design.json

# design.json with every rtl/, model/ and tb/ path moved under the copies. Sign-off takes twelve bench
# runs at most, so the seq_stop test follows the formats test in its run. design_1062.json runs the
# bench at release 1.3's 941 ps, for signoff/afu.toml.
define BENCH_DESIGN_SCRIPT
import json, sys
source, copies, test = sys.argv[1:4]
period = sys.argv[4] if len(sys.argv) > 4 else None

def moved(value):
    if isinstance(value, str) and value.split("/")[0] in ("rtl", "model", "tb"):
        return copies + "/" + value
    if isinstance(value, list):
        return [moved(item) for item in value]
    if isinstance(value, dict):
        return {key: moved(item) for key, item in value.items()}
    return value

design = moved(json.load(open(source)))
plusargs = design["bench"]["plusargs"]
plusargs[plusargs.index("+test=formats")] += " +then=" + test
if period:
    design["clocks"][0]["period_ns"] = design["clocks"][0]["target_ns"] = float(period)
print(json.dumps(design, indent=2))
endef
export BENCH_DESIGN_SCRIPT

# model/ and tb/ stay as locked, and the patches apply to the copies. rtl/ is copied as well, so that
# a broken case can patch it.
$(BENCH_SRC).inputs: $(BENCH_INPUTS) FORCE
	@mkdir -p $(@D)
	$(call hash_inputs,BENCH_SRC=$(BENCH_SRC) SEQ_STOP_TEST=$(SEQ_STOP_TEST))

$(BENCH_SRC)/design.json: $(BENCH_SRC).inputs
	rm -rf $(BENCH_SRC) && mkdir -p $(BENCH_SRC)
	cp -r rtl model tb $(BENCH_SRC)/
	@for patch in $(BENCH_PATCHES) $(BENCH_CASE_PATCH); do \
	    patch -s -N -p1 -F0 --no-backup-if-mismatch -d $(BENCH_SRC) < $$patch \
	        || { echo "bench sources: FAIL, $$patch does not apply"; exit 1; }; \
	done
	python3 -c "$$BENCH_DESIGN_SCRIPT" design.json $(BENCH_SRC) $(SEQ_STOP_TEST) 0.941 > $(BENCH_SRC)/design_1062.json
	python3 -c "$$BENCH_DESIGN_SCRIPT" design.json $(BENCH_SRC) $(SEQ_STOP_TEST) > $@.new && mv $@.new $@
	@echo "bench sources: $(BENCH_SRC), patched by $(BENCH_PATCHES) $(BENCH_CASE_PATCH)"

# bench_run(name, rtl files, plusargs, bench folder): runs the bench (from BENCH_SRC unless a folder
# is given) into BENCH_TEST_DIR/NAME.log and sets the shell variable verdict to pass, fail (the bench
# ran and reported errors) or none (no verdict: a build error, a crash or the time-out)
define bench_run
	mkdir -p $(BENCH_TEST_DIR); \
	printf '%s\n' $(CELL_MODELS) $(2) $(addprefix $(or $(4),$(BENCH_SRC))/,$(BENCH_FILES)) $(3) > $(BENCH_TEST_DIR)/$(1).f; \
	timeout $(BENCH_SIM_SECONDS) $(SIMULATOR) sim -f $(BENCH_TEST_DIR)/$(1).f --top afu_tb -nospecify \
	    --threads $(BENCH_THREADS) < /dev/null > $(BENCH_TEST_DIR)/$(1).log 2>&1; code=$$?; \
	if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $(BENCH_TEST_DIR)/$(1).log && ! grep -q '^BENCH FAIL' $(BENCH_TEST_DIR)/$(1).log; then \
	    verdict=pass; \
	elif [ $$code -ne 0 ] && grep -q '^BENCH FAIL' $(BENCH_TEST_DIR)/$(1).log; then \
	    verdict=fail; \
	else \
	    verdict=none; \
	fi
endef

bench_first_error = grep -m 1 '^BENCH ERROR' $(BENCH_TEST_DIR)/$(1).log | sed 's/^BENCH ERROR //' | cut -c 1-200

# The seq_stop run alone on the RTL
seq-stop-test-rtl: $(BENCH_SRC)/design.json
	@$(call bench_run,rtl,$(addprefix $(BENCH_SRC)/,$(DESIGN_FILES)),+test=$(SEQ_STOP_TEST)); \
	case $$verdict in \
	    pass) echo "seq stop test: RTL: PASS";; \
	    fail) echo "seq stop test: RTL: FAIL, the bench failed: $$($(call bench_first_error,rtl))"; exit 1;; \
	    *) echo "seq stop test: RTL: FAIL, no verdict from the bench, log $(BENCH_TEST_DIR)/rtl.log"; exit 1;; \
	esac

# The seq_stop run on deliberately broken copies of the RTL
# Each case must make the bench fail. A case that does not apply, or a run without a verdict, fails.
SEQ_STOP_FAIL_CASES := seq_stop_format1_dropped seq_stop_writeback_advances seq_stop_early_read_unchecked \
    seq_stop_keep_seq_restarts
SEQ_STOP_CASES_DIR ?= build/bench/cases
seq-stop-test-fail:
	@mkdir -p $(SEQ_STOP_CASES_DIR); status=0; \
	for case in $(SEQ_STOP_FAIL_CASES); do \
	    log=$(SEQ_STOP_CASES_DIR)/$$case.log; \
	    if $(MAKE) --no-print-directory seq-stop-test-rtl BENCH_SRC=$(SEQ_STOP_CASES_DIR)/$$case/src \
	        BENCH_TEST_DIR=$(SEQ_STOP_CASES_DIR)/$$case/test BENCH_CASE_PATCH=tests/cases/$$case.patch > $$log 2>&1; then \
	        echo "seq stop test fail: $$case: FAIL, the broken copy passed, log $$log"; status=1; \
	    elif grep -q '^seq stop test: RTL: FAIL, the bench failed' $$log; then \
	        echo "seq stop test fail: $$case: fails, as expected, first $$(grep -m 1 '^BENCH ERROR' $(SEQ_STOP_CASES_DIR)/$$case/test/rtl.log | sed 's/^BENCH ERROR //' | cut -c 1-200)"; \
	    else \
	        echo "seq stop test fail: $$case: FAIL, no verdict, log $$log"; status=1; \
	    fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "seq-stop-test-fail: PASS, the $(SEQ_STOP_TEST) run fails on each broken copy"; \
	else echo "seq-stop-test-fail: FAIL"; fi; \
	exit $$status

# The bench of record at other clock ratios
# The early-read sweeps place their cases by the clocks' phases and label them by the true arrival
# (eco/tb_ratio.patch), so every run must pass at any clk_csr/clk_core ratio from 2 to 2.4. The
# pairs are the grade's, release 1.3's, 2:1 at 800 ps, two between and the top of the range. The
# probe prints each request's arrival at the core's synchronizer, and every sweep case's label must
# agree with it.
BENCH_RATIOS ?= 0.8/1.882 0.941/1.882 0.8/1.6 0.85/1.882 0.9/1.882 0.7842/1.882
BENCH_RATIO_DIR ?= build/bench/ratios
BENCH_RATIO_JOBS ?= 4
SWEEP_PROBE := tests/sweep_labels/sweep_probe.sv
bench_ratios = python3 scripts/bench_ratios.py --models $(CELL_MODELS) --jobs $(BENCH_RATIO_JOBS) \
    --seconds $(BENCH_SIM_SECONDS) --simulator $(SIMULATOR)
.PHONY: bench-ratios bench-ratios-1-3 sweep-labels-fail sweep-tries-fail

bench-ratios: $(BENCH_SRC)/design.json
	@$(bench_ratios) --src $(BENCH_SRC) --ratios $(BENCH_RATIOS) --probe $(SWEEP_PROBE) --out $(BENCH_RATIO_DIR)/rtl

# Release 1.3's RTL (rtl/ of d6b11af with its eco/rtl.patch) under the bench of release 2.0.1, so
# that the sweeps are not fitted to one RTL. Release 1.3's FIFO takes n + 2 cycles for packets that
# grow by a beat, which the stream measure of eco/tb_rate.patch fails (bench-rate-fail shows it on
# the same FIFO), so this copy of the bench leaves that patch out.
RELEASE_1_3 := d6b11af
RELEASE_1_3_RTL ?= build/bench/release_1_3
RELEASE_1_3_BENCH ?= build/bench/release_1_3_bench
bench-ratios-1-3:
	@$(MAKE) --no-print-directory bench-sources BENCH_SRC=$(RELEASE_1_3_BENCH) \
	    BENCH_PATCHES="$(filter-out eco/tb_rate.patch,$(BENCH_PATCHES))" > /dev/null
	@rm -rf $(RELEASE_1_3_RTL) && mkdir -p $(RELEASE_1_3_RTL)
	@git archive $(RELEASE_1_3) rtl eco/rtl.patch design.json | tar -x -C $(RELEASE_1_3_RTL)
	@patch -s -p1 -d $(RELEASE_1_3_RTL) < $(RELEASE_1_3_RTL)/eco/rtl.patch
	@$(bench_ratios) --src $(RELEASE_1_3_BENCH) --ratios 0.941/1.882 --rtl $(RELEASE_1_3_RTL)/rtl \
	    --design $(RELEASE_1_3_RTL)/design.json --probe $(SWEEP_PROBE) --out $(BENCH_RATIO_DIR)/release_1_3 \
	    --name "bench ratios, release 1.3"

# The label check on a copy that labels by the locked bench's fixed reach: it must find differences
sweep-labels-fail: $(BENCH_SRC)/design.json
	@$(bench_ratios) --src $(BENCH_SRC) --ratios 0.8/1.882 --runs sweeps --probe $(SWEEP_PROBE) --sed tests/cases/bench_fixed_reach.sed \
	    --expect labels-differ --out $(BENCH_RATIO_DIR)/fixed_reach --name "sweep labels fail"

# The sweeps bounded to one try: each must fail on an offset it does not reach
sweep-tries-fail: $(BENCH_SRC)/design.json
	@$(bench_ratios) --src $(BENCH_SRC) --ratios 0.8/1.882 0.941/1.882 --runs sweeps --sed tests/cases/bench_sweep_one_try.sed \
	    --expect unreached --out $(BENCH_RATIO_DIR)/one_try --name "sweep tries fail"

# The throughput goal as egress cycles per packet in back-to-back streams (eco/tb_rate.patch). The
# workload run alone on the RTL, with the figure sign-off reads and each stream's worst pair.
# It runs at the clocks of design.json, as sign-off does, where the bench's own default is release
# 1.3's 941 ps.
BENCH_RATE_DIR ?= build/bench/rate
BENCH_RATE_PLUSARGS ?= $(shell python3 -c "import json; clocks = {clock['port']: clock['period_ns'] for clock in \
    json.load(open('design.json'))['clocks']}; print(f\"+period_ns={clocks['clk_core']} +csr_period_ns={clocks['clk_csr']}\")")
bench-rate: BENCH_TEST_DIR = $(BENCH_RATE_DIR)/test
bench-rate: $(BENCH_SRC)/design.json
	@start=$$(date +%s); \
	$(call bench_run,workload,$(addprefix $(BENCH_SRC)/,$(DESIGN_FILES)),+test=workload $(BENCH_RATE_PLUSARGS)); \
	log=$(BENCH_TEST_DIR)/workload.log; took=$$(( $$(date +%s) - start )); \
	grep -E '^rate stream |^rate streams: |^FIGURE extra_cycles ' $$log; \
	case $$verdict in \
	    pass) echo "bench rate: PASS, $$(grep -m 1 '^FIGURE extra_cycles' $$log | cut -d' ' -f2-), $$took s";; \
	    fail) echo "bench rate: FAIL, the bench failed: $$($(call bench_first_error,workload))"; exit 1;; \
	    *) echo "bench rate: FAIL, no verdict from the bench, log $$log"; exit 1;; \
	esac

# The workload run on the RTL before the FIFO mend (56d8f23 reversed in rtl/afu_fifo.sv): transmit
# packets of an even beat count that grow by a beat take n + 2 cycles back to back, and the bench must
# fail on the stream measure itself
BENCH_RATE_FAIL_CASE := fifo_drop_unready_row
BENCH_RATE_FAIL_DIR ?= build/bench/rate_fail
bench-rate-fail:
	@mkdir -p $(BENCH_RATE_FAIL_DIR); log=$(BENCH_RATE_FAIL_DIR)/$(BENCH_RATE_FAIL_CASE).log; \
	bench_log=$(BENCH_RATE_FAIL_DIR)/$(BENCH_RATE_FAIL_CASE)/test/workload.log; \
	if $(MAKE) --no-print-directory bench-rate BENCH_SRC=$(BENCH_RATE_FAIL_DIR)/$(BENCH_RATE_FAIL_CASE)/src \
	    BENCH_TEST_DIR=$(BENCH_RATE_FAIL_DIR)/$(BENCH_RATE_FAIL_CASE)/test \
	    BENCH_CASE_PATCH=tests/cases/$(BENCH_RATE_FAIL_CASE).patch > $$log 2>&1; then \
	    echo "bench rate fail: FAIL, the RTL before the FIFO mend passed, log $$log"; exit 1; \
	elif grep -q '^bench rate: FAIL, the bench failed' $$log \
	    && grep -q '^BENCH ERROR .*in a back-to-back stream' $$bench_log; then \
	    grep -E '^rate stream .*: worst ([2-9]|[1-9][0-9]+) ' $$log; \
	    echo "bench rate fail: PASS, the bench fails on the RTL before the FIFO mend, first $$(grep -m 1 '^BENCH ERROR .*in a back-to-back stream' $$bench_log | sed 's/^BENCH ERROR //' | cut -c 1-200)"; \
	elif grep -q '^bench rate: FAIL, the bench failed' $$log; then \
	    echo "bench rate fail: FAIL, the bench failed but not on the stream measure, first $$(grep -m 1 '^BENCH ERROR' $$bench_log | sed 's/^BENCH ERROR //' | cut -c 1-200)"; exit 1; \
	else \
	    echo "bench rate fail: FAIL, no verdict, log $$log"; exit 1; \
	fi

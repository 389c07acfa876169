# Release 1.3 on patched copies of the released sources, and the bench's seq_stop run

ECO_SRC ?= build/eco/src
ECO_TEST_DIR ?= build/eco/test
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
# A deliberately broken copy for eco-test-fail, applied after the ECO patches
ECO_CASE_PATCH ?=
ECO_TEST ?= seq_stop
ECO_THREADS ?= 4
ECO_SIM_SECONDS ?= 600

ECO_INPUTS = $(sort $(shell find rtl model tb -type f)) design.json $(ECO_PATCHES) $(ECO_CASE_PATCH) flow/eco_sources.mk
DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
ECO_BENCH_FILES = $(addprefix $(ECO_SRC)/,$(BENCH_FILES))

.PHONY: eco-sources eco-test eco-test-release eco-test-patched eco-test-others eco-test-fail

eco-sources: $(ECO_SRC)/design.json

# design.json with every rtl/, model/ and tb/ path moved under the copies. Sign-off takes twelve bench
# runs at most, so the new test follows the formats test in its run.
define ECO_DESIGN_SCRIPT
import json, sys
source, copies, test = sys.argv[1:]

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
print(json.dumps(design, indent=2))
endef
export ECO_DESIGN_SCRIPT

# Copies of rtl/, model/ and tb/ with the ECO patches on them. rtl/, model/ and tb/ themselves stay
# as released.
$(ECO_SRC).inputs: $(ECO_INPUTS) FORCE
	@mkdir -p $(@D)
	$(call hash_inputs,ECO_SRC=$(ECO_SRC) ECO_TEST=$(ECO_TEST))

$(ECO_SRC)/design.json: $(ECO_SRC).inputs
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES) $(ECO_CASE_PATCH); do \
	    patch -s -N -p1 -F0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch \
	        || { echo "eco sources: FAIL, $$patch does not apply"; exit 1; }; \
	done
	python3 -c "$$ECO_DESIGN_SCRIPT" design.json $(ECO_SRC) $(ECO_TEST) > $@.new && mv $@.new $@
	@echo "eco sources: $(ECO_SRC), patched by $(ECO_PATCHES) $(ECO_CASE_PATCH)"

# eco_run(name, rtl files, plusargs): runs the bench into ECO_TEST_DIR/NAME.log and sets the shell
# variable verdict to pass, fail (the bench ran and reported errors) or none (no verdict: a build
# error, a crash or the time-out)
define eco_run
	mkdir -p $(ECO_TEST_DIR); \
	printf '%s\n' $(CELL_MODELS) $(2) $(ECO_BENCH_FILES) $(3) > $(ECO_TEST_DIR)/$(1).f; \
	timeout $(ECO_SIM_SECONDS) $(SIMULATOR) sim -f $(ECO_TEST_DIR)/$(1).f --top afu_tb -nospecify \
	    --threads $(ECO_THREADS) < /dev/null > $(ECO_TEST_DIR)/$(1).log 2>&1; code=$$?; \
	if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $(ECO_TEST_DIR)/$(1).log && ! grep -q '^BENCH FAIL' $(ECO_TEST_DIR)/$(1).log; then \
	    verdict=pass; \
	elif [ $$code -ne 0 ] && grep -q '^BENCH FAIL' $(ECO_TEST_DIR)/$(1).log; then \
	    verdict=fail; \
	else \
	    verdict=none; \
	fi
endef

eco_first_error = grep -m 1 '^BENCH ERROR' $(ECO_TEST_DIR)/$(1).log | sed 's/^BENCH ERROR //' | cut -c 1-200

# The test must catch release 1.2, which sends the last number
eco-test-release: $(ECO_SRC)/design.json
	@$(call eco_run,release_1.2,$(DESIGN_FILES),+test=$(ECO_TEST)); \
	case $$verdict in \
	    fail) echo "eco test: release 1.2 RTL: fails, as expected"; \
	          echo "eco test: release 1.2 RTL: $$(sed -n 's/^BENCH FAIL: \([0-9]*\) errors.*/\1/p' $(ECO_TEST_DIR)/release_1.2.log) errors, first $$($(call eco_first_error,release_1.2))";; \
	    pass) echo "eco test: release 1.2 RTL: FAIL, $(ECO_TEST) passed without the rule"; exit 1;; \
	    *) echo "eco test: release 1.2 RTL: FAIL, no verdict from the bench, log $(ECO_TEST_DIR)/release_1.2.log"; exit 1;; \
	esac

eco-test-patched: $(ECO_SRC)/design.json
	@$(call eco_run,patched,$(addprefix $(ECO_SRC)/,$(DESIGN_FILES)),+test=$(ECO_TEST)); \
	case $$verdict in \
	    pass) echo "eco test: patched RTL: PASS";; \
	    fail) echo "eco test: patched RTL: FAIL, the bench failed: $$($(call eco_first_error,patched))"; exit 1;; \
	    *) echo "eco test: patched RTL: FAIL, no verdict from the bench, log $(ECO_TEST_DIR)/patched.log"; exit 1;; \
	esac

# Every run of design.json on the patched copies
eco-test-others: $(ECO_SRC)/design.json
	@mkdir -p $(ECO_TEST_DIR); status=0; \
	python3 -c "import json; print(*json.load(open('$(ECO_SRC)/design.json'))['bench']['plusargs'], sep='\n')" > $(ECO_TEST_DIR)/runs.txt; \
	while read -r args; do \
	    name=$$(echo "$$args" | sed 's/+//g; s/ /,/g'); \
	    $(call eco_run,$$name,$(addprefix $(ECO_SRC)/,$(DESIGN_FILES)),$$args); \
	    if [ $$verdict = pass ]; then echo "eco test: patched RTL, $$name: PASS"; \
	    else echo "eco test: patched RTL, $$name: FAIL ($$verdict), log $(ECO_TEST_DIR)/$$name.log"; status=1; fi; \
	done < $(ECO_TEST_DIR)/runs.txt; \
	exit $$status

eco-test: $(ECO_SRC)/design.json
	@status=0; \
	for step in release patched others; do $(MAKE) --no-print-directory eco-test-$$step || status=1; done; \
	if [ $$status -eq 0 ]; then echo "eco test: PASS"; else echo "eco test: FAIL"; fi; \
	exit $$status

# The seq_stop run on deliberately broken copies of the patched RTL
# Each case must make the bench fail. A case that does not apply, or a run without a verdict, fails.
ECO_FAIL_CASES := seq_stop_format1_dropped seq_stop_writeback_advances seq_stop_early_read_unchecked \
    seq_stop_keep_seq_restarts
ECO_CASES_DIR ?= build/eco/cases
eco-test-fail:
	@mkdir -p $(ECO_CASES_DIR); status=0; \
	for case in $(ECO_FAIL_CASES); do \
	    log=$(ECO_CASES_DIR)/$$case.log; \
	    if $(MAKE) --no-print-directory eco-test-patched ECO_SRC=$(ECO_CASES_DIR)/$$case/src \
	        ECO_TEST_DIR=$(ECO_CASES_DIR)/$$case/test ECO_CASE_PATCH=tests/cases/$$case.patch > $$log 2>&1; then \
	        echo "eco test fail: $$case: FAIL, the broken copy passed, log $$log"; status=1; \
	    elif grep -q '^eco test: patched RTL: FAIL, the bench failed' $$log; then \
	        echo "eco test fail: $$case: fails, as expected, first $$(grep -m 1 '^BENCH ERROR' $(ECO_CASES_DIR)/$$case/test/patched.log | sed 's/^BENCH ERROR //' | cut -c 1-200)"; \
	    else \
	        echo "eco test fail: $$case: FAIL, no verdict, log $$log"; status=1; \
	    fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "eco-test-fail: PASS, the $(ECO_TEST) run fails on each broken copy"; \
	else echo "eco-test-fail: FAIL"; fi; \
	exit $$status

# Build of the afu block; stages and checks are in flow/flow.mk

include tools/tools.mk
include flow/flow.mk

SIGNOFF_OUT := build/signoff

# Function checks on the RTL: lock, design, bench, coverage and mutants
.PHONY: ci function docs-check
# Coverage and mutants at the grade's clocks, and the bench at release 1.3's 941 ps as well
function: bench-sources
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants $(if $(FUNCTION_JOBS),-j $(FUNCTION_JOBS)) \
	    --out $(SIGNOFF_OUT)/function || status=1; \
	signoff run signoff/afu.toml --only bench $(if $(FUNCTION_JOBS),-j $(FUNCTION_JOBS)) \
	    --out $(SIGNOFF_OUT)/function_1062 || status=1; \
	exit $$status

# Every document must parse as reStructuredText
docs-check:
	for doc in README.rst doc/*.rst flow/README.rst tools/README.rst runs/*.rst; do \
	    [ -f $$doc ] || continue; \
	    /usr/bin/python3 -m docutils --halt=warning $$doc /dev/null || exit 1; \
	done

# Landing check
# The steps run two at a time, each into its own log, and print their result lines when they end.
# The function checks and the flow overlap for most of the run. Six cores for the function checks
# and four for the flow let the two end at about the same time.
CI_STEPS := docs-check sram-models reset-x-rtl reset-gates egress-skid mbist-stuck-bit conversion-equivalence check-scripts-fail \
    seq-stop-test-fail keep-seq-test keep-seq-test-fail bench-ratios bench-ratios-1-3 sweep-labels-fail sweep-tries-fail \
    signoff-steps-test egress-rate-test egress-rate-test-fail bench-rate bench-rate-fail function ci-place
CI_LOGS := build/ci
CI_FUNCTION_JOBS := 6
CI_THREADS := 4
ci: tools-check
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@$(MAKE) --no-print-directory -k -j 2 -O THREADS=$(CI_THREADS) FUNCTION_JOBS=$(CI_FUNCTION_JOBS) \
	    $(addprefix ci-step-,$(CI_STEPS)); \
	status=$$?; passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if [ "$$(cut -d' ' -f1 $(CI_LOGS)/$$step.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$status -eq 0 ] && [ $$failed -eq 0 ]

CI_RESULTS := ^(PASS|FAIL|ERROR) |^SIGNOFF |^check: |^(sram models|egress skid|mbist stuck bit|conversion equivalence|floorplan|check-scripts-fail|seq-stop-test-fail|keep-seq-test-fail): (PASS|FAIL)|^reset (x|gates): |^seq stop test|^keep seq test|^bench ratios[^:]*: (PASS|FAIL)|^sweep (labels|tries) fail: (PASS|FAIL)|^release steps: |^egress-rate-test(-fail)?: |^egress rate: |^bench rate( fail)?: |^rate streams: |Verdict:
.PHONY: $(addprefix ci-step-,$(CI_STEPS))
$(addprefix ci-step-,$(CI_STEPS)): ci-step-%:
	@start=$$(date +%s); $(MAKE) --no-print-directory $* > $(CI_LOGS)/$*.log 2>&1; \
	    echo $$? $$(( $$(date +%s) - start )) > $(CI_LOGS)/$*.status
	@read status seconds < $(CI_LOGS)/$*.status; \
	grep -E '$(CI_RESULTS)' $(CI_LOGS)/$*.log; \
	if [ $$status -eq 0 ]; then result=PASS; else result=FAIL; tail -20 $(CI_LOGS)/$*.log; fi; \
	echo "ci: $*: $$result in $$seconds s, log $(CI_LOGS)/$*.log"; \
	exit $$status

include flow/targets.mk
include flow/conversions.mk
include flow/bench_sources.mk
include flow/correlate.mk
include flow/keep_seq.mk
include flow/sa_rate.mk

include flow/handoff.mk
include flow/egress_rate.mk

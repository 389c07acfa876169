# Build of the afu block; stages and checks are in flow/flow.mk

include tools/tools.mk
include flow/flow.mk

SIGNOFF_OUT := build/signoff

# Function checks on the RTL: lock, design, bench, coverage and mutants
.PHONY: ci function docs-check
function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# Every document must parse as reStructuredText
docs-check:
	for doc in README.rst doc/*.rst flow/README.rst tools/README.rst runs/*.rst; do \
	    [ -f $$doc ] || continue; \
	    /usr/bin/python3 -m docutils --halt=warning $$doc /dev/null || exit 1; \
	done

ci: tools-check docs-check sram-models reset-x-rtl reset-gates check-scripts-fail function ci-place

include flow/targets.mk

include flow/handoff.mk

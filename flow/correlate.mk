# Flow and sign-off timers on one routed layout

# The layout, its flow extraction and the sign-off run that read it. CORRELATE_MODE names the flow's
# mode file (func_1062 for a layout of release 1.3) and CORRELATE_SIGNOFF_MODE sign-off's mode.
# CORRELATE_ENDS adds pairs of side and pin or port to the worst ends of both timers, such as
# "min egr_tready".
CORRELATE_DB ?= $(OUT_DIR)/final.odb
CORRELATE_SPEF ?= $(OUT_DIR)/final.spef
CORRELATE_RUN ?= $(SIGNOFF_REPORTS)/$(DESIGN)
CORRELATE_MODE ?= func
CORRELATE_SIGNOFF_MODE ?= func
CORRELATE_ENDS ?=
CORRELATE_LOGS ?= $(OUT_DIR)/correlate

# One session a corner, each timing the flow's extraction, sign-off's parasitics, and those with
# every gate input timed alone (flow/correlate.tcl)
.PHONY: correlate
correlate:
	$(call require,$(CORRELATE_DB),correlate)
	$(call require,$(CORRELATE_RUN)/timing/$(CORRELATE_SIGNOFF_MODE)/SS/sta.tsv,correlate)
	@mkdir -p $(CORRELATE_LOGS)
	@for pair in slow:SS fast:FF; do \
	    corner=$${pair%:*}; tag=$${pair#*:}; log=$(CORRELATE_LOGS)/correlate_$$tag.log; \
	    ROUTED_DB=$(CORRELATE_DB) ROUTED_SPEF=$(CORRELATE_SPEF) SIGNOFF_SPEF=$(CORRELATE_RUN)/parasitics/$$tag.spef \
	        SIGNOFF_TIMING=$(CORRELATE_RUN)/timing/$(CORRELATE_SIGNOFF_MODE)/$$tag CORRELATE_LOGS=$(CORRELATE_LOGS) \
	        CORRELATE_ENDS='$(CORRELATE_ENDS)' CORNERS=$$corner TIMING_MODES=$(CORRELATE_MODE) \
	        $(call run_stage,flow/correlate.tcl,$$log) || exit 1; \
	    grep '^correlate' $$log | grep -v ': stage '; \
	done

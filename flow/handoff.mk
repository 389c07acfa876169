# Hand-off views for the NIC top level, and the whole sign-off of the final layout

HANDOFF_DIR ?= $(OUT_DIR)/handoff
HANDOFF_WORK = $(OUT_DIR)/handoff_work
FINAL_DB = $(OUT_DIR)/final.odb
VIEW = $(HANDOFF_DIR)/$(DESIGN)

# Sign-off runs that feed the views
FULL_RUN = $(dir $(WORKLOAD_REPORT))
SHIFT_RUN = $(dir $(SHIFT_REPORT))

HANDOFF_COPIES := $(foreach type,odb def gds v,$(VIEW).$(type))
HANDOFF_SDC := $(foreach mode,$(MODES),$(VIEW)_$(mode).sdc)
HANDOFF_VIEWS := $(HANDOFF_COPIES) $(VIEW).lef $(HANDOFF_SDC) $(VIEW)_SS.spef $(VIEW)_FF.spef \
    $(VIEW)_SS.lib $(VIEW)_FF.lib $(VIEW)_scan_chains.json

.PHONY: handoff handoff-ir-full handoff-ir-shift signoff signoff-full

handoff: $(HANDOFF_VIEWS) handoff-ir-full handoff-ir-shift
	@echo "handoff: views in $(HANDOFF_DIR)"

$(OUT_DIR)/final.odb $(OUT_DIR)/final.v: $(OUT_DIR)/final.def ;

# Database, layout and netlist
$(HANDOFF_COPIES): $(VIEW).%: $(OUT_DIR)/final.%
	@mkdir -p $(@D)
	cp $< $@

# Abstract, constraints as read, and the flow's own extraction
$(VIEW).lef $(HANDOFF_SDC) $(HANDOFF_WORK)/extracted.spef &: $(OUT_DIR)/final.def flow/handoff.tcl $(LAYOUT_COMMON)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	FINAL_DB=$(FINAL_DB) HANDOFF_DIR=$(HANDOFF_DIR) EXTRACTED_SPEF=$(HANDOFF_WORK)/extracted.spef CORNERS=slow \
	    TIMING_MODES="$(MODES)" $(call run_stage,flow/handoff.tcl,$(HANDOFF_WORK)/handoff.log)

# Parasitics
# sign-off's own extraction is taken where its full run is newer than the final DEF, and the flow's
# otherwise. ASAP7's rules have one model, so SS and FF hold the same wires either way.
$(VIEW)_%.spef: $(HANDOFF_WORK)/extracted.spef $(wildcard $(FULL_RUN)parasitics/*.spef)
	@if [ $(FULL_RUN)parasitics/$*.spef -nt $(OUT_DIR)/final.def ]; then source=$(FULL_RUN)parasitics/$*.spef; \
	else source=$<; fi; cp $$source $@; echo "handoff: $(@F) from $$source"

# Timing models, one session a corner
# The model's SDC is func.sdc without set_driving_cell. write_timing_model would otherwise add the
# clock port's driver to every arc, and the top level would read hold about 25 ps too good.
MODEL_CORNER_SS := slow
MODEL_CORNER_FF := fast
$(HANDOFF_WORK)/model.sdc: constraints/func.sdc $(SDC_FILES) scripts/model_sdc.py
	@mkdir -p $(@D)
	python3 scripts/model_sdc.py constraints/func.sdc $@

$(VIEW)_%.lib: $(VIEW)_%.spef $(HANDOFF_WORK)/model.sdc $(OUT_DIR)/final.def flow/timing_model.tcl $(LAYOUT_COMMON)
	FINAL_DB=$(FINAL_DB) SDC=$(HANDOFF_WORK)/model.sdc CORNERS=$(MODEL_CORNER_$*) SPEF=$< MODEL=$@ \
	    MODEL_NAME=$(DESIGN)_$* $(call run_stage,flow/timing_model.tcl,$(HANDOFF_WORK)/timing_model_$*.log)
	grep -h '^timing model' $(HANDOFF_WORK)/timing_model_$*.log

# Chain and group definitions, checked as they are written
$(VIEW)_scan_chains.json: $(OUT_DIR)/final.def scripts/scan_chains.tcl scripts/clock_trace.tcl scripts/check_scan_chains.py
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory scan-chains CHECK_DB=$(FINAL_DB) SCAN_CHAINS=$@ CHECK_LOGS=$(HANDOFF_WORK)

# IR maps at full load and in shift
# A run whose report.json names another final DEF, by content, belongs to another layout and fails
# the hand-off. The DEF as the run named it is IR_LAYOUT.
IR_SUPPLY_VOLTS := 0.7
IR_FULL_SCALE_MV := 21
IR_LAYOUT ?= $(OUT_DIR)/final.def

# ir_maps(run, folder)
define ir_maps
	@mkdir -p $(HANDOFF_DIR)/ir && rm -f $(HANDOFF_DIR)/ir/$(DESIGN)_$(1)_*
	@layout=$$(sha256sum $(IR_LAYOUT) | cut -d' ' -f1); \
	read=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1])).get("inputs", {}).get(sys.argv[2], "none"))' \
	    $(2)report.json $(IR_LAYOUT)) || { echo "ir map: $(1): FAIL, cannot read $(2)report.json"; exit 1; }; \
	[ -n "$$layout" ] && [ "$$read" = "$$layout" ] || \
	    { echo "ir map: $(1): FAIL, $(2)report.json read $(IR_LAYOUT) as $$read, not $$layout"; exit 1; }
	@set -- $(2)ir/*.voltage.csv; \
	[ -f "$$1" ] || { echo "ir map: $(1): FAIL, no voltage files in $(2)ir"; exit 1; }; \
	for csv; do \
	    net=$$(basename $$csv .voltage.csv); \
	    cp $$csv $(HANDOFF_DIR)/ir/$(DESIGN)_$(1)_$$net.voltage.csv; \
	    python3 scripts/ir_map.py $$csv $(HANDOFF_DIR)/ir/$(DESIGN)_$(1)_$$net.png --label "$(1) $$net" \
	        --supply $(IR_SUPPLY_VOLTS) --full-scale-mv $(IR_FULL_SCALE_MV) || exit 1; \
	done
endef

handoff-ir-full: $(IR_LAYOUT)
	$(call ir_maps,full,$(FULL_RUN))

handoff-ir-shift: $(IR_LAYOUT)
	$(call ir_maps,shift,$(SHIFT_RUN))

# Sign-off from the sources
# Every step runs even when one before it fails, and the last line counts the failures. The full
# run comes first, because the variant runs, the power checks and the hand-off read its results.
# floorplan-check reads the placed database, which is what it was written for: on the routed one it
# would count the fill as cells.
SIGNOFF_JOBS := 4
FINAL_CHECKS := CHECK_DB=$(FINAL_DB) CHECK_NETLIST=$(OUT_DIR)/final.v CLOCK_SPEF=$(VIEW)_CORNER.spef
SIGNOFF_STEPS := signoff-full idle-power-run shift-ir-run handoff scan-chains cell-usage clock-tree scan-flush placed-cells \
    idle-power shift-ir floorplan-check

signoff-full:
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) --record --out $(FULL_RUN)

signoff: $(OUT_DIR)/final.gds signoff/power_sources.toml
	@failed=; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "signoff: $$step"; \
	    $(MAKE) --no-print-directory -k $$step $(FINAL_CHECKS) || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL, $$(echo $$failed | wc -w) of $(words $(SIGNOFF_STEPS)) steps:$$failed"; exit 1; fi; \
	echo "signoff: PASS, $(words $(SIGNOFF_STEPS)) steps"

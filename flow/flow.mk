# Stages of the afu layout, from RTL to a placed database

DESIGN := afu
OUT_DIR ?= build/$(DESIGN)
THREADS := 8
export THREADS OUT_DIR

RTL_DIR ?= rtl
RTL_FILES ?= $(RTL_DIR)/afu_pkg.sv $(filter-out $(RTL_DIR)/afu_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
MODES := func shift capture mbist
SDC_FILES := $(wildcard constraints/*.sdc)
# Synthesis and repair work on the memory test constraints, which time every functional path and
# the MBIST controller's paths into the macros as well.
export SDC := constraints/mbist.sdc

LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
EQUIVALENCE_LIBS = $(foreach vt,L R SL,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib*)))
MACRO_LIBS = $(foreach macro,fakeram7_64x256 fakeram_256x128 fakeram7_128x64,$(LIB_DIR)/$(macro).lib)

# Floorplan, derived in flow/README.rst
export CORE_WIDTH ?= 306.18
export CORE_HEIGHT ?= 191.43
export CORE_MARGIN ?= 5.13
export MACRO_CHANNEL ?= 10.0
export MACRO_PAIR_GAP ?= 4.0
export MACRO_EDGE_GAP ?= 12.0
export MACRO_HALO ?= 2.0
FLOORPLAN_SETTINGS = CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT) CORE_MARGIN=$(CORE_MARGIN) \
    MACRO_CHANNEL=$(MACRO_CHANNEL) MACRO_PAIR_GAP=$(MACRO_PAIR_GAP) MACRO_EDGE_GAP=$(MACRO_EDGE_GAP) \
    MACRO_HALO=$(MACRO_HALO)

# Placement and repair
export PLACE_DENSITY ?= 0.62
export UTILIZATION_MAX ?= 0.60
export SLVT_SHARE_MAX ?= 0.28

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn scan place placed ci-place floorplan-check early report image clean FORCE

all: placed
synth: $(OUT_DIR)/synth.v
floorplan: $(OUT_DIR)/floorplan.odb
pdn: $(OUT_DIR)/pdn.odb
scan: $(OUT_DIR)/scan.odb
place: $(OUT_DIR)/global.odb
placed: $(OUT_DIR)/placed.def

# Content stamps
# A stage depends on the hash of its inputs and settings, not on their dates. STAGE.inputs is
# rewritten only when that hash changes, so a stage is redone only for a real change.
define hash_inputs
	@mkdir -p $(OUT_DIR)
	@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# run_stage(script, log)
define run_stage
	$(LAYOUT) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

LAYOUT_COMMON = flow/setup.tcl $(SDC_FILES) $(LAYOUT_TOOL_FILES)

# Synthesis
$(OUT_DIR)/synth.inputs: $(RTL_FILES) $(SDC_FILES) $(LAYOUT_TOOL_FILES) FORCE
	$(call hash_inputs,$(RTL_FILES))

$(OUT_DIR)/synth.v: $(OUT_DIR)/synth.inputs
	rm -rf $(OUT_DIR)/synth_stages
	$(call synthesize,$(OUT_DIR),$(SDC),$(RTL_FILES)) > $(OUT_DIR)/synth.log 2>&1 \
	    || { tail -30 $(OUT_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|Chip area' $(OUT_DIR)/synth.log

# Floorplan
$(OUT_DIR)/floorplan.inputs: $(OUT_DIR)/synth.v flow/floorplan.tcl $(LAYOUT_COMMON) FORCE
	$(call hash_inputs,$(FLOORPLAN_SETTINGS))

$(OUT_DIR)/floorplan.odb: $(OUT_DIR)/floorplan.inputs
	NETLIST=$(OUT_DIR)/synth.v $(call run_stage,flow/floorplan.tcl,$(OUT_DIR)/floorplan.log)

# Power grid
$(OUT_DIR)/pdn.inputs: $(OUT_DIR)/floorplan.odb flow/pdn.tcl $(LAYOUT_COMMON) FORCE
	$(call hash_inputs,MACRO_HALO=$(MACRO_HALO))

$(OUT_DIR)/pdn.odb: $(OUT_DIR)/pdn.inputs
	$(call run_stage,flow/pdn.tcl,$(OUT_DIR)/pdn.log)

# Scan flop swap
$(OUT_DIR)/scan.inputs: $(OUT_DIR)/pdn.odb flow/scan_swap.tcl $(LAYOUT_COMMON) FORCE
	$(call hash_inputs,)

$(OUT_DIR)/scan.odb: $(OUT_DIR)/scan.inputs
	$(call run_stage,flow/scan_swap.tcl,$(OUT_DIR)/scan.log)

# Global placement and scan chains
$(OUT_DIR)/global.inputs: $(OUT_DIR)/scan.odb flow/place.tcl $(LAYOUT_COMMON) FORCE
	$(call hash_inputs,PLACE_DENSITY=$(PLACE_DENSITY))

$(OUT_DIR)/global.odb: $(OUT_DIR)/global.inputs
	$(call run_stage,flow/place.tcl,$(OUT_DIR)/global.log)

# Timing repair and detailed placement
$(OUT_DIR)/placed.inputs: $(OUT_DIR)/global.odb flow/repair.tcl $(LAYOUT_COMMON) FORCE
	$(call hash_inputs,)

$(OUT_DIR)/placed.def: $(OUT_DIR)/placed.inputs
	$(call run_stage,flow/repair.tcl,$(OUT_DIR)/placed.log)

# Checks for CI
# The timer only warns of a constraint whose object is missing or whose path list is empty.
UNMATCHED := STA-036[0-9]|STA-0471|not found
$(OUT_DIR)/checks.ok: $(OUT_DIR)/global.odb flow/checks.tcl
	for mode in $(MODES); do \
	    log=$(OUT_DIR)/checks_$$mode.log; \
	    MODE=$$mode SDC=constraints/$$mode.sdc $(call run_stage,flow/checks.tcl,$$log) || exit 1; \
	    grep -h '^check:' $$log; \
	    if grep -E '$(UNMATCHED)' $$log; then echo "check: $$mode: a constraint matches nothing"; exit 1; fi; \
	done
	touch $@

$(OUT_DIR)/equivalence.ok: $(OUT_DIR)/global.odb
	$(call prove_equivalence,$(RTL_FILES),$(OUT_DIR)/global.v,$(OUT_DIR)/synth_stages)
	touch $@

early: $(OUT_DIR)/placed.def
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(OUT_DIR)/placed.def --out build/signoff/$(DESIGN).early

floorplan-check: $(OUT_DIR)/placed.def
	$(LAYOUT) scripts/check_floorplan.tcl > $(OUT_DIR)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(floorplan|core|scan chains)' $(OUT_DIR)/check_floorplan.log; exit $$status

ci-place: $(OUT_DIR)/checks.ok $(OUT_DIR)/equivalence.ok floorplan-check early

# Reports
report: $(OUT_DIR)/placed.def
	for mode in $(MODES); do \
	    MODE=$$mode SDC=constraints/$$mode.sdc $(call run_stage,flow/report.tcl,$(OUT_DIR)/report_$$mode.log) || exit 1; \
	    grep -h '^mode' $(OUT_DIR)/report_$$mode.log; \
	done

image: $(OUT_DIR)/placed.def
	$(VIEWER) flow/image.tcl

clean:
	rm -rf $(OUT_DIR)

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

# Floorplan of release 1.1, derived in the Plan ("RTL freeze of release 1.1"). Release 1.0 had
# 305.37 x 190.89, derived in flow/README.rst.
export CORE_WIDTH ?= 291.168
export CORE_HEIGHT ?= 181.98
export CORE_MARGIN ?= 5.13
export MACRO_CHANNEL ?= 10.0
export FIFO_CHANNEL ?= 16.0
export MACRO_PAIR_GAP ?= 4.0
export MACRO_EDGE_GAP ?= 12.0
export MACRO_HALO ?= 2.0
# Release 1.3's pins, places and order (signoff/release_1_3_pins.def, written by scripts/pins_def.py
# from its final DEF), which release 2.0 keeps
export PIN_DEF ?= signoff/release_1_3_pins.def
FLOORPLAN_SETTINGS = PIN_DEF=$(PIN_DEF) CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT) CORE_MARGIN=$(CORE_MARGIN) \
    MACRO_CHANNEL=$(MACRO_CHANNEL) FIFO_CHANNEL=$(FIFO_CHANNEL) MACRO_PAIR_GAP=$(MACRO_PAIR_GAP) MACRO_EDGE_GAP=$(MACRO_EDGE_GAP) \
    MACRO_HALO=$(MACRO_HALO)

# Placement and repair
export PLACE_DENSITY ?= 0.40
# The outputs' driver, the cell that the specification's limits give the outside as every input's
# driver, for the 4 fF load of the SDC and a top-level route (Integration, "Port drivers")
export PORT_BUFFER ?= BUFx4_ASAP7_75t_R
export UTILIZATION_MAX ?= 0.60
export SLVT_SHARE_MAX ?= 0.28
# Spare clusters on a grid of this pitch (um), and more over the control logic, up to this share of
# the standard-cell area. The set-up unit and the SA table take this many large clusters in place
# of their share, derived in the Plan ("Spare cells of release 2.0").
export SPARE_SHARE ?= 0.01
export SPARE_PITCH ?= 30
export SPARE_SETUP_CLUSTERS ?= 13
export SPARE_TABLE_CLUSTERS ?= 20

# Clock trees, routing and the final files
export CLOCK_SLEW ?= 44
# No skew on purpose. With the stage gates, a limit of 30 ps sat below the builder's own reserve of
# 75 ps, so it did not bind, and the tree spent skew and 110 ps of latency that hold repair then paid
# for (run 24).
export CLOCK_SKEW ?= 0
export HOLD_MARGIN ?= 20
export HOLD_SETUP_MARGIN ?= 40
# Delay cells that hold repair may use (flow/setup.tcl)
export HOLD_DELAY_CELLS ?= HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export MACRO_CLOCK_LEAD ?= 90
export CLOCK_BUFFER_DISTANCE ?= 60
export MACRO_CLOCK_HOP ?= 50
export CLOCK_TREE_SLEW ?= 44
# Registers that capture an input more than PORT_SKEW_EARLY ps ahead of the mean arrival, on a path
# with less than PORT_SKEW_SLACK ps of setup at placement, get a clock buffer of their own if the
# paths they start have PORT_SKEW_LAUNCH ps (flow/port_skew.tcl).
export PORT_SKEW_SLACK ?= 60
export PORT_SKEW_EARLY ?= 8
export PORT_SKEW_LAUNCH ?= 80
export PORT_SKEW_BUFFER ?= BUFx4f_ASAP7_75t_L
CLOCK_SETTINGS = PORT_SKEW_SLACK=$(PORT_SKEW_SLACK) PORT_SKEW_EARLY=$(PORT_SKEW_EARLY) PORT_SKEW_LAUNCH=$(PORT_SKEW_LAUNCH) \
    PORT_SKEW_BUFFER=$(PORT_SKEW_BUFFER) CLOCK_SLEW=$(CLOCK_SLEW) CLOCK_SKEW=$(CLOCK_SKEW) HOLD_MARGIN=$(HOLD_MARGIN) \
    HOLD_SETUP_MARGIN=$(HOLD_SETUP_MARGIN) MACRO_CLOCK_LEAD=$(MACRO_CLOCK_LEAD) \
    CLOCK_BUFFER_DISTANCE=$(CLOCK_BUFFER_DISTANCE) MACRO_CLOCK_HOP=$(MACRO_CLOCK_HOP) \
    CLOCK_TREE_SLEW=$(CLOCK_TREE_SLEW) HOLD_DELAY_CELLS="$(HOLD_DELAY_CELLS)"
export ROUTE_ADJUSTMENT ?= 0.25
# From the clock tree on, every stage times the three modes that hold all paths at both corners.
# The functional mode is the memory test mode less the MBIST paths, so it needs no scenes of its own.
ROUTED_TIMING = CORNERS="slow fast" TIMING_MODES="mbist shift capture"
# The final report adds the functional mode, which sign-off times apart from the memory test mode.
FINAL_TIMING = CORNERS="slow fast" TIMING_MODES="func mbist shift capture"
# The ECO times what the final report times, at SS and FF. Hold at TT, which sign-off checks too,
# lies above that at FF on every end so far (+22.5 ps in run 25).
ECO_TIMING = CORNERS="slow fast" TIMING_MODES="func mbist shift capture"

# Timing ECO on the routed layout
# The ECO is the stage between routing and the final files: it closes what routing left, and the
# final files are written from its database. Its margins are sign-off's aims for release 2.0 (+24 ps
# of setup at SS, +15 ps of hold at FF) and the guards of flow/README.rst, "Timer correlation":
# 12 ps where the flow reads setup above sign-off (egress outputs), 4.1 ps for hold, and 3 ps for
# the ends that repair leaves just under its margin.
ECO_DB ?= $(OUT_DIR)/route.odb
export ECO_SETUP_MARGIN ?= 39
# Hold repair may take setup down to the aim and its guard.
export ECO_HOLD_SETUP_MARGIN ?= 36
# A hold end that repair leaves under the margin gets this buffer on the input pin of its path
# nearest the end that has the setup margin and ECO_HOLD_PIN_SETUP ps more for the buffer at SS.
export ECO_HOLD_PIN_CELL ?= BUFx2_ASAP7_75t_R
export ECO_HOLD_PIN_SETUP ?= 40
export ECO_HOLD_MARGIN ?= 20

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn scan place placed ci-place floorplan-check early report image clean FORCE
.PHONY: cts route final gds sources final-image layout-picture signoff-timing eco eco-gds eco-layout

all: placed
synth: $(OUT_DIR)/synth.v
floorplan: $(OUT_DIR)/floorplan.odb
pdn: $(OUT_DIR)/pdn.odb
scan: $(OUT_DIR)/scan.odb
place: $(OUT_DIR)/global.odb
placed: $(OUT_DIR)/placed.def
cts: $(OUT_DIR)/cts.odb
route: $(OUT_DIR)/route.odb
final: $(OUT_DIR)/final.def
gds: $(OUT_DIR)/final.gds
eco: $(OUT_DIR)/eco.odb
eco-gds: $(OUT_DIR)/eco.gds
sources: signoff/power_sources.toml

# Content stamps
# A stage depends on the hash of its inputs and settings, not on their dates. STAGE.inputs is
# rewritten only when that hash changes, so a stage is redone only for a real change. The output
# folder's own name is left out, so that a copy of a folder goes on from where the copy stood.
define hash_inputs
	@mkdir -p $(OUT_DIR)
	@{ sha256sum $(filter-out FORCE,$^) | sed 's| $(OUT_DIR)/| OUT_DIR/|'; printf '%s\n' $(1); } > $@.new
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
$(OUT_DIR)/floorplan.inputs: $(OUT_DIR)/synth.v flow/floorplan.tcl $(PIN_DEF) $(LAYOUT_COMMON) FORCE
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
$(OUT_DIR)/placed.inputs: $(OUT_DIR)/global.odb flow/repair.tcl flow/spares.tcl $(LAYOUT_COMMON) FORCE
	$(call hash_inputs,SPARE_SHARE=$(SPARE_SHARE) SPARE_PITCH=$(SPARE_PITCH) SPARE_SETUP_CLUSTERS=$(SPARE_SETUP_CLUSTERS) SPARE_TABLE_CLUSTERS=$(SPARE_TABLE_CLUSTERS) PORT_BUFFER=$(PORT_BUFFER))

$(OUT_DIR)/placed.def: $(OUT_DIR)/placed.inputs
	$(call run_stage,flow/repair.tcl,$(OUT_DIR)/placed.log)

$(OUT_DIR)/placed.odb: $(OUT_DIR)/placed.def ;

# Clock trees, setup and hold repair
$(OUT_DIR)/cts.inputs: $(OUT_DIR)/placed.odb flow/cts.tcl flow/clock_slew.tcl flow/port_skew.tcl flow/chain_ends.tcl $(LAYOUT_COMMON) FORCE
	$(call hash_inputs,$(CLOCK_SETTINGS))

$(OUT_DIR)/cts.odb: $(OUT_DIR)/cts.inputs
	$(ROUTED_TIMING) $(call run_stage,flow/cts.tcl,$(OUT_DIR)/cts.log)
	grep -E '^(scene|macro clock)' $(OUT_DIR)/cts.log

# Global and detailed routing, fill
$(OUT_DIR)/route.inputs: $(OUT_DIR)/cts.odb flow/route.tcl $(LAYOUT_COMMON) FORCE
	$(call hash_inputs,ROUTE_ADJUSTMENT=$(ROUTE_ADJUSTMENT) HOLD_MARGIN=$(HOLD_MARGIN) HOLD_SETUP_MARGIN=$(HOLD_SETUP_MARGIN) HOLD_DELAY_CELLS="$(HOLD_DELAY_CELLS)")

$(OUT_DIR)/route.odb: $(OUT_DIR)/route.inputs
	$(ROUTED_TIMING) $(call run_stage,flow/route.tcl,$(OUT_DIR)/route.log)
	grep -E '^scene|GRT-0(096|101|103|115)|DRT-0(199|267)|Total wire' $(OUT_DIR)/route.log

# Final files and timing on extracted wires
$(OUT_DIR)/final.inputs: $(OUT_DIR)/eco.odb flow/final.tcl $(LAYOUT_COMMON) FORCE
	$(call hash_inputs,)

$(OUT_DIR)/final.def: $(OUT_DIR)/final.inputs
	$(FINAL_TIMING) $(call run_stage,flow/final.tcl,$(OUT_DIR)/final.log)
	grep -E '^(scene|final)' $(OUT_DIR)/final.log

# Timing ECO on the routed layout
# The parasitics of the database come from a session of their own (flow/extract.tcl).
$(OUT_DIR)/eco.inputs: $(ECO_DB) flow/eco.tcl flow/extract.tcl flow/load_routed.tcl $(LAYOUT_COMMON) FORCE
	$(call hash_inputs,ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_SETUP_MARGIN=$(ECO_HOLD_SETUP_MARGIN) ECO_HOLD_PIN_CELL=$(ECO_HOLD_PIN_CELL) ECO_HOLD_PIN_SETUP=$(ECO_HOLD_PIN_SETUP) HOLD_DELAY_CELLS="$(HOLD_DELAY_CELLS)" $(ECO_TIMING))

$(OUT_DIR)/eco.odb: $(OUT_DIR)/eco.inputs
	EXTRACT_DB=$(ECO_DB) EXTRACT_SPEF=$(OUT_DIR)/eco_input.spef \
	    $(call run_stage,flow/extract.tcl,$(OUT_DIR)/eco_extract.log)
	ROUTED_DB=$(ECO_DB) ROUTED_SPEF=$(OUT_DIR)/eco_input.spef $(ECO_TIMING) $(call run_stage,flow/eco.tcl,$(OUT_DIR)/eco.log)
	grep '^eco:' $(OUT_DIR)/eco.log

$(OUT_DIR)/eco.def $(OUT_DIR)/eco.v $(OUT_DIR)/eco.json: $(OUT_DIR)/eco.odb ;

$(OUT_DIR)/final.gds $(OUT_DIR)/eco.gds: $(OUT_DIR)/%.gds: $(OUT_DIR)/%.def flow/stream.py
	$(STREAM) -r flow/stream.py -rd platform=$(PLATFORM_DIR) -rd def_file=$< -rd gds_file=$@ -rd top=$(DESIGN) \
	    > $(@:.gds=_stream.log) 2>&1 || { tail -20 $(@:.gds=_stream.log); exit 1; }
	grep '^stream' $(@:.gds=_stream.log)

# The ECO's layout under the final names, for sign-off (-D layout=$(ECO_LAYOUT)) and the project checks
ECO_LAYOUT = $(OUT_DIR)/eco_layout
eco-layout: $(OUT_DIR)/eco.gds
	mkdir -p $(ECO_LAYOUT)
	for type in odb def v gds; do ln -f $(OUT_DIR)/eco.$$type $(ECO_LAYOUT)/final.$$type; done
	ln -f $(OUT_DIR)/synth.v $(ECO_LAYOUT)/synth.v

# Supply feed points of the bumps, for the [power] table of signoff/$(DESIGN).toml
# The mesh is made by the power grid stage and routing leaves it alone, so the placed DEF gives the
# same points as the final one, and the estimate before routing can use them.
signoff/power_sources.toml: $(OUT_DIR)/placed.def scripts/power_sources.py
	python3 scripts/power_sources.py $< > $@

IMAGE_RESOLUTION ?= 0.2
final-image: $(OUT_DIR)/final.def
	IMAGE_DEF=$(OUT_DIR)/final.def IMAGE=$(OUT_DIR)/final.png IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) \
	    $(VIEWER) flow/image.tcl

# The floorplan picture in runs/, 800 pixels wide in 256 colours
# It is drawn at 0.2 um a pixel and then reduced, because the viewer leaves out cells that are smaller
# than a pixel. The viewer exits 0 when it can't write a picture, so the old ones are removed first.
# The picture tool's date chunks are stripped, so that the same layout always gives the same file.
layout-picture: $(OUT_DIR)/final.def
	rm -f $(OUT_DIR)/layout.png $(OUT_DIR)/layout_pins.png
	IMAGE_VIEW=floorplan IMAGE_DEF=$(OUT_DIR)/final.def IMAGE=$(OUT_DIR)/layout.png IMAGE_RESOLUTION=0.2 \
	    $(VIEWER) flow/image.tcl
	$(PICTURE) $(OUT_DIR)/layout.png \( $(OUT_DIR)/layout_pins.png -transparent black \) -composite \
	    -resize 800x -colors 256 -strip runs/layout.png

# Static drop before routing, with estimated power (flow/ir_estimate.tcl)
# The bump feed points are those of the committed signoff/power_sources.toml (make sources, from
# the placed DEF); they follow the die and the mesh, not the cells.
IR_DB ?= $(OUT_DIR)/cts.odb
IR_ACTIVITY ?= 0.2
IR_SOURCE_SIZE ?= 1.4
.PHONY: ir-estimate
ir-estimate: $(IR_DB)
	IR_DB=$(IR_DB) CORNERS=typical SDC=constraints/func.sdc IR_ACTIVITY=$(IR_ACTIVITY) \
	    IR_SOURCES=signoff/power_sources.toml IR_SOURCE_SIZE=$(IR_SOURCE_SIZE) \
	    $(call run_stage,flow/ir_estimate.tcl,$(OUT_DIR)/ir_estimate.log)
	grep -E '^(Total   |Net  |Percentage drop|ir estimate)' $(OUT_DIR)/ir_estimate.log

# The global router's congestion map in runs/, beside the layout picture
# It draws the last global route's report (route.log names its totals) over the die, with the macros.
CONGESTION_REPORT ?= $(OUT_DIR)/congestion.rpt
CONGESTION_DEF ?= $(OUT_DIR)/final.def
CONGESTION_PICTURE ?= runs/congestion.png
.PHONY: congestion-picture
congestion-picture:
	python3 scripts/congestion_map.py $(CONGESTION_REPORT) $(CONGESTION_DEF) $(CONGESTION_PICTURE) \
	    $(foreach macro,fakeram7_64x256 fakeram_256x128 fakeram7_128x64,--lef $(PLATFORM_DIR)/lef/$(macro).lef) \
	    --bin 2 --scale 3 --full-scale 10

# Sign-off timing of the final layout
signoff-timing: $(OUT_DIR)/final.def
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only slack,electrical,clocks --out build/signoff/timing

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
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(OUT_DIR)/placed.def --out build/signoff/$(DESIGN).early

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

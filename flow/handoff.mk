# Hand-off views for the NIC top level, and the whole sign-off of the final layout

HANDOFF_DIR ?= $(OUT_DIR)/handoff
HANDOFF_WORK = $(OUT_DIR)/handoff_work
FINAL_DB = $(OUT_DIR)/final.odb
VIEW = $(HANDOFF_DIR)/$(DESIGN)

# Sign-off runs that feed the views
# A run belongs to this layout when its report.json names the final DEF with the same content. The
# DEF as the runs named it is IR_LAYOUT.
FULL_RUN = $(dir $(WORKLOAD_REPORT))
SHIFT_RUN = $(dir $(SHIFT_REPORT))
IR_LAYOUT ?= $(OUT_DIR)/final.def
run_layout = python3 -c 'import json, sys; print(json.load(open(sys.argv[1])).get("inputs", {}).get(sys.argv[2], "none"))' \
    $(1)report.json $(IR_LAYOUT)

HANDOFF_COPIES := $(foreach type,odb def gds v,$(VIEW).$(type))
HANDOFF_SDC := $(foreach corner,SS FF,$(foreach mode,$(MODES),$(VIEW)_$(mode)_$(corner).sdc))
PIN_SDC := $(foreach mode,$(MODES),$(HANDOFF_WORK)/pins_$(mode).sdc)
HANDOFF_VIEWS := $(HANDOFF_COPIES) $(VIEW).lef $(VIEW)_pg.v $(HANDOFF_SDC) $(VIEW)_SS.spef $(VIEW)_FF.spef \
    $(VIEW)_SS.lib $(VIEW)_FF.lib $(VIEW)_scan_chains.json $(VIEW)_scan_test.json $(VIEW)_spares.csv
HANDOFF_CHECKS := $(foreach check,gds pg_netlist sdc,$(HANDOFF_WORK)/$(check).ok)

.PHONY: handoff handoff-ir-full handoff-ir-shift handoff-compare handoff-compare-signoff handoff-tables handoff-checks-fail \
    signoff signoff-steps signoff-full signoff-1062

handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS) handoff-ir-full handoff-ir-shift
	@echo "handoff: views in $(HANDOFF_DIR)"

$(OUT_DIR)/final.odb $(OUT_DIR)/final.v: $(OUT_DIR)/final.def ;

# Database, layout and netlist
$(HANDOFF_COPIES): $(VIEW).%: $(OUT_DIR)/final.%
	@mkdir -p $(@D)
	cp $< $@

# The fakerams have no layout in the PDK, so the GDS only names them.
$(HANDOFF_WORK)/gds.ok: $(VIEW).gds $(VIEW).def scripts/check_gds.py
	@mkdir -p $(@D)
	python3 scripts/check_gds.py $(VIEW).gds $(VIEW).def --empty 'fakeram*'
	touch $@

# Bump pads, from the same grid as the sign-off power sources
$(HANDOFF_WORK)/bump_pads.txt: $(OUT_DIR)/final.def scripts/bump_pads.py scripts/power_sources.py
	@mkdir -p $(@D)
	python3 scripts/bump_pads.py $< $@

# Abstract, netlist with supplies, and the flow's own extraction
$(VIEW).lef $(VIEW)_pg.v $(HANDOFF_WORK)/extracted.spef &: $(OUT_DIR)/final.def $(HANDOFF_WORK)/bump_pads.txt \
        flow/handoff.tcl $(LAYOUT_COMMON)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	FINAL_DB=$(FINAL_DB) HANDOFF_DIR=$(HANDOFF_DIR) EXTRACTED_SPEF=$(HANDOFF_WORK)/extracted.spef CORNERS=slow \
	    BUMP_PADS=$(HANDOFF_WORK)/bump_pads.txt $(call run_stage,flow/handoff.tcl,$(HANDOFF_WORK)/handoff.log)
	grep -h '^handoff' $(HANDOFF_WORK)/handoff.log

# Constraints as read, one session a corner
# Each port delay is a number that counts from the mean clock arrival at one corner, so every mode
# has a file for SS and one for FF. The pin frame holds the plain budgets from the clock pins, for
# the tester's windows and the model comparison.
CORNER_SS := slow
CORNER_FF := fast
$(foreach mode,$(MODES),$(VIEW)_$(mode)_%.sdc): $(VIEW)_%.spef $(OUT_DIR)/final.def flow/handoff_sdc.tcl $(LAYOUT_COMMON)
	FINAL_DB=$(FINAL_DB) SPEF=$< CORNERS=$(CORNER_$*) TIMING_MODES="$(MODES)" SDC_NAME=$(VIEW)_MODE_$*.sdc \
	    $(call run_stage,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/handoff_sdc_$*.log)
	grep -h '^handoff sdc' $(HANDOFF_WORK)/handoff_sdc_$*.log

$(PIN_SDC) &: $(OUT_DIR)/final.def flow/handoff_sdc.tcl $(LAYOUT_COMMON)
	@mkdir -p $(HANDOFF_WORK)
	FINAL_DB=$(FINAL_DB) PIN_FRAME=1 CORNERS=slow TIMING_MODES="$(MODES)" SDC_NAME=$(HANDOFF_WORK)/pins_MODE.sdc \
	    $(call run_stage,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/handoff_sdc_pins.log)
	grep -h '^handoff sdc' $(HANDOFF_WORK)/handoff_sdc_pins.log

$(HANDOFF_WORK)/pg_netlist.ok: $(VIEW)_pg.v $(VIEW).def scripts/check_pg_netlist.py
	python3 scripts/check_pg_netlist.py $(VIEW)_pg.v $(VIEW).def
	touch $@

# The mode files must read in a session that has never seen sign-off's SDC procedures.
$(HANDOFF_WORK)/sdc.ok: $(HANDOFF_SDC) $(VIEW).v flow/sdc_check.tcl
	NETLIST=$(VIEW).v SDC_FILES="$(HANDOFF_SDC)" $(call run_stage,flow/sdc_check.tcl,$(HANDOFF_WORK)/sdc_check.log)
	@grep -h '^sdc check' $(HANDOFF_WORK)/sdc_check.log
	@if grep -E '$(UNMATCHED)' $(HANDOFF_WORK)/sdc_check.log; then echo "sdc check: FAIL, a constraint matches nothing"; exit 1; fi
	touch $@

# Parasitics
# Sign-off's own extraction is taken when its full run read this layout, and the flow's otherwise.
# ASAP7's rules have one RC model, so SS and FF hold the same wires either way.
$(VIEW)_%.spef: $(HANDOFF_WORK)/extracted.spef $(IR_LAYOUT) $(wildcard $(FULL_RUN)report.json)
	@layout=$$(sha256sum $(IR_LAYOUT) | cut -d' ' -f1); read=$$($(call run_layout,$(FULL_RUN)) 2>/dev/null); \
	if [ "$$read" = "$$layout" ] && [ -f $(FULL_RUN)parasitics/$*.spef ]; then source=$(FULL_RUN)parasitics/$*.spef; \
	else source=$<; fi; cp $$source $@; echo "handoff: $(@F) from $$source"

# Timing models, one session a corner
# The model's SDC is func.sdc without set_driving_cell. write_timing_model would otherwise add the
# clock port's driver to every arc, and the top level would read hold about 25 ps too good.
$(HANDOFF_WORK)/model.sdc: constraints/func.sdc $(SDC_FILES) scripts/model_sdc.py
	@mkdir -p $(@D)
	python3 scripts/model_sdc.py constraints/func.sdc $@

$(VIEW)_%.lib: $(VIEW)_%.spef $(HANDOFF_WORK)/model.sdc $(OUT_DIR)/final.def flow/timing_model.tcl $(LAYOUT_COMMON)
	FINAL_DB=$(FINAL_DB) SDC=$(HANDOFF_WORK)/model.sdc CORNERS=$(CORNER_$*) SPEF=$< MODEL=$@ \
	    MODEL_NAME=$(DESIGN)_$* $(call run_stage,flow/timing_model.tcl,$(HANDOFF_WORK)/timing_model_$*.log)
	grep -h '^timing model' $(HANDOFF_WORK)/timing_model_$*.log

# Timing models against the routed block
# Run once for each new layout. Both sides time sample ports of every interface with port delays from
# the clock pin. The routed side also gives the margins at the port budgets of each corner and the
# hold between scan groups in capture. Its margins are set beside sign-off's worst slack on the same
# ports, from the full run or from the run whose report COMPARE_REPORT names, and
# handoff-compare-signoff prints that table again from the routed logs.
COMPARE_DIR = $(HANDOFF_WORK)/compare
COMPARE_REPORT ?= $(WORKLOAD_REPORT)
COMPARE_RUN = $(dir $(COMPARE_REPORT))
SAMPLE_PORTS := stream_in ing_tvalid stream_in ing_tdata[0] stream_in ing_tready \
    stream_out egr_tready stream_out egr_tdata[0] stream_out egr_tvalid \
    axi4_lite csr_awvalid axi4_lite csr_wdata[0] axi4_lite csr_rdata[0] axi4_lite csr_bvalid \
    scan scan_in[0] scan scan_in[15] scan scan_out[0] scan scan_out[15]
INTERFACES := stream_in ing_* stream_out egr_* axi4_lite csr_* scan {scan_in* scan_out*}
COMPARE_SETTINGS = SAMPLE_PORTS="$(SAMPLE_PORTS)" INTERFACES="$(INTERFACES)"

# signoff_ports(run): the routed margins beside the run's worst slack on the same ports
define signoff_ports
	@layout=$$(sha256sum $(IR_LAYOUT) | cut -d' ' -f1); \
	if [ ! -f $(1)report.json ]; then state="$(1)report.json is missing"; \
	elif [ "$$($(call run_layout,$(1)) 2>/dev/null)" = "$$layout" ]; then state=same; \
	else state="$(1)report.json does not give $(IR_LAYOUT) with this layout's hash"; fi; \
	python3 scripts/model_compare.py signoff $(1) "$$state" "$(INTERFACES)" $(COMPARE_DIR)/routed_SS.log $(COMPARE_DIR)/routed_FF.log
endef

handoff-compare: $(VIEW).lef $(VIEW)_SS.lib $(VIEW)_FF.lib $(VIEW)_SS.spef $(VIEW)_FF.spef $(VIEW)_func_SS.sdc $(VIEW)_func_FF.sdc \
        $(HANDOFF_WORK)/pins_func.sdc $(HANDOFF_WORK)/pins_capture.sdc $(VIEW).v scripts/model_compare.py flow/model_compare.tcl
	python3 scripts/model_compare.py prepare $(HANDOFF_WORK)/pins_func.sdc $(HANDOFF_WORK)/pins_capture.sdc $(VIEW).v $(COMPARE_DIR)
	for pair in slow:SS fast:FF; do \
	    corner=$${pair%:*}; tag=$${pair#*:}; \
	    CORNERS=$$corner FINAL_DB=$(FINAL_DB) SPEF=$(VIEW)_$$tag.spef PORTS_SDC=$(COMPARE_DIR)/ports_routed.sdc \
	        BUDGET_SDC=$(VIEW)_func_$$tag.sdc GROUPS_SDC=$(COMPARE_DIR)/groups.sdc $(COMPARE_SETTINGS) \
	        $(call run_stage,flow/model_compare.tcl,$(COMPARE_DIR)/routed_$$tag.log) || exit 1; \
	    CORNERS=$$corner MODEL_LIB=$(VIEW)_$$tag.lib MODEL_LEF=$(VIEW).lef WRAPPER=$(COMPARE_DIR)/wrapper.v \
	        PORTS_SDC=$(COMPARE_DIR)/ports_abstract.sdc $(COMPARE_SETTINGS) \
	        $(call run_stage,flow/model_compare.tcl,$(COMPARE_DIR)/model_$$tag.log) || exit 1; \
	done
	python3 scripts/model_compare.py table $(COMPARE_DIR)/routed_SS.log $(COMPARE_DIR)/routed_FF.log \
	    $(COMPARE_DIR)/model_SS.log $(COMPARE_DIR)/model_FF.log > $(COMPARE_DIR)/tables.rst
	@echo >> $(COMPARE_DIR)/tables.rst
	$(call signoff_ports,$(COMPARE_RUN)) >> $(COMPARE_DIR)/tables.rst
	cat $(COMPARE_DIR)/tables.rst

handoff-compare-signoff:
	$(call signoff_ports,$(COMPARE_RUN))

# Figure tables of the integration notes, from the views, the clock tree logs and the sign-off runs
handoff-tables:
	python3 scripts/handoff_tables.py --views $(HANDOFF_DIR) --work $(HANDOFF_WORK) --logs $(CHECK_LOGS) \
	    --full $(FULL_RUN) --shift $(SHIFT_RUN)

# Chain and group definitions, checked as they are written, and the tester's timing
$(VIEW)_scan_chains.json: $(OUT_DIR)/final.def scripts/scan_chains.tcl scripts/clock_trace.tcl scripts/check_scan_chains.py
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory scan-chains CHECK_DB=$(FINAL_DB) SCAN_CHAINS=$@ CHECK_LOGS=$(HANDOFF_WORK)

$(VIEW)_scan_test.json: $(VIEW)_scan_chains.json $(HANDOFF_WORK)/pins_shift.sdc $(HANDOFF_WORK)/pins_capture.sdc scripts/scan_test.py
	python3 scripts/scan_test.py $(VIEW)_scan_chains.json $(HANDOFF_WORK)/pins_shift.sdc $(HANDOFF_WORK)/pins_capture.sdc $@

# Spare cells for metal-only changes, checked as they are listed
$(VIEW)_spares.csv: $(OUT_DIR)/final.def scripts/spare_cells.tcl
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory spare-cells CHECK_DB=$(FINAL_DB) SPARES_LIST=$@ CHECK_LOGS=$(HANDOFF_WORK)

# IR maps at full load and in shift
# A run that read another layout fails the hand-off.
IR_SUPPLY_VOLTS := 0.7
IR_FULL_SCALE_MV := 21

# ir_maps(run, folder)
define ir_maps
	@mkdir -p $(HANDOFF_DIR)/ir && rm -f $(HANDOFF_DIR)/ir/$(DESIGN)_$(1)_*
	@layout=$$(sha256sum $(IR_LAYOUT) | cut -d' ' -f1); \
	read=$$($(call run_layout,$(2))) || { echo "ir map: $(1): FAIL, cannot read $(2)report.json"; exit 1; }; \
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
	$(call ir_maps,full,$(dir $(POWER_REPORT)))

handoff-ir-shift: $(IR_LAYOUT)
	$(call ir_maps,shift,$(SHIFT_RUN))

# Hand-off checks on their bad inputs
# They run under check-scripts-fail, with logs of their own, since that target clears its folder first.
HANDOFF_CASES = $(OUT_DIR)/handoff_cases

# handoff_expect(outcome, label, command)
define handoff_expect
	@if $(3) > $(HANDOFF_CASES)/$(2).log 2>&1; then outcome=pass; else outcome=fail; fi; \
	if [ $$outcome = fail ] && ! grep -q FAIL $(HANDOFF_CASES)/$(2).log; then outcome="fail without a FAIL line"; fi; \
	if [ "$$outcome" = $(1) ]; then echo "handoff-checks-fail: $(2): $(1), as expected"; \
	else echo "handoff-checks-fail: $(2): FAIL, $$outcome, log $(HANDOFF_CASES)/$(2).log"; touch $(HANDOFF_CASES)/failed; fi
endef

check-scripts-fail: handoff-checks-fail
handoff-checks-fail:
	@rm -rf $(HANDOFF_CASES) && mkdir -p $(HANDOFF_CASES)
	@python3 tests/cases/gds_cases.py $(HANDOFF_CASES)/gds
	$(call handoff_expect,pass,gds-fixture,python3 scripts/check_gds.py $(HANDOFF_CASES)/gds/good.gds tests/cases/cell_usage_bad.def)
	$(call handoff_expect,fail,gds-dated,python3 scripts/check_gds.py $(HANDOFF_CASES)/gds/dated.gds tests/cases/cell_usage_bad.def)
	$(call handoff_expect,fail,gds-missing-cell,python3 scripts/check_gds.py $(HANDOFF_CASES)/gds/missing_cell.gds tests/cases/cell_usage_bad.def)
	$(call handoff_expect,pass,pg-netlist-fixture,python3 scripts/check_pg_netlist.py tests/cases/pg_netlist_good.v tests/cases/cell_usage_bad.def)
	$(call handoff_expect,fail,pg-netlist,python3 scripts/check_pg_netlist.py tests/cases/pg_netlist_bad.v tests/cases/cell_usage_bad.def)
	$(call handoff_expect,fail,bump-pads,python3 scripts/bump_pads.py tests/cases/cell_usage_bad.def $(HANDOFF_CASES)/bump_pads.txt)
	$(call handoff_expect,fail,scan-test,python3 scripts/scan_test.py tests/cases/scan_test_chains.json \
	    tests/cases/scan_test_shift_no_enable.sdc tests/cases/scan_test_capture.sdc $(HANDOFF_CASES)/scan_test.json)
	$(call handoff_expect,fail,model-sdc,python3 scripts/model_sdc.py tests/cases/model_sdc_no_driver.sdc $(HANDOFF_CASES)/model.sdc)
	$(call handoff_expect,fail,model-compare,python3 scripts/model_compare.py table tests/cases/model_compare_partial.log)
	$(call handoff_expect,fail,model-compare-reference,python3 scripts/model_compare.py prepare tests/cases/model_compare_reference_pin.sdc \
	    tests/cases/scan_test_capture.sdc tests/cases/sdc_check_netlist.v $(HANDOFF_CASES)/compare)
	$(call handoff_expect,fail,model-compare-ideal,python3 scripts/model_compare.py prepare tests/cases/model_compare_ideal_clock.sdc \
	    tests/cases/scan_test_capture.sdc tests/cases/sdc_check_netlist.v $(HANDOFF_CASES)/compare)
	$(call handoff_expect,fail,sdc-check,NETLIST=tests/cases/sdc_check_netlist.v SDC_FILES=tests/cases/sdc_check_signoff.sdc \
	    CORNERS=slow $(LAYOUT) flow/sdc_check.tcl)
	@test ! -f $(HANDOFF_CASES)/failed || { echo "handoff-checks-fail: FAIL"; exit 1; }
	@echo "handoff-checks-fail: PASS, every hand-off check fails on its bad input"

# Sign-off from the sources
# The steps run as a graph under make -j: each waits for the steps whose results it reads and for
# the step before it in its lane. A step records its result and ends without error, so that every
# step runs even when one that it reads has failed, and the table at the end counts the failures.
# floorplan-check reads the placed database, which is what it was written for: on the routed one it
# would count the fill as cells.
SIGNOFF_JOBS := 8
FINAL_CHECKS := CHECK_DB=$(FINAL_DB) CHECK_NETLIST=$(OUT_DIR)/final.v CLOCK_SPEF=$(VIEW)_CORNER.spef
# The steps that a sign-off of the block must run. signoff-steps refuses a list that lacks one,
# because a list cut short by make's expansion once ended a release run after two steps.
SIGNOFF_REQUIRED := signoff-full idle-power-run shift-ir-run signoff-1062 handoff handoff-compare scan-chains cell-usage \
    clock-tree scan-flush scan-capture placed-cells reset-x mbist-stuck-bit idle-power shift-ir area-breakdown floorplan-check \
    sa-rate-test
SIGNOFF_STEPS = $(SIGNOFF_REQUIRED)

signoff-full:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(FULL_RUN)

# Release 2.0's layout against release 1.3's limits, for the 200G ports, and the function checks at
# release 1.3's clock ratio, which the locked bench's early-read sweep needs
SIGNOFF_1062_OUT ?= $(SIGNOFF_REPORTS)/$(DESIGN).1062
signoff-1062:
	signoff run signoff/afu.toml -j $(SIGNOFF_JOBS) \
	    --only bench,coverage,mutants,gatesim,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions \
	    $(SIGNOFF_DEFINES) --out $(SIGNOFF_1062_OUT)

# Steps that read other steps' results
# No sign-off run reads another's folder: each exports the layout, extracts and builds its bench
# anew. The hand-off takes the full run's parasitics and the shift run's IR maps, handoff-compare
# and area-breakdown the full run's reports, and clock-tree the hand-off's SPEF files. idle-power
# and the full-load IR maps read the full run's power (POWER_REPORT).
signoff-step-handoff: signoff-step-signoff-full signoff-step-shift-ir-run
signoff-step-handoff-compare: signoff-step-handoff signoff-step-signoff-full
signoff-step-clock-tree: signoff-step-handoff
signoff-step-area-breakdown: signoff-step-signoff-full
signoff-step-idle-power: signoff-step-idle-power-run signoff-step-signoff-full
signoff-step-idle-power-run: signoff-step-signoff-full
signoff-step-shift-ir: signoff-step-shift-ir-run
# handoff, handoff-compare and floorplan-check each bring the layout's input stamps up to date. Two
# makes that rewrite one stamp at once can take it for changed and start a layout stage again.
signoff-step-floorplan-check: signoff-step-handoff-compare

# Thread and memory budget
# The steps of a lane run one after another and the two lanes side by side. Sign-off hands its tools
# -j cores, but starts a tool of up to four as soon as one core is free, so a run at -j N can hold
# N + 3 for a while. The two lanes pin 12 of the 15 cores.
#
# ====== ======= =============================================== ====================================
# Lane   Threads Steps                                           Peak memory
# ====== ======= =============================================== ====================================
# runs   6       signoff-full, the idle run, then the project    about 25 GB each run, 1.6 GB the
#                checks                                          checks
# checks 6       signoff-1062, the shift run, the hand-off and   about 15 and 23 GB
#                the readers of the runs
# ====== ======= =============================================== ====================================
#
# Each lane holds at most one sign-off run, so that two run at a time. The four clock audits of a
# run take one core each for over an hour, so a run at -j 4 has no core left for its other tools,
# and each lane gets six. The project checks need no run's results, so they fill the runs lane's
# end, which would otherwise wait for the shift run.
SIGNOFF_LANES := runs checks
SIGNOFF_LANE_runs := signoff-full idle-power-run scan-chains cell-usage placed-cells scan-flush scan-capture reset-x \
    mbist-stuck-bit sa-rate-test
SIGNOFF_LANE_checks := signoff-1062 shift-ir-run handoff handoff-compare floorplan-check clock-tree area-breakdown \
    idle-power shift-ir
LANE_THREADS := 6
$(addprefix signoff-step-,$(SIGNOFF_STEPS)): private LANE_SETTINGS := SIGNOFF_JOBS=$(LANE_THREADS) \
    POWER_RUN_JOBS=$(LANE_THREADS) THREADS=$(LANE_THREADS) SIMULATION_THREADS=$(LANE_THREADS)

# lane_order(steps): each step waits for the one before it
lane_order = $(foreach pair,$(filter-out :%,$(join $(wordlist 2,$(words $(1)),$(1)),$(addprefix :,$(1)))), \
    $(eval signoff-step-$(subst :,: signoff-step-,$(pair))))
$(foreach lane,$(SIGNOFF_LANES),$(call lane_order,$(SIGNOFF_LANE_$(lane))))

# STEP_FLAGS keeps make from rebuilding a layout that the steps only read. A step's make runs its
# own targets one at a time (-j1), so that the lane's threads hold.
STEP_FLAGS ?=
SIGNOFF_STEP_LOGS = $(SIGNOFF_REPORTS)/steps
SIGNOFF_STEP_COMMAND = $(MAKE) --no-print-directory -k -j1 $* $(FINAL_CHECKS) $(LANE_SETTINGS) $(STEP_FLAGS)
SIGNOFF_LAYOUT_COMMAND = $(MAKE) --no-print-directory $(OUT_DIR)/final.gds bench-sources signoff/power_sources.toml
signoff:
	@python3 scripts/release_steps.py run --keep-status layout $(SIGNOFF_STEP_LOGS) $(SIGNOFF_LAYOUT_COMMAND)
	@$(MAKE) --no-print-directory signoff-steps SIGNOFF_TABLE_EXTRA=layout

signoff-steps:
	@missing="$(filter-out $(SIGNOFF_STEPS),$(SIGNOFF_REQUIRED))"; \
	if [ -n "$$missing" ]; then echo "signoff: FAIL, the step list lacks$$(printf ' %s' $$missing)"; exit 1; fi
	@unplaced="$(filter-out $(foreach lane,$(SIGNOFF_LANES),$(SIGNOFF_LANE_$(lane))),$(SIGNOFF_STEPS))"; \
	if [ -n "$$unplaced" ]; then echo "signoff: FAIL, no lane for$$(printf ' %s' $$unplaced)"; exit 1; fi
	@mkdir -p $(SIGNOFF_STEP_LOGS) && rm -f $(patsubst %,$(SIGNOFF_STEP_LOGS)/%.json,$(SIGNOFF_STEPS))
	-@$(MAKE) --no-print-directory -k -j $(words $(SIGNOFF_LANES)) signoff-graph
	@python3 scripts/release_steps.py table $(SIGNOFF_STEP_LOGS) $(addprefix --extra ,$(SIGNOFF_TABLE_EXTRA)) $(SIGNOFF_STEPS)

.PHONY: signoff-graph $(addprefix signoff-step-,$(SIGNOFF_STEPS))
signoff-graph: $(addprefix signoff-step-,$(SIGNOFF_STEPS))

$(addprefix signoff-step-,$(SIGNOFF_STEPS)): signoff-step-%:
	@echo "signoff: $* starts, log $(SIGNOFF_STEP_LOGS)/$*.log"
	@python3 scripts/release_steps.py run $* $(SIGNOFF_STEP_LOGS) $(SIGNOFF_STEP_COMMAND)

# The release graph on stand-ins
# Every step is replaced by tests/release_steps/stand_in.sh. signoff-full's fails after 6 s, longer
# than the check lane takes to reach the variant runs, and scan-capture's holds 600 MB in two
# children. A short step list, a step without a lane, and a copy of the records with the hand-off
# and the idle and shift runs started beside the full run and one record missing must each fail.
# signoff-1062's stand-in may still run then, so the copy shows three or four runs at once.
RELEASE_TEST_DIR = $(OUT_DIR)/release_test
RELEASE_TEST_STEPS = SIGNOFF_STEP_LOGS=$(RELEASE_TEST_DIR)/steps 'SIGNOFF_STEP_COMMAND=sh tests/release_steps/stand_in.sh $$*'
.PHONY: signoff-steps-test
signoff-steps-test:
	@rm -rf $(RELEASE_TEST_DIR) && mkdir -p $(RELEASE_TEST_DIR)
	@if $(MAKE) --no-print-directory signoff-steps $(RELEASE_TEST_STEPS) SIGNOFF_STEPS="signoff-full idle-power-run" \
	    > $(RELEASE_TEST_DIR)/short.log 2>&1 || ! grep -q '^signoff: FAIL, the step list lacks shift-ir-run' $(RELEASE_TEST_DIR)/short.log; \
	    then cat $(RELEASE_TEST_DIR)/short.log; echo "release steps: FAIL, a short step list was not refused"; exit 1; fi
	@if $(MAKE) --no-print-directory signoff-steps $(RELEASE_TEST_STEPS) SIGNOFF_STEPS="$(SIGNOFF_REQUIRED) sram-models" \
	    > $(RELEASE_TEST_DIR)/unplaced.log 2>&1 || ! grep -q '^signoff: FAIL, no lane for sram-models$$' $(RELEASE_TEST_DIR)/unplaced.log; \
	    then cat $(RELEASE_TEST_DIR)/unplaced.log; echo "release steps: FAIL, a step without a lane was not refused"; exit 1; fi
	@$(MAKE) --no-print-directory signoff-steps $(RELEASE_TEST_STEPS) > $(RELEASE_TEST_DIR)/graph.log 2>&1; \
	python3 tests/release_steps/check_steps.py $(RELEASE_TEST_DIR)/steps $(RELEASE_TEST_DIR)/graph.log \
	    $(foreach lane,$(SIGNOFF_LANES),--lane "$(SIGNOFF_LANE_$(lane))") || { cat $(RELEASE_TEST_DIR)/graph.log; exit 1; }
	@cp -r $(RELEASE_TEST_DIR)/steps $(RELEASE_TEST_DIR)/bad && python3 tests/release_steps/spoil.py $(RELEASE_TEST_DIR)/bad
	@if python3 scripts/release_steps.py table $(RELEASE_TEST_DIR)/bad $(SIGNOFF_STEPS) > $(RELEASE_TEST_DIR)/bad_table.log \
	    || ! grep -q '^cell-usage *NOT RUN' $(RELEASE_TEST_DIR)/bad_table.log \
	    || ! grep -q '^signoff: FAIL, 2 of $(words $(SIGNOFF_STEPS)) steps: signoff-full cell-usage$$' $(RELEASE_TEST_DIR)/bad_table.log; \
	    then cat $(RELEASE_TEST_DIR)/bad_table.log; echo "release steps: FAIL, the table missed a step without a record"; exit 1; fi
	@if python3 tests/release_steps/check_steps.py $(RELEASE_TEST_DIR)/bad $(RELEASE_TEST_DIR)/graph.log \
	    $(foreach lane,$(SIGNOFF_LANES),--lane "$(SIGNOFF_LANE_$(lane))") > $(RELEASE_TEST_DIR)/bad_check.log \
	    || ! grep -q 'handoff started .* before signoff-full ended' $(RELEASE_TEST_DIR)/bad_check.log \
	    || ! grep -q 'idle-power-run started before signoff-full ended, in one lane' $(RELEASE_TEST_DIR)/bad_check.log \
	    || ! grep -qE '[3-9] sign-off runs at once' $(RELEASE_TEST_DIR)/bad_check.log; \
	    then cat $(RELEASE_TEST_DIR)/bad_check.log; echo "release steps: FAIL, steps out of order passed"; exit 1; fi
	@echo "release steps: PASS, the short list and the step without a lane refused, and the bad records failed"

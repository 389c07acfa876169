# Project checks of the afu layout that sign-off does not make

CHECK_DB ?= $(OUT_DIR)/placed.odb
CHECK_NETLIST ?= $(OUT_DIR)/placed.v
SCAN_CHAINS ?= $(OUT_DIR)/scan_chains.json
SPARES_LIST ?= $(OUT_DIR)/spares.csv
CHECK_LOGS ?= $(OUT_DIR)

HOLD_PATTERN ?= hold*
HOLD_AREA_MAX ?= 0.08
CLOCK_SLEW_MAX ?= 60
IDLE_POWER_MAX ?= 0.15
SHIFT_IR_MAX ?= 3.0
PLACED_CELLS_PLAN ?= 83000
PLACED_CELLS_BAND ?= 0.10
SPARE_REACH ?= 30

.PHONY: project-checks scan-chains scan-chains-check cell-usage spare-cells clock-tree idle-power idle-power-run sram-models \
    shift-ir shift-ir-run scan-flush scan-capture placed-cells reset-x reset-x-rtl reset-gates egress-skid mbist-stuck-bit \
    check-scripts-fail

project-checks: scan-chains cell-usage spare-cells clock-tree scan-flush scan-capture placed-cells reset-x

# require(file, label)
define require
	@test -f $(1) || { echo "$(2): FAIL, $(1) is missing"; exit 1; }
	@mkdir -p $(CHECK_LOGS)
endef

# run_check(script, log, label): prints the script's own lines and keeps its status
define run_check
	$(LAYOUT) $(1) > $(2) 2>&1; status=$$?; grep -h '^$(3)' $(2) | grep -v ' ps at '; \
	    [ $$status -eq 0 ] || echo "$(3): FAIL, exit status $$status, log $(2)"; exit $$status
endef

# Scan chain definitions
scan-chains:
	$(call require,$(CHECK_DB),scan chains)
	DB=$(CHECK_DB) CHAINS=$(SCAN_CHAINS) $(call run_check,scripts/scan_chains.tcl,$(CHECK_LOGS)/scan_chains.log,scan chains)
	$(MAKE) --no-print-directory scan-chains-check

scan-chains-check:
	python3 scripts/check_scan_chains.py $(SCAN_CHAINS)

# SLVT share, hold buffers and utilization
cell-usage:
	$(call require,$(CHECK_DB),cell usage)
	DB=$(CHECK_DB) HOLD_PATTERN='$(HOLD_PATTERN)' HOLD_AREA_MAX=$(HOLD_AREA_MAX) \
	    SLVT_SHARE_MAX=$(SLVT_SHARE_MAX) UTILIZATION_MAX=$(UTILIZATION_MAX) \
	    $(call run_check,scripts/cell_usage.tcl,$(CHECK_LOGS)/cell_usage.log,cell usage)

# Spare cells: tied, open and fixed, with their list
spare-cells:
	$(call require,$(CHECK_DB),spare cells)
	DB=$(CHECK_DB) SPARES_LIST=$(SPARES_LIST) SPARE_REACH=$(SPARE_REACH) \
	    $(call run_check,scripts/spare_cells.tcl,$(CHECK_LOGS)/spare_cells.log,spare cells)

# Placed cells against the planned size
placed-cells:
	$(call require,$(CHECK_DB),placed cells)
	DB=$(CHECK_DB) PLACED_CELLS_PLAN=$(PLACED_CELLS_PLAN) PLACED_CELLS_BAND=$(PLACED_CELLS_BAND) \
	    $(call run_check,scripts/placed_cells.tcl,$(CHECK_LOGS)/placed_cells.log,placed cells)

# Clock tree in every mode at both corners
# Parasitics are estimated from the placement, with clock wires on the tree's layer, unless
# CLOCK_SPEF names a file, in which CORNER stands for SS or FF. CLOCK_SDC replaces the mode's own
# constraints.
CLOCK_MODES ?= $(MODES)
CLOCK_CORNERS ?= SS FF
CLOCK_SPEF ?=
CLOCK_WIRE_LAYER ?= M5
CLOCK_SDC ?=
clock-tree:
	$(call require,$(CHECK_DB),clock tree)
	@status=0; \
	for mode in $(CLOCK_MODES); do \
	    for corner in $(CLOCK_CORNERS); do \
	        log=$(CHECK_LOGS)/clock_tree_$${mode}_$$corner.log; \
	        DB=$(CHECK_DB) MODE=$$mode CORNER=$$corner CLOCK_SLEW_MAX=$(CLOCK_SLEW_MAX) CLOCK_WIRE_LAYER=$(CLOCK_WIRE_LAYER) \
	            SPEF=$(subst CORNER,$$corner,$(CLOCK_SPEF)) $(if $(CLOCK_SDC),MODE_SDC=$(CLOCK_SDC)) \
	            $(LAYOUT) scripts/clock_tree.tcl > $$log 2>&1 || status=1; \
	        grep -h '^clock tree' $$log | grep -v ' ps at ' || echo "clock tree: $$mode $$corner: FAIL, log $$log"; \
	    done; \
	done; \
	exit $$status

# Idle power and shift IR, from sign-off's power runs
# The variant runs need [vars] run, workload, power_mode, power_from and power_to in the sign-off
# configuration. Each run's power is taken over its own window: the idle run's 2,000 quiet cycles,
# the shift run's 1,400 shift cycles, the workload's back-to-back packets. SIGNOFF_DEFINES adds
# more, such as -D layout=FOLDER for a saved layout.
SIGNOFF_DEFINES ?=
SIGNOFF_CONFIG ?= signoff/afu_1250.toml
SIGNOFF_REPORTS ?= build/signoff
WORKLOAD_REPORT ?= $(SIGNOFF_REPORTS)/$(DESIGN)/report.json
IDLE_REPORT ?= $(SIGNOFF_REPORTS)/$(DESIGN).idle/report.json
SHIFT_REPORT ?= $(SIGNOFF_REPORTS)/$(DESIGN).shift/report.json

# The full run's report gives the full-load power and drop
POWER_REPORT ?= $(WORKLOAD_REPORT)

# The idle and shift runs are whole sign-off runs of the layout under their own names (afu_1250-idle
# and afu_1250-shift), so that each can end in a verdict of its own. Without -j sign-off takes every
# core of the machine.
POWER_RUN_JOBS ?= 4
idle-power-run:
	signoff run $(SIGNOFF_CONFIG) -j $(POWER_RUN_JOBS) --record -D run=idle -D workload=test=idle \
	    -D power_from=idle_start_ns -D power_to=idle_end_ns $(SIGNOFF_DEFINES) --out $(dir $(IDLE_REPORT))

shift-ir-run:
	signoff run $(SIGNOFF_CONFIG) -j $(POWER_RUN_JOBS) --record -D run=shift -D workload=test=shift -D power_mode=shift \
	    -D power_from=shift_start_ns -D power_to=shift_end_ns $(SIGNOFF_DEFINES) --out $(dir $(SHIFT_REPORT))

# Standard-cell area by class and by register, with the power and the share of cycles each register
# holds where the sign-off power run of the layout is there
AREA_DEF ?= $(OUT_DIR)/final.def
AREA_GROUPS ?= .
AREA_POWER = $(dir $(WORKLOAD_REPORT))power/instances.tsv
AREA_ACTIVITY = $(dir $(WORKLOAD_REPORT))activity/activity.tcl
.PHONY: area-breakdown
area-breakdown:
	python3 scripts/area_breakdown.py placed $(AREA_DEF) $(OUT_DIR)/synth.v --groups '$(AREA_GROUPS)' \
	    $(if $(wildcard $(AREA_POWER)),--power $(AREA_POWER) --activity $(AREA_ACTIVITY))

# Failing setup ends of a routed database at SS, by unit and by path class
ENDPOINTS_DB ?= $(OUT_DIR)/final.odb
ENDPOINTS_SPEF ?= $(OUT_DIR)/final.spef
ENDPOINTS_LOG ?= $(OUT_DIR)/endpoints.log
.PHONY: endpoints
$(OUT_DIR)/final.spef: $(OUT_DIR)/final.def flow/extract.tcl
	EXTRACT_DB=$(OUT_DIR)/final.odb EXTRACT_SPEF=$@ $(call run_stage,flow/extract.tcl,$(OUT_DIR)/final_extract.log)

endpoints: $(ENDPOINTS_SPEF)
	$(call require,$(ENDPOINTS_DB),endpoints)
	ROUTED_DB=$(ENDPOINTS_DB) ROUTED_SPEF=$(ENDPOINTS_SPEF) CORNERS=slow TIMING_MODES="func mbist" \
	    $(call run_stage,flow/endpoints.tcl,$(ENDPOINTS_LOG))
	grep -A200 '^endpoints ' $(ENDPOINTS_LOG) | grep -v '^ *-[0-9.]* [a-z-]* .* -> ' | head -60

idle-power:
	python3 scripts/check_power.py idle $(POWER_REPORT) $(IDLE_REPORT) --limit $(IDLE_POWER_MAX)

shift-ir:
	python3 scripts/check_power.py shift-ir $(SHIFT_REPORT) --limit $(SHIFT_IR_MAX)

# Metastability of the request synchronizer's SLVT flop, outside CI (run 42, about 25 minutes on
# 2 cores): tau and T0 at SS and TT from the kit's extracted cell and models, and the MTBF at 941
# and 800 ps
METASTABILITY_DIR ?= $(OUT_DIR)/metastability
METASTABILITY = cd scripts/metastability && METASTABILITY_DIR=$(abspath $(METASTABILITY_DIR)) /usr/bin/python3
.PHONY: metastability
metastability:
	@mkdir -p $(METASTABILITY_DIR)
	$(METASTABILITY) prepare_cells.py
	$(METASTABILITY) sweep.py --corners ss --jobs 2 > $(METASTABILITY_DIR)/sweep_ss.log
	$(METASTABILITY) sweep.py --corners ss --high-time 75 --jobs 2 > $(METASTABILITY_DIR)/sweep_ss_high.log
	$(METASTABILITY) sweep.py --corners ss --high-time 110 --jobs 2 > $(METASTABILITY_DIR)/sweep_ss_check.log
	$(METASTABILITY) sweep.py --corners tt --max-step 0.2 --jobs 2 > $(METASTABILITY_DIR)/sweep_tt.log
	$(METASTABILITY) sweep.py --corners tt --high-time 50 --max-step 0.2 --jobs 2 > $(METASTABILITY_DIR)/sweep_tt_high.log
	$(METASTABILITY) fit.py | tee $(METASTABILITY_DIR)/fit.log

# Macro models
# Write, overwrite and hold on each of the three models in tb/sram. SRAM_MODELS swaps in others.
SRAM_MODELS ?= $(sort $(wildcard tb/sram/*.v))
SRAM_TEST_DIR ?= $(OUT_DIR)/sram_models
sram-models:
	@mkdir -p $(SRAM_TEST_DIR)
	cd $(SRAM_TEST_DIR) && $(SIMULATOR) sim $(abspath tests/cases/sram_model_test.sv $(SRAM_MODELS)) \
	    --top sram_model_test > run.log 2>&1 || { cat run.log; echo "sram models: FAIL"; exit 1; }
	@grep -q '^BENCH PASS' $(SRAM_TEST_DIR)/run.log || { cat $(SRAM_TEST_DIR)/run.log; echo "sram models: FAIL"; exit 1; }
	@echo "sram models: PASS"

# Scan flush on the netlist
# Cell models are read from the PDK in place. Only wrappers for the LVT and SLVT names and the
# empty tap cells are written into the build folder.
SCAN_FLUSH_DIR ?= $(OUT_DIR)/scan_flush
CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
MACRO_MODELS = $(wildcard tb/sram/fakeram*.v tb/sram/fakeram*.sv)
scan-flush:
	$(call require,$(CHECK_NETLIST),scan flush)
	@mkdir -p $(SCAN_FLUSH_DIR)
	python3 scripts/netlist_chains.py $(CHECK_NETLIST) $(SCAN_FLUSH_DIR)/chains.svh > $(SCAN_FLUSH_DIR)/chains.log \
	    || { cat $(SCAN_FLUSH_DIR)/chains.log; exit 1; }
	python3 scripts/cell_wrappers.py $(CHECK_NETLIST) $(SCAN_FLUSH_DIR)/cells.v $(CELL_MODELS)
	printf '%s\n' +incdir+$(SCAN_FLUSH_DIR) $(CELL_MODELS) $(SCAN_FLUSH_DIR)/cells.v $(MACRO_MODELS) \
	    $(CHECK_NETLIST) tests/scan_flush/scan_flush_tb.sv > $(SCAN_FLUSH_DIR)/files.f
	@$(call simulate_netlist,$(SCAN_FLUSH_DIR)/files.f,scan_flush_tb,$(SCAN_FLUSH_DIR)/sim.log); \
	    status=$$?; grep -h '^scan flush' $(SCAN_FLUSH_DIR)/sim.log | grep -v 'after shift'; \
	    [ $$status -eq 0 ] || { tail -5 $(SCAN_FLUSH_DIR)/sim.log; echo "scan flush: FAIL, exit status $$status"; }; \
	    exit $$status

# Shift, capture and shift again on the netlist
# scan_en falls SCAN_EN_FALL ps after the last load cycle starts, by default in the cycle after it,
# and rises in the cycle after the capture. Neither cycle has a test clock edge.
SCAN_CAPTURE_DIR ?= $(OUT_DIR)/scan_capture
SCAN_EN_FALL ?= 15000
scan-capture: SIMULATION_THREADS ?= 4
scan-capture:
	$(call require,$(CHECK_NETLIST),scan capture)
	@mkdir -p $(SCAN_CAPTURE_DIR)
	python3 scripts/netlist_chains.py $(CHECK_NETLIST) $(SCAN_CAPTURE_DIR)/chains.svh --flops $(SCAN_CAPTURE_DIR)/flops.svh \
	    > $(SCAN_CAPTURE_DIR)/chains.log || { cat $(SCAN_CAPTURE_DIR)/chains.log; exit 1; }
	python3 scripts/cell_wrappers.py $(CHECK_NETLIST) $(SCAN_CAPTURE_DIR)/cells.v $(CELL_MODELS)
	printf '%s\n' +incdir+$(SCAN_CAPTURE_DIR) $(CELL_MODELS) $(SCAN_CAPTURE_DIR)/cells.v $(MACRO_MODELS) \
	    $(CHECK_NETLIST) tests/scan_capture/scan_capture_tb.sv +scan_en_fall=$(SCAN_EN_FALL) > $(SCAN_CAPTURE_DIR)/files.f
	@$(call simulate_netlist,$(SCAN_CAPTURE_DIR)/files.f,scan_capture_tb,$(SCAN_CAPTURE_DIR)/sim.log); \
	    status=$$?; grep -h '^scan capture' $(SCAN_CAPTURE_DIR)/sim.log; \
	    grep -q '^scan capture: PASS' $(SCAN_CAPTURE_DIR)/sim.log || status=1; \
	    grep -qE '^scan capture: (PASS|FAIL)' $(SCAN_CAPTURE_DIR)/sim.log || tail -5 $(SCAN_CAPTURE_DIR)/sim.log; \
	    [ $$status -eq 0 ] || echo "scan capture: FAIL, exit status $$status, log $(SCAN_CAPTURE_DIR)/sim.log"; \
	    exit $$status

# Four-state reset on the RTL and on the netlist
RESET_X_DIR ?= $(OUT_DIR)/reset_x

# reset_x(folder, sources)
define reset_x
	@mkdir -p $(1)
	printf '%s\n' $(CELL_MODELS) $(2) $(MACRO_MODELS) tests/reset_x/reset_x_tb.sv > $(1)/files.f
	@$(call simulate_netlist,$(1)/files.f,reset_x_tb,$(1)/sim.log); \
	    status=$$?; grep -h '^reset x' $(1)/sim.log; \
	    grep -q '^reset x: PASS' $(1)/sim.log || status=1; \
	    [ $$status -eq 0 ] || { tail -5 $(1)/sim.log; echo "reset x: FAIL, exit status $$status"; }; \
	    exit $$status
endef

reset-x-rtl:
	$(call reset_x,$(RESET_X_DIR)/rtl,$(RTL_FILES))

reset-x:
	$(call require,$(CHECK_NETLIST),reset x)
	@mkdir -p $(RESET_X_DIR)/netlist
	python3 scripts/cell_wrappers.py $(CHECK_NETLIST) $(RESET_X_DIR)/netlist/cells.v $(CELL_MODELS)
	$(call reset_x,$(RESET_X_DIR)/netlist,$(RESET_X_DIR)/netlist/cells.v $(CHECK_NETLIST))

# Clock gates in a core reset and in shift
# The main testbench runs on the RTL with checkers bound into it. Sign-off's bench refuses binds
# into the design, so these runs are ours. Each checker reports how often it judged, and a run
# fails unless all 92 (12 root gates, 72 stage gates, 8 units) report and none judged nothing in
# reset. In the shift run every gate must also have been judged in shift.
RESET_GATES_DIR ?= $(OUT_DIR)/reset_gates
RESET_GATES_TESTS ?= reset_core reset_both shift
RESET_GATES_CHECKERS := 92
BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
reset-gates:
	@mkdir -p $(RESET_GATES_DIR)
	printf '%s\n' $(CELL_MODELS) $(RTL_FILES) $(BENCH_FILES) tests/reset_gates/reset_gate_checks.sv \
	    > $(RESET_GATES_DIR)/files.f
	@status=0; \
	for test in $(RESET_GATES_TESTS); do \
	    log=$(RESET_GATES_DIR)/$$test.log; \
	    printf '%s\n' -f $(RESET_GATES_DIR)/files.f +test=$$test > $(RESET_GATES_DIR)/$$test.f; \
	    $(call simulate_netlist,$(RESET_GATES_DIR)/$$test.f,afu_tb,$$log); result=$$?; \
	    gates=$$(grep -cE '(root|stage) gate (open|closed) during' $$log); \
	    registers=$$(grep -c 'at the core reset release' $$log); \
	    checkers=$$(grep '^reset gates: afu_tb\.' $$log | grep -vc ': 0 '); \
	    unshifted=$$(grep '^reset gates: afu_tb\..* in shift' $$log | grep -c ', 0 in shift'); \
	    [ $$checkers -eq $(RESET_GATES_CHECKERS) ] || result=1; \
	    [ $$test != shift ] || [ $$unshifted -eq 0 ] || result=1; \
	    grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log || result=1; \
	    if [ $$result -eq 0 ]; then echo "reset gates: $$test: PASS, $$checkers checkers"; \
	    else echo "reset gates: $$test: FAIL, $$gates gate and $$registers register errors," \
	        "$$checkers of $(RESET_GATES_CHECKERS) checkers judged, log $$log"; status=1; fi; \
	done; \
	exit $$status

# MBIST with a stuck bit
# The locked bench runs +test=mbist on the RTL with one macro model replaced by a copy that has one
# bit stuck. The target passes only if the bench fails on the MBIST status alone and MBIST_FAIL
# names the macro (bit 10, the descriptor macro). With the unmodified model the bench passes, so the
# target fails (check-scripts-fail).
MBIST_STUCK_DIR ?= $(OUT_DIR)/mbist_stuck_bit
MBIST_STUCK_MACRO ?= fakeram7_128x64
MBIST_STUCK_MODEL ?= tests/cases/fakeram7_128x64_stuck_bit.v
MBIST_STUCK_FAIL ?= 00000400
mbist-stuck-bit: SIMULATION_THREADS ?= 4
mbist-stuck-bit:
	$(call require,$(MBIST_STUCK_MODEL),mbist stuck bit)
	@mkdir -p $(MBIST_STUCK_DIR)
	printf '%s\n' $(CELL_MODELS) $(RTL_FILES) $(patsubst tb/sram/$(MBIST_STUCK_MACRO).v,$(MBIST_STUCK_MODEL),$(BENCH_FILES)) \
	    +test=mbist > $(MBIST_STUCK_DIR)/files.f
	@log=$(MBIST_STUCK_DIR)/sim.log; \
	    $(call simulate_netlist,$(MBIST_STUCK_DIR)/files.f,afu_tb,$$log); status=$$?; \
	    grep -h '^BENCH' $$log; \
	    errors=$$(grep -c '^BENCH ERROR' $$log); \
	    seen=$$(grep -cE 'STATUS [0-9a-f]+ after the run, expected done, pass|register 0010 reads $(MBIST_STUCK_FAIL), expected 00000000' $$log); \
	    if [ $$status -ne 0 ] && grep -q '^BENCH FAIL' $$log && [ $$seen -eq 2 ] && [ $$errors -eq 2 ]; then \
	        echo "mbist stuck bit: PASS, the bench fails on the MBIST status alone, MBIST_FAIL $(MBIST_STUCK_FAIL)"; \
	    elif grep -q '^BENCH PASS' $$log; then echo "mbist stuck bit: FAIL, the bench passed"; exit 1; \
	    else echo "mbist stuck bit: FAIL, the bench did not fail on the MBIST status alone, log $$log"; exit 1; fi

# Egress skid buffer alone
# afu_egress runs against a source that stops on adv, under fixed, random and all 12-cycle patterns
# of egr_tready. Every pushed beat must leave once and in order, and while the source always has a
# beat, every cycle with egr_tready high must pass one.
EGRESS_SKID_DIR ?= $(OUT_DIR)/egress_skid
egress-skid:
	@mkdir -p $(EGRESS_SKID_DIR)
	printf '%s\n' $(CELL_MODELS) $(RTL_DIR)/afu_clock_gate.sv $(RTL_DIR)/afu_egress.sv \
	    tests/egress_skid/egress_skid_tb.sv > $(EGRESS_SKID_DIR)/files.f
	@$(call simulate_netlist,$(EGRESS_SKID_DIR)/files.f,egress_skid_tb,$(EGRESS_SKID_DIR)/sim.log); \
	    status=$$?; grep -h '^egress skid' $(EGRESS_SKID_DIR)/sim.log; \
	    grep -q '^egress skid: PASS' $(EGRESS_SKID_DIR)/sim.log || status=1; \
	    [ $$status -eq 0 ] || { grep -m 5 FAIL $(EGRESS_SKID_DIR)/sim.log; echo "egress skid: FAIL, exit status $$status"; }; \
	    exit $$status

# Every check on its bad input
# Each case must end non-zero with a FAIL line. The power readers must also pass their good
# reports, and the scan capture its small netlist with scan_en switched in time, so that a failure
# comes from the figure or the timing and not from the reader. The bad input of mbist-stuck-bit is
# the unmodified macro model, on which the bench passes. The conversion case judges its own bad
# input and passes, because only a non-equivalence counts there and a proof with no answer does not.
# expect(outcome, label, make arguments)
define expect
	@if $(MAKE) --no-print-directory $(3) CHECK_LOGS=$(OUT_DIR)/cases > $(OUT_DIR)/cases/$(2).log 2>&1; then outcome=pass; else outcome=fail; fi; \
	if [ $$outcome = fail ] && ! grep -q FAIL $(OUT_DIR)/cases/$(2).log; then outcome="fail without a FAIL line"; fi; \
	if [ "$$outcome" = $(1) ]; then echo "check-scripts-fail: $(2): $(1), as expected"; \
	else echo "check-scripts-fail: $(2): FAIL, $$outcome, log $(OUT_DIR)/cases/$(2).log"; touch $(OUT_DIR)/cases/failed; fi
endef

# patched_rtl(patch): a copy of rtl/ with tests/cases/PATCH.patch applied
define patched_rtl
	@mkdir -p $(OUT_DIR)/cases/$(1) && cp -r rtl $(OUT_DIR)/cases/$(1)/ && \
	    patch -s -p1 -d $(OUT_DIR)/cases/$(1) < tests/cases/$(1).patch || \
	    { echo "check-scripts-fail: FAIL, tests/cases/$(1).patch does not apply to rtl/"; exit 1; }
endef
check-scripts-fail:
	@rm -rf $(OUT_DIR)/cases && mkdir -p $(OUT_DIR)/cases
	$(call expect,fail,scan-chains,scan-chains-check SCAN_CHAINS=tests/cases/scan_chains_bad.json)
	$(call expect,fail,cell-usage,cell-usage CHECK_DB=tests/cases/cell_usage_bad.def)
	$(call expect,fail,spare-cells,spare-cells CHECK_DB=tests/cases/spare_cells_bad.def SPARES_LIST=$(OUT_DIR)/cases/spares.csv)
	$(call expect,fail,placed-cells,placed-cells CHECK_DB=tests/cases/placed_cells_bad.def PLACED_CELLS_PLAN=15)
	$(call expect,fail,clock-tree,clock-tree CHECK_DB=tests/cases/clock_tree_bad.def CLOCK_MODES=shift CLOCK_CORNERS=SS CLOCK_SDC=tests/cases/clock_tree_bad.sdc)
	$(call expect,pass,idle-power-fixture,idle-power POWER_REPORT=tests/cases/power_workload_good.json IDLE_REPORT=tests/cases/power_idle_good.json)
	$(call expect,fail,idle-power,idle-power POWER_REPORT=tests/cases/power_workload_good.json IDLE_REPORT=tests/cases/power_idle_high.json)
	$(call expect,fail,idle-power-not-run,idle-power POWER_REPORT=tests/cases/power_workload_good.json IDLE_REPORT=tests/cases/power_idle_not_run.json)
	$(call expect,pass,shift-ir-fixture,shift-ir SHIFT_REPORT=tests/cases/power_shift_good.json)
	$(call expect,fail,shift-ir,shift-ir SHIFT_REPORT=tests/cases/power_shift_high.json)
	$(call expect,fail,scan-flush,scan-flush CHECK_NETLIST=tests/cases/scan_flush_bad.v SCAN_FLUSH_DIR=$(OUT_DIR)/cases/scan_flush)
	$(call expect,pass,scan-capture-fixture,scan-capture CHECK_NETLIST=tests/cases/scan_capture_small.v \
	    SCAN_CAPTURE_DIR=$(OUT_DIR)/cases/scan_capture_fixture)
	$(call expect,fail,scan-capture,scan-capture CHECK_NETLIST=tests/cases/scan_capture_small.v SCAN_EN_FALL=4000 \
	    SCAN_CAPTURE_DIR=$(OUT_DIR)/cases/scan_capture)
	$(call expect,fail,mbist-stuck-bit,mbist-stuck-bit MBIST_STUCK_MODEL=tb/sram/fakeram7_128x64.v \
	    MBIST_STUCK_DIR=$(OUT_DIR)/cases/mbist_stuck_bit)
	$(call expect,fail,sram-models,sram-models SRAM_MODELS="$(filter-out tb/sram/fakeram_256x128.v,$(sort $(wildcard tb/sram/*.v))) tests/cases/sram_model_or_write.v" SRAM_TEST_DIR=$(OUT_DIR)/cases/sram_models)
	$(call expect,fail,ir-maps,handoff-ir-full POWER_REPORT=tests/cases/ir_other_layout/report.json IR_LAYOUT=tests/cases/cell_usage_bad.def HANDOFF_DIR=$(OUT_DIR)/cases/handoff)
	$(call expect,fail,reset-x,reset-x CHECK_NETLIST=tests/cases/reset_x_bad.v RESET_X_DIR=$(OUT_DIR)/cases/reset_x)
	$(call expect,fail,congestion-picture,congestion-picture CONGESTION_REPORT=tests/cases/congestion_bad.rpt \
	    CONGESTION_DEF=tests/cases/cell_usage_bad.def CONGESTION_PICTURE=$(OUT_DIR)/cases/congestion.png)
	$(call patched_rtl,reset_x_bvalid_unreset)
	$(call expect,fail,reset-x-rtl,reset-x-rtl RTL_DIR=$(OUT_DIR)/cases/reset_x_bvalid_unreset/rtl RESET_X_DIR=$(OUT_DIR)/cases/reset_x_rtl)
	$(call patched_rtl,gates_not_forced_open)
	$(call expect,fail,reset-gates,reset-gates RTL_DIR=$(OUT_DIR)/cases/gates_not_forced_open/rtl RESET_GATES_DIR=$(OUT_DIR)/cases/reset_gates)
	$(call patched_rtl,egress_skid_overrun)
	$(call expect,fail,egress-skid-overrun,egress-skid RTL_DIR=$(OUT_DIR)/cases/egress_skid_overrun/rtl EGRESS_SKID_DIR=$(OUT_DIR)/cases/egress_skid_overrun/sim)
	$(call patched_rtl,egress_skid_early_stall)
	$(call expect,fail,egress-skid-early-stall,egress-skid RTL_DIR=$(OUT_DIR)/cases/egress_skid_early_stall/rtl EGRESS_SKID_DIR=$(OUT_DIR)/cases/egress_skid_early_stall/sim)
	$(call patched_rtl,stage_gate_test_enable_low)
	$(call expect,fail,reset-gates-shift,reset-gates RTL_DIR=$(OUT_DIR)/cases/stage_gate_test_enable_low/rtl RESET_GATES_DIR=$(OUT_DIR)/cases/reset_gates_shift)
	$(call patched_rtl,stage_gate_open_in_reset)
	$(call expect,fail,reset-gates-stage,reset-gates RTL_DIR=$(OUT_DIR)/cases/stage_gate_open_in_reset/rtl RESET_GATES_DIR=$(OUT_DIR)/cases/reset_gates_stage)
	$(call expect,pass,conversion-equivalence,conversion-equivalence-case CONVERSION_DIR=$(OUT_DIR)/cases/conversions)
	@test ! -f $(OUT_DIR)/cases/failed || { echo "check-scripts-fail: FAIL"; exit 1; }
	@echo "check-scripts-fail: PASS, every check fails on its bad input"

# ECO stage on a broken copy of the final layout
# The copy misses setup at SS and hold at FF (tests/cases/eco_break.tcl). The ECO must mend both,
# leave every cell but its new and resized ones where it was, and name every net whose wires
# changed. The same check must then fail on the ECO's DEF with one other cell moved. The synthesis
# netlist goes beside the result, for make eco-layout and sign-off.
ECO_CASE_DIR ?= build/eco_case
ECO_CASE_SETUP_MISS ?= -20
ECO_CASE_HOLD_MISS ?= -10
.PHONY: eco-case
eco-case: $(OUT_DIR)/final.def
	rm -rf $(ECO_CASE_DIR) && mkdir -p $(ECO_CASE_DIR)
	EXTRACT_DB=$(OUT_DIR)/final.odb EXTRACT_SPEF=$(ECO_CASE_DIR)/final.spef \
	    $(call run_stage,flow/extract.tcl,$(ECO_CASE_DIR)/extract.log)
	ROUTED_DB=$(OUT_DIR)/final.odb ROUTED_SPEF=$(ECO_CASE_DIR)/final.spef CASE_BROKEN=$(ECO_CASE_DIR)/broken \
	    CASE_SETUP_MISS=$(ECO_CASE_SETUP_MISS) CASE_HOLD_MISS=$(ECO_CASE_HOLD_MISS) $(FINAL_TIMING) \
	    $(call run_stage,tests/cases/eco_break.tcl,$(ECO_CASE_DIR)/break.log)
	grep '^eco case' $(ECO_CASE_DIR)/break.log
	rm $(ECO_CASE_DIR)/final.spef
	$(MAKE) --no-print-directory eco OUT_DIR=$(ECO_CASE_DIR) ECO_DB=$(ECO_CASE_DIR)/broken.odb
	python3 scripts/check_eco.py $(ECO_CASE_DIR)/broken.def $(ECO_CASE_DIR)/eco.def $(ECO_CASE_DIR)/eco.json \
	    --drc $(ECO_CASE_DIR)/eco_drc.rpt
	python3 tests/cases/eco_move_cell.py $(ECO_CASE_DIR)/eco.def $(ECO_CASE_DIR)/eco.json $(ECO_CASE_DIR)/moved.def
	@if python3 scripts/check_eco.py $(ECO_CASE_DIR)/broken.def $(ECO_CASE_DIR)/moved.def $(ECO_CASE_DIR)/eco.json \
	    > $(ECO_CASE_DIR)/moved.log; then cat $(ECO_CASE_DIR)/moved.log; echo "eco case: FAIL, a moved cell passed"; exit 1; fi
	@grep -E 'moved from|neither new nor resized moved' $(ECO_CASE_DIR)/moved.log \
	    || { cat $(ECO_CASE_DIR)/moved.log; echo "eco case: FAIL, the check failed for another reason"; exit 1; }
	rm $(ECO_CASE_DIR)/moved.def
	ln -f $(OUT_DIR)/synth.v $(ECO_CASE_DIR)/synth.v
	@echo "eco case: PASS"

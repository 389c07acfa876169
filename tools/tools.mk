# Tools and the recipes that call them by name

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR

SYNTHESIS := gatesyn
LAYOUT := laypnr -exit
EQUIVALENCE := eqcheck
SIMULATOR := poppy
VIEWER := QT_QPA_PLATFORM=offscreen openroad -exit -no_init
STREAM := klayout -zz
PICTURE := convert

SYNTHESIS_SCRIPT := tools/synth.tcl
LAYOUT_TOOL_FILES := tools/tools.mk $(SYNTHESIS_SCRIPT)

# synthesize(out_dir, sdc, sources)
define synthesize
	THREADS=$(THREADS) $(SYNTHESIS) $(SYNTHESIS_SCRIPT) $(1) $(2) $(3)
endef

# Equivalence of the scan netlist with the RTL
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real build
# folder with its inputs one level below. The scan outputs leave both sides, and scan_en is held low.
# An x of the reference must match the netlist for every value it can take (golden_x: free). The
# reference still has x in the hold arms of a few if/else chains in clocked blocks, which the
# register enables never select, so they reach no compare point.
EQUIVALENCE_DIR = $(realpath $(OUT_DIR))/equivalence
comma := ,
space := $(subst ,, )

# equivalence_inputs(folder, sources, netlist, stages)
define equivalence_inputs
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTHESIS) ref --top afu $(foreach lib,$(EQUIVALENCE_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	    --remove-port scan_out -o $(1)/in/ref.v $(2)
	python3 scripts/strip_ports.py scan_out < $(3) > $(1)/in/net.v
	cp -r $(4) $(1)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: 'afu'" \
	    "verilog_design2_top: 'afu'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(EQUIVALENCE_LIBS) $(MACRO_LIBS)))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk_core', 'clk_csr', 'clk_test0', 'clk_test1', 'clk_test2', 'clk_test3']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 1800" > $(1)/job.yaml
endef

define prove_equivalence
	$(call equivalence_inputs,$(EQUIVALENCE_DIR),$(1),$(2),$(3))
	cd $(EQUIVALENCE_DIR) && $(EQUIVALENCE) --config job.yaml > log.txt 2>&1; \
	    status=$$?; tail -20 log.txt; exit $$status
endef

# Tools the flow needs; a missing one stops the build
REQUIRED_TOOLS := $(SYNTHESIS) laypnr $(EQUIVALENCE) $(SIMULATOR) openroad verilator signoff klayout
.PHONY: tools-check
tools-check:
	@for tool in $(REQUIRED_TOOLS); do \
	    command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# Gate-level simulation
# simulate_netlist(file_list, top, log): four-state, with the cells' specify blocks off. The
# simulator exits 1 on $error, so the caller keeps its status. SIMULATION_THREADS, where a target
# sets it, caps the simulator's threads, its build's included.
define simulate_netlist
	$(SIMULATOR) sim -f $(1) --top $(2) -nospecify \
	    $(if $(SIMULATION_THREADS),--threads $(SIMULATION_THREADS) --build-threads $(SIMULATION_THREADS)) > $(3) 2>&1
endef

# Strict x on a bad reference
# The tag window of afu_shift_tail is padded with x again in a copy of the RTL, and the placed
# netlist, which reads zeros there, is proved against it twice. The same job with golden_x:
# dont_care must pass, and the job as above must not. The strict run takes 16 to 20 minutes,
# because eqcheck finds no register relation and gives up (exit 2) rather than showing a trace.
X_CASE_DIR = $(realpath $(OUT_DIR))/equivalence_x_case
X_CASE_FILE ?= afu_shift_tail.sv
X_CASE_SED ?= tests/cases/equivalence_x_tag.sed
X_CASE_SOURCES = $(addprefix $(OUT_DIR)/x_case_rtl/,$(notdir $(RTL_FILES)))
.PHONY: equivalence-x-case
equivalence-x-case:
	@test -f $(OUT_DIR)/global.v || { echo "equivalence x case: FAIL, $(OUT_DIR)/global.v is missing"; exit 1; }
	rm -rf $(OUT_DIR)/x_case_rtl && mkdir -p $(OUT_DIR)/x_case_rtl && cp $(RTL_FILES) $(OUT_DIR)/x_case_rtl/
	sed -i -f $(X_CASE_SED) $(OUT_DIR)/x_case_rtl/$(X_CASE_FILE)
	@! cmp -s $(RTL_DIR)/$(X_CASE_FILE) $(OUT_DIR)/x_case_rtl/$(X_CASE_FILE) \
	    || { echo "equivalence x case: FAIL, the sed script changed nothing"; exit 1; }
	$(call equivalence_inputs,$(X_CASE_DIR)/strict,$(X_CASE_SOURCES),$(OUT_DIR)/global.v,$(OUT_DIR)/synth_stages)
	rm -rf $(X_CASE_DIR)/dont_care && cp -r $(X_CASE_DIR)/strict $(X_CASE_DIR)/dont_care
	sed -i 's/^golden_x: free$$/golden_x: dont_care/' $(X_CASE_DIR)/dont_care/job.yaml
	@cd $(X_CASE_DIR)/dont_care && $(EQUIVALENCE) --config job.yaml > log.txt 2>&1; loose=$$?; \
	    cd $(X_CASE_DIR)/strict && $(EQUIVALENCE) --config job.yaml > log.txt 2>&1; strict=$$?; \
	    grep -h 'Verdict' $(X_CASE_DIR)/dont_care/log.txt $(X_CASE_DIR)/strict/log.txt | cut -c 1-300; \
	    echo "equivalence x case: exit $$loose with x as don't care, $$strict with strict x"; \
	    [ $$loose -eq 0 ] && [ $$strict -ne 0 ] && [ $$strict -le 2 ] \
	        || { echo "equivalence x case: FAIL, expected 0 and then 1 or 2"; exit 1; }; \
	    echo "equivalence x case: PASS, strict x rejects the netlist that don't care lets through"

# Gate conversions against their parents
# eqcheck reads word-level cells on the golden side only and pairs no register of a reference by
# name, so each side is synthesized with its registers kept and proved against its own RTL as the
# block's netlist is. The two netlists are then compared register by register, with each clock gate
# read as the enable of the flip-flops behind it. The parent has no scan_en, so the child's netlist
# ties it low and the gates' test enables stay shut. eqcheck takes the four group clocks for four
# clocks, and it will not read a gate as an enable when the enable comes from a register of another
# group, so the conversion job needs control_rule: off like the block's own job.
CONVERSION_LIBS = $(EQUIVALENCE_LIBS) $(MACRO_LIBS)
CONVERSION_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
CONVERSION_CLOCKS := 'clk[0]', 'clk[1]', 'clk[2]', 'clk[3]'
CONVERSION_PERIOD := 941

# unit_netlist(folder, top, parameters, sources): reference, netlist and stages, sources relative to the folder
define unit_netlist
	@cd $(1) && $(SYNTHESIS) ref --top $(2) $(foreach lib,$(CONVERSION_LIBS),--lib $(lib)) $(foreach parameter,$(3),-G $(parameter)) \
	    -o ref.v $(4) > ref.log 2>&1 || { tail -5 $(1)/ref.log; exit 1; }
	@cd $(1) && $(SYNTHESIS) --top $(2) $(foreach lib,$(CONVERSION_LIBS),--lib $(lib)) $(foreach parameter,$(3),-G $(parameter)) \
	    $(foreach cell,$(CONVERSION_DONT_USE),--dont-use '$(cell)') --registers keep --same-polarity \
	    --period $(CONVERSION_PERIOD) --threads $(THREADS) --stages stages -o net.v $(4) > synth.log 2>&1 \
	    || { tail -5 $(1)/synth.log; exit 1; }
endef

# conversion_jobs(folder, top, clocks): parent.yaml and child.yaml, each RTL against its netlist, and
# conversion.yaml, parent netlist against child netlist; clocks defaults to CONVERSION_CLOCKS
define conversion_jobs
	@for side in parent child; do \
	    if grep -q '^ *input scan_en;' $(1)/$$side/net.v; then python3 scripts/tie_ports.py scan_en < $(1)/$$side/net.v; \
	    else cat $(1)/$$side/net.v; fi > $(1)/$$side/tied.v; \
	done
	@for side in parent child; do \
	    printf '%s\n' \
	        "input_paths:" \
	        "  - ['$$side/ref.v', '$$side/ref.v.boxes']" \
	        "  - ['$$side/net.v', '$$side/ref.v.boxes']" \
	        "verilog_design1_top: '$(2)'" \
	        "verilog_design2_top: '$(2)'" \
	        "liberty_files: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(CONVERSION_LIBS)))]" \
	        "mode: replace" \
	        "golden_x: free" \
	        "coarse_cells: true" \
	        "clock: [$(or $(3),$(CONVERSION_CLOCKS))]" \
	        "control_rule: off" \
	        "hints: ['$$side/stages']" \
	        "threads: $(THREADS)" \
	        "budget_wall_s: $(CONVERSION_BUDGET)" \
	        "report_json: '$$side.json'" > $(1)/$$side.yaml; \
	done
	@! grep -q '^ *input scan_en;' $(1)/child/net.v || echo "constants: {scan_en: 0}" >> $(1)/child.yaml
	@printf '%s\n' \
	    "input_paths:" \
	    "  - ['parent/tied.v']" \
	    "  - ['child/tied.v']" \
	    "verilog_design1_top: '$(2)'" \
	    "verilog_design2_top: '$(2)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(CONVERSION_LIBS)))]" \
	    "registers: paired" \
	    "clock: [$(or $(3),$(CONVERSION_CLOCKS))]" \
	    "clock_gates: as_enables" \
	    "control_rule: off" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: $(CONVERSION_BUDGET)" \
	    "report_json: 'conversion.json'" > $(1)/conversion.yaml
endef

# prove_conversion(folder): runs the three jobs and prints one line each, as
# "job JOB: exit N, POINTS points, SECONDS s" and the first difference if there is one
define prove_conversion
	cd $(1) && for job in parent child conversion; do \
	    rm -f $$job.json; $(EQUIVALENCE) --config $$job.yaml > $$job.log 2>&1; status=$$?; \
	    echo "job $$job: exit $$status, $$(python3 $(CURDIR)/tools/equivalence_summary.py $$job.json)"; \
	done
endef

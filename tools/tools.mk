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
# The shifters' windows can be read past their end, which the RTL leaves as x, so an x of the
# reference lets any value pass (golden_x: dont_care).
EQUIVALENCE_DIR = $(realpath $(OUT_DIR))/equivalence
comma := ,
space := $(subst ,, )
define prove_equivalence
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	$(SYNTHESIS) ref --top afu $(foreach lib,$(EQUIVALENCE_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	    --remove-port scan_out -o $(EQUIVALENCE_DIR)/in/ref.v $(1)
	python3 scripts/strip_ports.py scan_out < $(2) > $(EQUIVALENCE_DIR)/in/net.v
	cp -r $(3) $(EQUIVALENCE_DIR)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: 'afu'" \
	    "verilog_design2_top: 'afu'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(EQUIVALENCE_LIBS) $(MACRO_LIBS)))]" \
	    "mode: replace" \
	    "golden_x: dont_care" \
	    "coarse_cells: true" \
	    "clock: ['clk_core', 'clk_csr', 'clk_test0', 'clk_test1', 'clk_test2', 'clk_test3']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 1800" > $(EQUIVALENCE_DIR)/job.yaml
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
# simulator exits 1 on $error, so the caller keeps its status.
define simulate_netlist
	$(SIMULATOR) sim -f $(1) --top $(2) -nospecify > $(3) 2>&1
endef

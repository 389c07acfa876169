# Release 1.3: the sequence-number stop, an ECO on release 1.2's routed database
#
# Release 1.2 is built by the stages of flow/flow.mk exactly as before, and its final database must
# hash-equal the one of its release run (run 34). The ECO then works on that database, and the
# patched RTL (eco/rtl.patch on a copy of rtl/) is synthesized for sign-off's equivalence.

SEQ_STOP_DIR := build/afu_seq_stop
# Setup margin of the repair of the new logic: the 30 ps aim at SS and 2 ps for the difference
# between the flow's extraction and sign-off's, below the 33.2 ps that the flow reads on release 1.2,
# so that no path of release 1.2 is repaired
export SEQ_STOP_SETUP_MARGIN ?= 32
RELEASE_1_2_HASH := eco/release_1_2.sha256
SEQ_STOP_RTL = $(patsubst $(RTL_DIR)/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

.PHONY: release-1.2-check seq-stop-layout signoff

# Release 1.2's final DEF against the hash of run 34's
release-1.2-check: $(OUT_DIR)/final.def
	@cd $(OUT_DIR) && sha256sum --quiet -c $(CURDIR)/$(RELEASE_1_2_HASH) \
	    && echo "release 1.2: final.def equals the release run's (run 34)" \
	    || { echo "release 1.2: FAIL, final.def differs from the release run's (run 34)"; exit 1; }

# Reference netlist of the patched RTL
$(SEQ_STOP_DIR)/synth.inputs: eco/rtl.patch $(RTL_FILES) $(SDC_FILES) $(LAYOUT_TOOL_FILES) FORCE
	@mkdir -p $(@D)
	$(call hash_inputs,)

$(SEQ_STOP_DIR)/synth.v: $(SEQ_STOP_DIR)/synth.inputs
	$(MAKE) --no-print-directory eco-sources
	rm -rf $(SEQ_STOP_DIR)/synth_stages
	$(call synthesize,$(SEQ_STOP_DIR),$(SDC),$(SEQ_STOP_RTL)) > $(SEQ_STOP_DIR)/synth.log 2>&1 \
	    || { tail -30 $(SEQ_STOP_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|Chip area' $(SEQ_STOP_DIR)/synth.log

# The ECO on release 1.2's final database
# It times the four modes at SS and FF, as the final report of release 1.2 does.
$(SEQ_STOP_DIR)/final.inputs: $(OUT_DIR)/final.odb flow/seq_stop.tcl flow/extract.tcl flow/load_routed.tcl \
        $(LAYOUT_COMMON) FORCE
	@mkdir -p $(@D)
	$(call hash_inputs,)

$(SEQ_STOP_DIR)/final.odb: $(SEQ_STOP_DIR)/final.inputs | release-1.2-check
	EXTRACT_DB=$(OUT_DIR)/final.odb EXTRACT_SPEF=$(SEQ_STOP_DIR)/input.spef \
	    $(call run_stage,flow/extract.tcl,$(SEQ_STOP_DIR)/extract.log)
	OUT_DIR=$(SEQ_STOP_DIR) ROUTED_DB=$(OUT_DIR)/final.odb ROUTED_SPEF=$(SEQ_STOP_DIR)/input.spef $(FINAL_TIMING) \
	    $(call run_stage,flow/seq_stop.tcl,$(SEQ_STOP_DIR)/seq_stop.log)
	grep '^seq stop:' $(SEQ_STOP_DIR)/seq_stop.log

$(SEQ_STOP_DIR)/final.def $(SEQ_STOP_DIR)/final.v $(SEQ_STOP_DIR)/seq_stop.json: $(SEQ_STOP_DIR)/final.odb ;

$(SEQ_STOP_DIR)/final.gds: $(SEQ_STOP_DIR)/final.def flow/stream.py
	$(STREAM) -r flow/stream.py -rd platform=$(PLATFORM_DIR) -rd def_file=$< -rd gds_file=$@ -rd top=$(DESIGN) \
	    > $(SEQ_STOP_DIR)/final_stream.log 2>&1 || { tail -20 $(SEQ_STOP_DIR)/final_stream.log; exit 1; }
	grep '^stream' $(SEQ_STOP_DIR)/final_stream.log

seq-stop-layout: $(SEQ_STOP_DIR)/final.gds $(SEQ_STOP_DIR)/synth.v

# Sign-off of release 1.3
# The steps of release 1.2's sign-off run on the ECO's layout, with its own configuration and
# reports, and so do the model comparison of the hand-off views and the area breakdown. The
# floorplan check reads release 1.2's placed database, which the ECO keeps.
SEQ_STOP_STEPS = $(filter-out floorplan-check,$(SIGNOFF_STEPS)) handoff-compare area-breakdown
SEQ_STOP_SETTINGS = OUT_DIR=$(SEQ_STOP_DIR) SIGNOFF_CONFIG=signoff/afu_seq_stop.toml SIGNOFF_REPORTS=build/signoff_seq_stop \
    SIGNOFF_STEPS="$(SEQ_STOP_STEPS)" \
    STEP_FLAGS="$(foreach type,def odb v gds,-o $(SEQ_STOP_DIR)/final.$(type)) -o signoff/power_sources.toml"

signoff: seq-stop-layout signoff/power_sources.toml
	@$(MAKE) --no-print-directory floorplan-check || { echo "signoff: FAIL, floorplan-check"; exit 1; }
	@$(MAKE) --no-print-directory signoff-steps $(SEQ_STOP_SETTINGS)

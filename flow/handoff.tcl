# Abstract, constraints and parasitics of the final database for the NIC top level

set ::clock_tree_built 1
source flow/setup.tcl
read_db $::env(FINAL_DB)
set views $::env(HANDOFF_DIR)
set design [[ord::get_db_block] getName]

# Abstract
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# Constraints of every mode
read_constraints
source $platform/setRC.tcl
foreach mode $::env(TIMING_MODES) {
    write_sdc -mode $mode $views/${design}_$mode.sdc
}

# Parasitics
# The platform's rules hold one model, so this one extraction serves the SS and the FF view.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $::env(EXTRACTED_SPEF)

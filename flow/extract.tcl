# Parasitics of a routed database, written as SPEF for a later session

source flow/setup.tcl
read_db $::env(EXTRACT_DB)

# Extraction drops the router's patches from the database, so a stage that saves its database
# reads the parasitics from this file instead of extracting them itself. The platform's rules
# hold one model, so one file serves every corner.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $::env(EXTRACT_SPEF)

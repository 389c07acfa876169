# Liberty model of the final database at one corner

set ::clock_tree_built 1
source flow/setup.tcl
if {[llength $corners] != 1} {
    puts "timing model: FAIL, CORNERS must name one corner, not \"$corners\""
    exit 1
}
read_db $::env(FINAL_DB)
read_constraints
source $platform/setRC.tcl

# Parasitics
# The SDC's set_load is timed wrongly until the SPEF is read, so the SPEF comes after the SDC.
read_spef $::env(SPEF)

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
set name $::env(MODEL_NAME)
write_timing_model -library_name $name -cell_name [[ord::get_db_block] getName] $::env(MODEL)
puts "timing model: $name written at the $corners corner"

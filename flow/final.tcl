# Final database, DEF and netlist from the ECO's database, then timing on extracted wires

set ::clock_tree_built 1
source flow/setup.tcl
load_stage $::env(OUT_DIR)/eco.odb

# The platform gives M8 and M9 no resistance, which stops drop analysis. These are the extraction
# rules' values for the mesh.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Files
# Extraction drops the router's patches from the database, so the files are written first.
save_stage final
write_def $::env(OUT_DIR)/final.def
write_verilog $::env(OUT_DIR)/final.v

# Timing on extracted wires
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
# Port budgets against the mean arrival on the extracted wires, as sign-off reads them
read_constraints
report_scenes
report_clock_skew
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
# Sign-off checks the limits on the scan_en tree too, which case analysis hides here.
unset_case_analysis [get_ports scan_en]
puts "limits with scan_en free"
report_check_types -max_slew -max_capacitance -max_fanout -violators
read_constraints
foreach scene $scenes {
    report_checks -path_delay max -scenes $scene -group_path_count 3 -format end
    report_checks -path_delay min -scenes $scene -group_path_count 3 -format end
}

# Cells, area and threshold voltages
set block [ord::get_db_block]
set core [$block getCoreArea]
set cells 0
set slvt 0
set cell_area 0.0
set slvt_area 0.0
set macro_area 0.0
set hold_buffers 0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
        set slvt_area [expr {$slvt_area + $area}]
    }
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
        set hold_area [expr {$hold_area + $area}]
    }
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "final: %d cells, %.0f um2, utilization %.1f%% with the macros" $cells $cell_area \
    [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts [format "final: SLVT %d cells (%.1f%%), %.1f%% of cell area" $slvt [expr {100.0 * $slvt / $cells}] \
    [expr {100 * $slvt_area / $cell_area}]]
puts [format "final: %d hold buffers, %.1f um2 (%.1f%% of cell area)" $hold_buffers $hold_area \
    [expr {100 * $hold_area / $cell_area}]]

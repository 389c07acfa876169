# Electrical and setup repair, then legal placement

source flow/setup.tcl
load_stage $::env(OUT_DIR)/global.odb

# Port buffers
# Sign-off wants a buffer at every port. On an input it also gives hold repair a place on the
# port's own branch, where the padding for the port's zero hold budget leaves the other paths into
# the same gate alone. Each output buffer then takes the fixed strength PORT_BUFFER, which later
# stages keep (keep_port_buffers in flow/setup.tcl).
buffer_ports -inputs -outputs
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        replace_cell [get_cells [$inst getName]] [get_lib_cells $::env(PORT_BUFFER)]
        incr port_buffers
    }
}
puts "port buffers: $port_buffers outputs driven by $::env(PORT_BUFFER)"
keep_port_buffers

# Limits
# scan_en is held by case analysis in every mode, so repair_design would pass its tree by, while
# sign-off checks slew on it all the same. It is set free for this call only.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# SLVT from here on, for timing only
unset_dont_use *_SL
set_dont_use $never_used
repair_timing -setup -setup_margin 0 -repair_tns 100
set_dont_use [concat $never_used {*_SL}]

# Spare cells
# They come in after global.v, which the equivalence check proves, so that check never sees the
# spare flops. Legal placement then finds their sites, and FIRM keeps them there in later stages.
source flow/spares.tcl

detailed_placement
optimize_mirroring
check_placement -verbose
foreach inst $spares {
    $inst setPlacementStatus FIRM
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage placed
write_def $::env(OUT_DIR)/placed.def
write_verilog $::env(OUT_DIR)/placed.v

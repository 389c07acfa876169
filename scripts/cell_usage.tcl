# SLVT share, hold buffer area and utilization of an afu database

source scripts/read_layout.tcl
if {[catch {read_layout $::env(DB)} message]} {
    puts "cell usage: FAIL, cannot read $::env(DB): $message"
    exit 1
}
set block [ord::get_db_block]
proc um2 {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# Cell classes
# Fill and decap take no part in any figure. Taps count towards utilization only, as in sign-off's
# placement figures, and so do the spare cells, which have a line of their own.
set cells 0
set cell_area 0.0
set tap_area 0.0
set spare_cells 0
set spare_area 0.0
set macro_area 0.0
set slvt_cells 0
set slvt_area 0.0
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [um2 $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master isFiller] || [regexp {^(FILLER|DECAP)} $name]} continue
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        incr spare_cells
        set spare_area [expr {$spare_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} {
        incr slvt_cells
        set slvt_area [expr {$slvt_area + $area}]
    }
    if {[string match $::env(HOLD_PATTERN) [$inst getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $area}]
    }
}
if {$cells == 0} {
    puts "cell usage: FAIL, no standard cells in $::env(DB)"
    exit 1
}

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {($cell_area + $tap_area + $spare_area + $macro_area) / $core_area}]
set slvt_count_share [expr {double($slvt_cells) / $cells}]
set slvt_area_share [expr {$slvt_area / $cell_area}]
set hold_share [expr {$hold_area / $cell_area}]

# Figures against limits
# SLVT is limited by count and by area alike, since the leakage budget is written as a share of cells.
set failures 0
proc judge {label value limit text} {
    set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr ::failures }
    puts [format "cell usage: %-4s %-22s %6.2f%% (limit %.0f%%), %s" $verdict $label [expr {100 * $value}] [expr {100 * $limit}] $text]
}
puts [format "cell usage: %s, %d cells, %.1f um2 of cells, %.1f um2 of taps, %.1f um2 of macros, core %.1f um2" \
    $::env(DB) $cells $cell_area $tap_area $macro_area $core_area]
puts [format "cell usage: spares %d cells, %.1f um2 (%.2f%% of the cell area)" $spare_cells $spare_area \
    [expr {100 * $spare_area / $cell_area}]]
judge "SLVT cells" $slvt_count_share $::env(SLVT_SHARE_MAX) "$slvt_cells of $cells cells"
judge "SLVT area" $slvt_area_share $::env(SLVT_SHARE_MAX) [format "%.0f um2" $slvt_area]
judge "hold buffer area" $hold_share $::env(HOLD_AREA_MAX) [format "%d cells named %s, %.1f um2" $hold_cells $::env(HOLD_PATTERN) $hold_area]
judge "utilization" $utilization $::env(UTILIZATION_MAX) "cells, taps, spares and macros over the core"
puts "cell usage: [expr {$failures ? "FAIL" : "PASS"}], $failures failures"
exit [expr {$failures > 0}]

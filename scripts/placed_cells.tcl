# Placed cell count of an afu database against the planned size

source scripts/read_layout.tcl
if {[catch {read_layout $::env(DB)} message]} {
    puts "placed cells: FAIL, cannot read $::env(DB): $message"
    exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    puts "placed cells: FAIL, no design in $::env(DB)"
    exit 1
}

# Cell classes
# Macros, taps, end caps, fill and decap are left out, as in sign-off's placed_cells. The spare
# cells are counted apart, because the plan is for the design's own logic.
set cells 0
set spares 0
set macros 0
set taps 0
set spacers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        incr macros
    } elseif {$type eq "CORE_SPACER" || [$master isFiller]} {
        incr spacers
    } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
        incr taps
    } elseif {[string match spare_* [$inst getName]]} {
        incr spares
    } else {
        incr cells
    }
}

# Count against the plan
set plan $::env(PLACED_CELLS_PLAN)
set band $::env(PLACED_CELLS_BAND)
set low [expr {round($plan * (1.0 - $band))}]
set high [expr {round($plan * (1.0 + $band))}]
set verdict [expr {$cells >= $low && $cells <= $high ? "PASS" : "FAIL"}]
puts [format "placed cells: %s, %d cells, %d spares, %d taps and end caps, %d fill and decap, %d macros" \
    $::env(DB) $cells $spares $taps $spacers $macros]
puts [format "placed cells: %s, %d cells, %+.1f%% from the plan of %d (%d to %d)" \
    $verdict $cells [expr {100.0 * ($cells - $plan) / $plan}] $plan $low $high]
exit [expr {$verdict ne "PASS"}]

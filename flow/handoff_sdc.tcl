# Constraints of every mode as read on the final database, at one corner

source flow/setup.tcl
if {[llength $corners] != 1} {
    puts "handoff sdc: FAIL, CORNERS must name one corner, not \"$corners\""
    exit 1
}
read_db $::env(FINAL_DB)
source $platform/setRC.tcl

# Clock frame
# The port budgets count from the mean clock arrival, so the corner's parasitics are read before the
# constraints, as sign-off reads them. Nothing is timed after the constraints, so their set_load,
# which would be timed wrongly until the SPEF is read again, needs no second reading. With PIN_FRAME
# the trees count as not built instead, so every port delay is its plain budget from the clock pin,
# and the clocks are propagated by hand.
set pin_frame [expr {[info exists ::env(PIN_FRAME)] && $::env(PIN_FRAME)}]
set ::clock_tree_built [expr {!$pin_frame}]
if {!$pin_frame} {
    read_spef $::env(SPEF)
}
read_constraints

# One file a mode
# Each scene is a mode of its own, named MODE_CORNER (read_constraints in flow/setup.tcl).
foreach mode $::env(TIMING_MODES) {
    set scene ${mode}_$corners
    set_mode $scene
    if {$pin_frame} {
        set_propagated_clock [all_clocks]
    }
    set path [string map [list MODE $mode] $::env(SDC_NAME)]
    file delete $path
    write_sdc -mode $scene $path
    if {![file exists $path]} {
        puts "handoff sdc: FAIL, $path was not written"
        exit 1
    }
    set clocks [lsort [lmap clock [all_clocks] { get_full_name $clock }]]
    puts "handoff sdc: [file tail $path] at $corners, clocks [join $clocks {, }]"
}

# Clock trees, then setup and hold repair in every mode at both corners

source flow/setup.tcl
load_stage $::env(OUT_DIR)/placed.odb

set block [ord::get_db_block]

# Clock wires
# The platform's clock wire value (51 ohm/um) is that of the lowest layers. The trees run on M5 and
# above, which has 19, so the builder would otherwise pad the trees for wires that never come.
set_wire_rc -clock -layer M5

# Macro clock pins off the tree
# The builder puts macros on a tree of their own, which reaches them far from the registers' time.
# Their clock pins are taken off here and joined to a nearby register leaf once the trees stand.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend macro_clocks [list $inst [$pin getNet]]
    $pin disconnect
}

# Trees
# One tree for clk_core through the four group muxes and the twelve gates, and one for clk_csr
# through its mux. The test clocks come in at the muxes, so they share the group trees below them.
set tree_buffers [lmap size {4f 6f 8 12f 16f} { string cat BUFx${size}_ASAP7_75t_L }]
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_L \
    -max_slew $::env(CLOCK_SLEW) -max_skew $::env(CLOCK_SKEW) -apply_ndr none

# Macro clock pins back on the tree
# Each macro gets a buffer of its own beside its clock pin (the pin takes 25 fF), fed from the net of
# its gate's subtree whose arrival, with that buffer, comes closest to MACRO_CLOCK_LEAD ahead of the
# registers nearby. The lead covers the fakerams' 50 ps hold at their inputs, which would otherwise
# take a chain of hold buffers on every pin. The paths into the macros start at registers next to
# them and can spare it, and the read data (218 ps after the clock) gains it.
estimate_parasitics -placement

proc late_arrival {pin} {
    with_output_to_variable text { report_arrival -scene [lindex $::scenes 0] -digits 3 $pin }
    if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $late
}

# Nets of a subtree, with their drivers
proc tree_nets {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend found [list $net $iterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [string match clock_* [$inst getName]]} continue
        lappend found {*}[tree_nets [[$inst findITerm Y] getNet]]
    }
    return $found
}

set macro_buffer BUFx12f_ASAP7_75t_L
set lead $::env(MACRO_CLOCK_LEAD)
# Delay of the macro's buffer and of a micron of wire to it, at the slow corner. A long wire also
# slows the rest of the net, so far nets pay for their distance.
set buffer_delay 25.0
set wire_delay 0.15
set distance_cost 0.5
foreach entry $macro_clocks {
    lassign $entry macro root
    set pin [$macro findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set nets [tree_nets $root]

    # Registers on the nearest leaf
    set nearest ""
    foreach candidate $nets {
        lassign $candidate net driver
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        set sinks [lmap iterm [$net getITerms] {
            expr {[string match SDF* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
        }]
        if {[llength $sinks] && ($nearest eq "" || $distance < $nearest_distance)} {
            set nearest $sinks
            set nearest_distance $distance
        }
    }
    set registers [tcl::mathop::+ {*}[lmap iterm $nearest {
        late_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }]]
    set target [expr {$registers / [llength $nearest] - $lead}]

    set best ""
    foreach candidate $nets {
        lassign $candidate net driver
        lassign [$driver getAvgXY] found x y
        set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        set estimate [expr {[late_arrival $driver_pin] + $buffer_delay + $wire_delay * $distance}]
        set error [expr {abs($estimate - $target) + $distance_cost * $distance}]
        if {$best eq "" || $error < $best_error} {
            set best $net
            set best_error $error
            set best_estimate $estimate
        }
    }

    $pin connect $best
    set box [$macro getBBox]
    set side [expr {$pin_x < [$box xCenter] ? -1 : 1}]
    set location [list [expr {[ord::dbu_to_microns $pin_x] + 3.0 * $side}] [ord::dbu_to_microns $pin_y]]
    set name [string map {. _ \\ "" \[ _ \] _} [$macro getName]]
    insert_buffer -buffer_cell $macro_buffer -load_pins [get_pins [$macro getName]/clk] \
        -location $location -buffer_name clock_$name -net_name clock_$name
    puts [format "macro clock: %s from %s, aimed at %.1f ps, expected %.1f ps" [$macro getName] \
        [$best getName] $target $best_estimate]
}
detailed_placement
estimate_parasitics -placement
foreach entry $macro_clocks {
    set macro [lindex $entry 0]
    puts [format "macro clock: %s arrives at %.1f ps" [$macro getName] \
        [late_arrival [get_pins [$macro getName]/clk]]]
}

# Constraints against the built trees
# Port budgets count from the mean arrival at the registers, which the SDC reads once the trees
# stand, so every mode is read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Scan chain ends
# place.tcl chose each chain's ends by location, before any tree existed, and some fell on late
# gated branches. A port register must lie within 5% of the period of the mean arrival at sign-off,
# so the ends are chosen again by their arrival before repair times the new links.
source flow/chain_ends.tcl

report_clock_skew
report_clock_skew -hold

# Repair
repair_design
unset_dont_use *_SL
set_dont_use $never_used
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(HOLD_SETUP_MARGIN)
set_dont_use [concat $never_used {*_SL}]

# Limits after hold repair
# A hold buffer that takes some loads of a long net can leave the rest of the net on a weak driver
# past its slew limit. The limits are repaired again, and hold after them. The second hold pass has
# a margin just under zero, because with a margin of zero or more a pass on global routes pads again
# every end that meets hold narrowly.
repair_design
repair_timing -hold -hold_margin -1 -setup_margin $::env(HOLD_SETUP_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_scenes

save_stage cts

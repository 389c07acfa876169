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
# One tree for clk_core through the four group muxes, the twelve root gates and the stage gates
# below them, and one for clk_csr through its mux. The test clocks come in at the muxes, so they share the group trees below them.
set tree_buffers [lmap size {4f 6f 8 12f 16f} { string cat BUFx${size}_ASAP7_75t_L }]
# A wire of M4 or M5 longer than about 100 um (20 ohm and 0.18 fF a micron) alone gives over 60 ps
# of slew at the slow corner, and the builder's -max_slew aims only at the registers' pins, so the
# upper levels get a limit on the distance between tree cells as well.
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_L \
    -max_slew $::env(CLOCK_SLEW) -max_skew $::env(CLOCK_SKEW) -apply_ndr none \
    -distance_between_buffers $::env(CLOCK_BUFFER_DISTANCE)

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
# Delay of a macro buffer and of a micron of wire, at the slow corner. The buffers go along the way
# from the chosen net to the macro, one at the net's nearest pin and one every hop after it, so the
# tree's own nets gain no long wire (a net of the upper tree that also ran to the macros had 120 ps
# of slew at its far pins in run 9). Far nets pay for their distance.
set buffer_delay 25.0
set wire_delay 0.15
set distance_cost 0.5
set hop $::env(MACRO_CLOCK_HOP)

# Nearest pin of a net to a point, in microns
proc nearest_pin {net x y} {
    set best ""
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        lassign [$iterm getAvgXY] found px py
        if {!$found} continue
        set d [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $px $py] }
    }
    return $best
}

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
        lassign [nearest_pin $net $pin_x $pin_y] dbu near_x near_y
        set distance [ord::dbu_to_microns $dbu]
        set buffers [expr {1 + int(floor($distance / $hop))}]
        set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        set estimate [expr {[late_arrival $driver_pin] + $buffers * $buffer_delay + $wire_delay * $distance}]
        set error [expr {abs($estimate - $target) + $distance_cost * $distance}]
        if {$best eq "" || $error < $best_error} {
            set best $net
            set best_error $error
            set best_estimate $estimate
            set best_near [list $near_x $near_y $distance $buffers]
        }
    }

    $pin connect $best
    lassign $best_near near_x near_y distance buffers
    set box [$macro getBBox]
    set side [expr {$pin_x < [$box xCenter] ? -1 : 1}]
    # The last stop lies 3 um outside the macro's pin edge
    set end_x [expr {[ord::dbu_to_microns $pin_x] + 3.0 * $side}]
    set end_y [ord::dbu_to_microns $pin_y]
    set start_x [ord::dbu_to_microns $near_x]
    set start_y [ord::dbu_to_microns $near_y]
    set name [string map {. _ \\ "" \[ _ \] _} [$macro getName]]
    # Each insert_buffer on the macro's pin goes between the pin and the buffer before it, so the
    # buffers are placed from the net's end towards the macro.
    for {set k 0} {$k < $buffers} {incr k} {
        set fraction [expr {$buffers == 1 ? 1.0 : double($k) / ($buffers - 1)}]
        set x [expr {$start_x + ($end_x - $start_x) * $fraction}]
        set y [expr {$start_y + ($end_y - $start_y) * $fraction}]
        set suffix [expr {$k == $buffers - 1 ? "" : "_$k"}]
        insert_buffer -buffer_cell $macro_buffer -load_pins [get_pins [$macro getName]/clk] \
            -location [list $x $y] -buffer_name clock_$name$suffix -net_name clock_$name$suffix
    }
    puts [format "macro clock: %s from %s, aimed at %.1f ps, expected %.1f ps, %d buffers over %.0f um" \
        [$macro getName] [$best getName] $target $best_estimate $buffers $distance]
}
detailed_placement
estimate_parasitics -placement
foreach entry $macro_clocks {
    set macro [lindex $entry 0]
    puts [format "macro clock: %s arrives at %.1f ps" [$macro getName] \
        [late_arrival [get_pins [$macro getName]/clk]]]
}

# Slew inside the trees
source flow/clock_slew.tcl
repair_tree_slew $::env(CLOCK_TREE_SLEW) $tree_buffers

# Constraints against the built trees
# Port budgets count from the mean arrival at the registers, which the SDC reads once the trees
# stand, so every mode is read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
source flow/port_skew.tcl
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
repair_hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(HOLD_SETUP_MARGIN)
set_dont_use [concat $never_used {*_SL}]

# Limits after hold repair
# A hold buffer that takes some loads of a long net can leave the rest of the net on a weak driver
# past its slew limit. The limits are repaired again, and hold after them. The second hold pass has
# a margin just under zero, because with a margin of zero or more a pass on global routes pads again
# every end that meets hold narrowly.
repair_design
repair_hold -hold_margin -1 -setup_margin $::env(HOLD_SETUP_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_scenes

save_stage cts

# Slew inside the clock trees, repaired at the slow corner after cts.tcl builds them

# Clock ports whose nets start the trees
set clock_tree_ports {clk_core clk_csr clk_test0 clk_test1 clk_test2 clk_test3}

# Nets from the clock ports through buffers, inverters, muxes and the clock gates' CLK pins
proc clock_tree_nets {} {
    set block [ord::get_db_block]
    set queue {}
    foreach port $::clock_tree_ports {
        set bterm [$block findBTerm $port]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend queue [$bterm getNet] }
    }
    set visited [dict create]
    set nets {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $visited $net]} continue
        dict set visited $net 1
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} continue
            if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    return $nets
}

proc pin_of {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Worst slew at a net's loads and at its driver, in ps
proc tree_net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set slew [get_property [pin_of $iterm] slew_max]
        if {[string is double -strict $slew] && $slew < 1e9 && $slew > $worst} { set worst $slew }
    }
    return $worst
}

proc tree_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# A buffer of the given cell between a net's driver and the given loads, at a location in microns
set clock_slew_buffers 0
proc buffer_loads {cell loads x y} {
    incr ::clock_slew_buffers
    set name clock_slew_$::clock_slew_buffers
    insert_buffer -buffer_cell $cell -load_pins [lmap iterm $loads { pin_of $iterm }] \
        -location [list $x $y] -buffer_name $name -net_name $name
    return $name
}

# The builder aims its slew at the registers' pins only, so a net higher up, with a long wire to
# few loads, can pass 60 ps at its loads. We read each tree net's worst slew on placement parasitics
# and grow its buffer to the next size of the tree's list. A buffer already of the largest size,
# over the limit by a tenth or more, hands the macro clock buffers that cts.tcl hung on it, or else
# its farther half of loads, to a new buffer among them. That split costs the farther registers
# some skew, so a net just over the limit is left to the audit on the routed layout.
proc repair_tree_slew {limit buffers} {
    set block [ord::get_db_block]
    set largest [lindex $buffers end]

    # A buffer beside each clock mux
    # The muxes are AO22x2, the strongest of their kind, and the builder may place a group's root
    # buffer tens of microns away from its mux.
    foreach net [clock_tree_nets] {
        set driver [tree_net_driver $net]
        if {$driver eq "" || ![string match AO22* [[[$driver getInst] getMaster] getName]]} continue
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        lassign [$driver getAvgXY] found x y
        set name [buffer_loads $largest $loads [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        puts "clock slew: $name beside [[$driver getInst] getName]"
    }
    detailed_placement

    for {set round 1} {$round <= 6} {incr round} {
        estimate_parasitics -placement
        set over {}
        foreach net [clock_tree_nets] {
            set slew [tree_net_slew $net]
            if {$slew > $limit} { lappend over [list $net $slew] }
        }
        puts [format "clock slew: round %d, %d tree nets over %.0f ps" $round [llength $over] $limit]
        set changed 0
        foreach entry $over {
            lassign $entry net slew
            set driver [tree_net_driver $net]
            if {$driver eq ""} {
                puts [format "clock slew: %s, %.1f ps, has no cell driver: left" [$net getName] $slew]
                continue
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            set size [lsearch -exact $buffers $master]
            if {$size >= 0 && $size < [llength $buffers] - 1} {
                replace_cell [get_cells [$inst getName]] [get_lib_cells [lindex $buffers [expr {$size + 1}]]]
                puts [format "clock slew: %s, %.1f ps: %s grows from %s to %s" [$net getName] $slew \
                    [$inst getName] $master [lindex $buffers [expr {$size + 1}]]]
                incr changed
                continue
            }
            # The farther half of the loads, by distance from the driver, go to a new buffer
            set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            if {$size >= 0 && [llength $loads] >= 2 && $slew > 1.1 * $limit} {
                lassign [$driver getAvgXY] found dx dy
                set ranked {}
                foreach iterm $loads {
                    lassign [$iterm getAvgXY] found x y
                    lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
                }
                set ranked [lsort -integer -index 0 $ranked]
                set far [lsearch -all -inline -glob -index 1 [lmap entry $ranked {
                    list [lindex $entry 0] [[[lindex $entry 1] getInst] getName] {*}[lrange $entry 1 end]
                }] clock_u_*]
                if {[llength $far]} {
                    # Macro clock buffers hung on the tree go first: they lengthen no register's path
                    set far [lmap entry $far { lreplace $entry 1 1 }]
                } else {
                    set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
                }
                set sum_x 0
                set sum_y 0
                foreach entry $far {
                    set sum_x [expr {$sum_x + [lindex $entry 2]}]
                    set sum_y [expr {$sum_y + [lindex $entry 3]}]
                }
                set x [ord::dbu_to_microns [expr {$sum_x / [llength $far]}]]
                set y [ord::dbu_to_microns [expr {$sum_y / [llength $far]}]]
                set name [buffer_loads $largest [lmap entry $far { lindex $entry 1 }] $x $y]
                puts [format "clock slew: %s, %.1f ps: %d of %d loads to %s" [$net getName] $slew \
                    [llength $far] [llength $loads] $name]
                incr changed
                continue
            }
            puts [format "clock slew: %s, %.1f ps, driven by %s (%s): left" [$net getName] $slew \
                [$inst getName] $master]
        }
        if {!$changed} break
        detailed_placement
    }
}

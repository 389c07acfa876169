# Scan chain ends by clock arrival, once the trees stand

set arrival_scene mbist_slow
set_mode $arrival_scene
set ::port_scene $arrival_scene
array unset ::port_windows
lassign [clock_window clk_core] early late
set mean_arrival [expr {($early + $late) / 2}]
unset ::port_scene
puts [format "scan chains: clk_core arrives at %.1f ps on average in %s" $mean_arrival $arrival_scene]

# Midway between early and late, as the mean counts it. A clk_csr flop gets none.
proc core_arrival {flop} {
    with_output_to_variable text {
        report_arrival -scene $::arrival_scene -digits 3 [get_pins [$flop getName]/CLK]
    }
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}

# SI pins and the chain's end reached from a net, through buffers and inverters
proc next_links {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found end }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            if {[[$iterm getMTerm] getName] eq "SI"} { lappend found $iterm }
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            lappend found {*}[next_links [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

# Input of the buffers that lead from the last flop to scan_out and nowhere else
proc chain_tail {net} {
    set pin ""
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} { return $pin }
        set pin [$driver findITerm A]
        set net [$pin getNet]
        if {[llength [$net getITerms]] > 2 || [llength [$net getBTerms]]} { return $pin }
    }
}

proc distance {inst anchor} {
    lassign [$inst getLocation] x y
    lassign [$anchor getLocation] anchor_x anchor_y
    ord::dbu_to_microns [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
}

# Flop of the chain with the least offset from the mean, plus a little for its distance from the
# port's buffer. Most chains hold hundreds of flops within a picosecond of the mean, and 0.01 ps/um
# then keeps the new end near the old one.
proc nearest_mean {flops offsets anchor excluded} {
    set best ""
    foreach flop $flops offset $offsets {
        if {$offset eq "" || $flop in $excluded} continue
        set cost [expr {$offset + 0.01 * [distance $flop $anchor]}]
        if {$best eq "" || $cost < $best_cost} {
            set best $flop
            set best_cost $cost
        }
    }
    if {$best eq ""} { error "scan chain: no clk_core flop to end on" }
    return $best
}

set block [ord::get_db_block]
for {set index 0} {$index < 16} {incr index} {

    # Flops in chain order, each with the net that feeds its SI
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    set pins {}
    while {1} {
        set links [next_links $net]
        if {[llength $links] != 1} {
            error "scan chain $index forks or stops after [llength $flops] flops"
        }
        set link [lindex $links 0]
        if {$link eq "end"} break
        lappend flops [$link getInst]
        lappend pins $link
        set net [[[$link getInst] findITerm QN] getNet]
    }
    set tail [chain_tail [[$block findBTerm "scan_out\[$index\]"] getNet]]
    if {$tail eq ""} { error "scan chain $index has no buffer before scan_out" }
    lappend pins $tail
    set nets [lmap pin $pins { $pin getNet }]

    # New ends
    # The last flop must not be the first stage of a synchronizer.
    set offsets [lmap flop $flops {
        set time [core_arrival $flop]
        expr {$time eq "" ? "" : abs($time - $mean_arrival)}
    }]
    set port_buffer ""
    foreach iterm [[lindex $nets 0] getITerms] {
        if {[$iterm isOutputSignal]} { set port_buffer [$iterm getInst] }
    }
    set first [nearest_mean $flops $offsets $port_buffer {}]
    set synchronizers [lmap flop $flops {
        expr {[regexp {sync_stage1|reset_stage1} [$flop getName]] ? $flop : [continue]}
    }]
    set last [nearest_mean $flops $offsets [$tail getInst] [concat $first $synchronizers]]

    # Relink
    # Each net that fed an SI stays with the flop before it, so only the links around the moved
    # flops change.
    set after {}
    foreach flop $flops net [lrange $nets 1 end] { dict set after $flop $net }
    set order [concat [list $first] [lmap flop $flops {
        expr {$flop eq $first || $flop eq $last ? [continue] : $flop}
    }] [list $last]]
    set previous [lindex $nets 0]
    foreach flop $order pin [concat [lmap flop $order { $flop findITerm SI }] [list $tail]] {
        if {[$pin getNet] ne $previous} {
            $pin disconnect
            $pin connect $previous
        }
        if {$flop ne ""} { set previous [dict get $after $flop] }
    }

    puts [format "scan chain %d: first %s %.1f ps off the mean (was %.1f), %.0f um from scan_in" \
        $index [$first getName] [lindex $offsets [lsearch $flops $first]] [lindex $offsets 0] \
        [distance $first $port_buffer]]
    puts [format "scan chain %d: last %s %.1f ps off the mean (was %.1f), %.0f um from scan_out" \
        $index [$last getName] [lindex $offsets [lsearch $flops $last]] [lindex $offsets end] \
        [distance $last [$tail getInst]]]
}
estimate_parasitics -placement

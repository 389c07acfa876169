# Clock ports and muxes behind a clock net

# The trace goes back through buffers, inverters, the clock gates' CLK pins and both inputs of the
# clock muxes, and gives {port mux} for every clock port it reaches. The mux is the AO22 that the
# port passes on its way, or empty where the port reaches the net without one.
array set ::roots_of_net {}
proc clock_roots {net} {
    if {[info exists ::roots_of_net($net)]} { return $::roots_of_net($net) }
    set ::roots_of_net($net) {}
    set roots {}
    foreach bterm [$net getBTerms] {
        if {[regexp {^clk_(core|csr|test[0-3])$} [$bterm getName]]} { lappend roots [list [$bterm getName] {}] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[regexp {^(DFF|SDF|DHL|DLL)} $master] || [[$driver getMaster] isBlock]} continue
        foreach input [$driver getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            if {[string match ICG* $master] && [[$input getMTerm] getName] ne "CLK"} continue
            foreach root [clock_roots [$input getNet]] {
                lassign $root port mux
                if {$mux eq "" && [string match AO22* $master]} { set mux [$driver getName] }
                lappend roots [list $port $mux]
            }
        }
    }
    set ::roots_of_net($net) [lsort -unique $roots]
}

# Scan chain definitions of a stitched afu database, as JSON

source scripts/clock_trace.tcl

if {[catch {read_db $::env(DB)} message]} {
    puts "scan chains: FAIL, cannot read $::env(DB): $message"
    exit 1
}
set block [ord::get_db_block]

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# Next link of a chain
# From a net, search through buffers and inverters for the SI pins and scan_out ports it reaches,
# with the number of inverters passed on the way.
proc next_links {net inversions} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inversions] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            if {[[$iterm getMTerm] getName] eq "SI"} { lappend found [list flop $inst $inversions] }
        } elseif {[regexp {^(BUF|HB)} $master]} {
            lappend found {*}[next_links [[$inst findITerm Y] getNet] $inversions]
        } elseif {[regexp {^INV} $master]} {
            lappend found {*}[next_links [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
        }
    }
    return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}

# Chains
set chains {}
set problems {}
for {set index 0} {$index < 16} {incr index} {
    set group [expr {$index / 4}]
    set port "scan_in\[$index\]"
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend problems "$port is missing or unconnected"
        continue
    }
    set net [$bterm getNet]
    set inversions 0
    set flops {}
    set end ""
    while {1} {
        set links [next_links $net 0]
        if {[llength $links] != 1} {
            lappend problems "chain $index forks or stops after [llength $flops] flops ([llength $links] links)"
            break
        }
        lassign [lindex $links 0] kind target passed
        incr inversions $passed
        if {$kind eq "port"} {
            set end $target
            break
        }
        incr inversions
        set roots [lsearch -all -inline -regexp [clock_roots [[$target findITerm CLK] getNet]] {^clk_test}]
        set clocks [lsort -unique [lmap root $roots { lindex $root 0 }]]
        set muxes [lsort -unique [lmap root $roots { lindex $root 1 }]]
        lappend flops [format {{"name": %s, "master": %s, "test_clocks": [%s], "muxes": [%s]}} \
            [json_string [$target getName]] [json_string [[$target getMaster] getName]] \
            [join [lmap clock $clocks { json_string $clock }] ", "] \
            [join [lmap mux $muxes { json_string $mux }] ", "]]
        set net [[$target findITerm QN] getNet]
        if {[llength $flops] > $scan_flops} {
            lappend problems "chain $index loops"
            break
        }
    }
    lappend chains [format {    {"chain": %d, "group": %d, "scan_in": %s, "scan_out": %s, "test_clock": %s, "length": %d, "inversions": %d,
     "flops": [
      %s]}} $index $group [json_string $port] [json_string $end] [json_string clk_test$group] \
        [llength $flops] $inversions [join $flops ",\n      "]]
}

set file [open $::env(CHAINS) w]
puts $file "{\"design\": \"afu\", \"database\": [json_string $::env(DB)], \"scan_flops\": $scan_flops,"
puts $file " \"problems\": \[[join [lmap problem $problems { json_string $problem }] ", "]\],"
puts $file " \"chains\": \[\n[join $chains ",\n"]\n\]}"
close $file
puts "scan chains: [llength $chains] chains of $scan_flops scan flops written to $::env(CHAINS)"
foreach problem $problems { puts "scan chains: $problem" }

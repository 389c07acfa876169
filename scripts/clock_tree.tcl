# Clock tree of afu in one mode at one corner: insertion and skew by scan group, slew at every tree pin

source scripts/clock_trace.tcl
source scripts/read_layout.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set label "clock tree: $mode $corner:"
set failures {}

if {[catch {read_layout $::env(DB)} message]} {
    puts "$label FAIL, cannot read $::env(DB): $message"
    exit 1
}
set block [ord::get_db_block]

# Libraries of the corner
# The fakerams have a typical view only, which serves at both corners.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram7_128x64} {
    read_liberty $lib_dir/$macro.lib
}

set sdc [expr {[info exists ::env(MODE_SDC)] ? $::env(MODE_SDC) : "constraints/$mode.sdc"}]
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_WIRE_LAYER)] && $::env(CLOCK_WIRE_LAYER) ne ""} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# Slew limit on clock paths
# The SDC's own set_max_transition -clock_path binds where one is set, in the files the mode sources.
proc clock_path_limits {file} {
    set limits {}
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach line [split [string map {"\\\n" " "} $text] \n] {
        if {[regexp {^\s*source\s+(constraints/\S+)} $line -> nested]} {
            lappend limits {*}[clock_path_limits $nested]
        } elseif {[regexp {^\s*set_max_transition\s+(\S+).*-clock_path} $line -> value]} {
            lappend limits $value
        }
    }
    return $limits
}
set limits [clock_path_limits $sdc]
if {[llength $limits]} {
    set slew_limit [tcl::mathfunc::min {*}$limits]
    set limit_source "set_max_transition -clock_path in $sdc"
} else {
    set slew_limit $::env(CLOCK_SLEW_MAX)
    set limit_source "no clock path limit in $sdc, so the clock pin bar"
}

# Clocks of the mode
set active_ports [expr {$mode in {shift capture} ? {clk_test0 clk_test1 clk_test2 clk_test3} : {clk_core clk_csr}}]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set clock_of_port([get_full_name $source]) [get_name $clock]
        set rise_of_port([get_full_name $source]) [sta::time_sta_ui [lindex [$clock waveform] 0]]
    }
}
foreach port $active_ports {
    if {![info exists clock_of_port($port)]} { lappend failures "$port carries no clock in $sdc" }
}

# Clock network
# Forward from the mode's clock ports through buffers, inverters, muxes and the clock gates' CLK
# pins, up to the clock pins of registers and macros.
set tree_pins {}
set sinks {}
set tree_cells 0
set visited {}
set queue {}
foreach port $active_ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend queue [$bterm getNet] }
}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $visited $net]} continue
    dict set visited $net 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        lappend tree_pins $pin_name
        if {![$iterm isInputSignal]} continue
        if {[$master isBlock]} {
            lappend sinks [list $pin_name $net macros]
            continue
        }
        if {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
            lappend sinks [list $pin_name $net registers]
            continue
        }
        if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
        if {[regexp {^(BUF|INV|HB)} [$master getName]]} { incr tree_cells }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
    }
}
puts "$label [llength $sinks] clock pins of registers and macros, [llength $tree_pins] tree pins, $tree_cells tree buffers and inverters"
if {$tree_cells == 0} {
    lappend failures "no clock tree: the clock nets carry no buffer or inverter"
}

# Insertion and skew by group
# A sink's group is the test clock that its mux passes in scan mode, so group 3 holds the clk_csr
# registers in function as well. Latency counts from the clock's rising edge at its port. The
# macros are reported apart, because the tree may clock them early or late on purpose.
proc time_of {pin property} {
    set value [get_property [get_pins $pin] $property]
    if {![string is double -strict $value] || abs($value) > 1e9} { return "" }
    return $value
}
set unclocked 0
foreach sink $sinks {
    lassign $sink pin net kind
    set roots [clock_roots $net]
    set group [lindex [regexp -inline {clk_test([0-3])} [lsearch -inline -regexp $roots {^clk_test}]] 1]
    set ports [lsort -unique [lmap root $roots { expr {[lindex $root 0] in $active_ports ? [lindex $root 0] : [continue]} }]]
    set late [time_of $pin arrival_max_rise]
    set early [time_of $pin arrival_min_rise]
    if {$group eq "" || [llength $ports] != 1 || $late eq "" || $early eq ""} {
        incr unclocked
        continue
    }
    set port [lindex $ports 0]
    set key [list $group $clock_of_port($port) $kind]
    dict lappend late_of $key [expr {$late - $rise_of_port($port)}]
    dict lappend early_of $key [expr {$early - $rise_of_port($port)}]
}
foreach group {0 1 2 3} {
    set keys [lsearch -all -inline -index 0 [lsort -index 2 -decreasing [lsort [dict keys $late_of]]] $group]
    if {![llength [lsearch -all -index 2 $keys registers]]} { lappend failures "group $group has no clocked register" }
    foreach key $keys {
        set late [dict get $late_of $key]
        set early [dict get $early_of $key]
        set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
        set longest [tcl::mathfunc::max {*}$late]
        set skew [expr {$longest - [tcl::mathfunc::min {*}$late]}]
        puts [format "%s group %d %-9s %5d %-9s  insertion %7.1f ps mean %7.1f ps max  skew %6.1f ps  early %7.1f to %7.1f ps" \
            $label $group [lindex $key 1] [llength $late] [lindex $key 2] $mean $longest $skew \
            [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
    }
}
if {$unclocked} {
    puts "$label $unclocked sinks reached by no clock of the mode, or by several, are left out of the groups"
}

# Slew at every tree pin
set over {}
set worst 0.0
set worst_pin ""
foreach pin [lsort -unique $tree_pins] {
    set slew [time_of $pin slew_max]
    if {$slew eq ""} {
        lappend failures "no slew at $pin"
        continue
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $pin
    }
    if {$slew > $slew_limit} { lappend over [list $slew $pin] }
}
puts [format "%s slew %.1f ps worst, at %s; limit %.1f ps (%s); %d pins over" \
    $label $worst $worst_pin $slew_limit $limit_source [llength $over]]
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    puts [format "%s   %.1f ps at %s" $label {*}$entry]
}
if {[llength $over]} {
    lappend failures "[llength $over] tree pins over $slew_limit ps of slew"
}

foreach failure $failures { puts "$label FAIL $failure" }
puts "$label [expr {[llength $failures] ? "FAIL" : "PASS"}], [llength $failures] failures"
exit [expr {[llength $failures] > 0}]

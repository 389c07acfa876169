# Later clocks for early registers on input paths, sourced by cts.tcl once the trees stand
#
# An input's budget counts from the mean clock arrival, so a register that captures it on a branch
# well ahead of the mean loses the difference from its setup. In run 27 the ingress control
# registers sat 18.6 ps ahead of the mean at SS on an ungated branch, while the stage gates had put
# most registers later, and they held the worst setup of the block. Each such register whose own
# paths can spare the delay is moved onto a clock buffer of its own leaf, one buffer per leaf net.

set skew_scene [lsearch -inline $::scenes *_slow]
set ::port_scene $skew_scene
array unset ::port_windows
lassign [clock_window clk_core] early late
set skew_mean [expr {($early + $late) / 2}]
unset ::port_scene

# Arrival midway between early and late, as the mean counts it
proc mid_arrival {pin} {
    with_output_to_variable text { report_arrival -scene $::skew_scene -digits 3 $pin }
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

set leaves {}
set paths [find_timing_paths -from [all_inputs] -path_delay max -scenes $skew_scene -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max $::env(PORT_SKEW_SLACK)]
foreach path $paths {
    set inst [file dirname [get_full_name [get_property $path endpoint]]]
    set clock_pin [get_pins -quiet $inst/CLK]
    if {![llength $clock_pin]} continue
    set arrival [mid_arrival $clock_pin]
    if {$arrival eq "" || $skew_mean - $arrival < $::env(PORT_SKEW_EARLY)} continue
    set launched [lindex [find_timing_paths -from $clock_pin -path_delay max -scenes $skew_scene] 0]
    if {$launched ne "" && [get_property $launched slack] < $::env(PORT_SKEW_LAUNCH)} {
        puts [format "port skew: %s, %.1f ps early, left: its own paths have %.1f ps" $inst \
            [expr {$skew_mean - $arrival}] [get_property $launched slack]]
        continue
    }
    set db_inst [[ord::get_db_block] findInst $inst]
    set net [[$db_inst findITerm CLK] getNet]
    dict lappend leaves [$net getName] [list [get_full_name $clock_pin] $db_inst $arrival [get_property $path slack]]
}

set skew_buffers 0
dict for {net sinks} $leaves {
    set sinks [lsort -unique -index 0 $sinks]
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        lassign [[lindex $sink 1] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set name port_skew_[incr skew_buffers]
    insert_buffer -buffer_cell $::env(PORT_SKEW_BUFFER) -load_pins [get_pins [lmap sink $sinks { lindex $sink 0 }]] \
        -location [list [ord::dbu_to_microns [expr {$sum_x / [llength $sinks]}]] \
            [ord::dbu_to_microns [expr {$sum_y / [llength $sinks]}]]] \
        -buffer_name $name -net_name $name
    foreach sink $sinks {
        puts [format "port skew: %s on %s, %.1f ps before the mean of %.1f ps, setup %.1f ps" [lindex $sink 0] $name \
            [expr {$skew_mean - [lindex $sink 2]}] $skew_mean [lindex $sink 3]]
    }
}
detailed_placement
estimate_parasitics -placement
dict for {net sinks} $leaves {
    foreach sink $sinks {
        set arrival [mid_arrival [get_pins [lindex $sink 0]]]
        puts [format "port skew: %s now %.1f ps from the mean" [lindex $sink 0] [expr {$arrival - $skew_mean}]]
    }
}
puts "port skew: $skew_buffers buffers"

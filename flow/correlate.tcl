# The flow's timer beside sign-off's slack on one routed layout, at one corner

source flow/load_routed.tcl

set scene [lindex $scenes 0]
set signoff $::env(SIGNOFF_TIMING)
set fields {slew cap input_pins nets fanout}

# Sign-off's slack
# The worst slack of each end and side, in ps, from sign-off's own list. A port also stands for the
# paths that start there.
set facts [open $signoff/sta.tsv]
while {[gets $facts line] >= 0} {
    if {![string match "slack\t*" $line]} continue
    lassign [split $line \t] - side - - slack end start
    set slack [expr {$slack * 1e3}]
    foreach name [list $end $start] {
        if {$name ne $end && [string match */* $name]} continue
        if {![info exists signoff_slack($side,$name)] || $slack < $signoff_slack($side,$name)} {
            set signoff_slack($side,$name) $slack
        }
    }
}
close $facts

# file_lines PATH: the lines of a text file
proc file_lines {path} {
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    return $lines
}

# What each timer reads
# Sign-off keeps its own copies of some libraries. Each is held against the platform's file of
# the same name, line by line.
puts "correlate: CRPR [expr {[sta::crpr_enabled] ? "on" : "off"}] in the flow's timer"
set libraries [lmap file $library_files($corners) { file tail $file }]
regexp {set ::so::libs \[list ([^\]]*)\]} [join [file_lines $signoff/sta.tcl] \n] -> signoff_libraries
foreach path $signoff_libraries {
    set path [string trim $path \"]
    set name [file tail $path]
    if {[string match *fakeram* $name]} continue
    if {$name ni $libraries} {
        puts "correlate: sign-off library $name, which the flow does not read"
        continue
    }
    set platform_path $::env(PLATFORM_DIR)/lib/NLDM/$name
    if {$path eq $platform_path} {
        puts "correlate: sign-off library $name, the platform's"
        continue
    }
    set changed {}
    foreach own [file_lines $path] theirs [file_lines $platform_path] {
        if {$own ne $theirs} {
            lappend changed [list [string trim $theirs] [string trim $own]]
        }
    }
    puts "correlate: sign-off library $name, own copy, [llength $changed] lines differ, first [lindex $changed 0]"
}

# Derates and a port budget as each timer holds them
set flow_sdc $::env(CORRELATE_LOGS)/flow_[file tail $signoff].sdc
write_sdc -mode $scene $flow_sdc
foreach {who file scale} [list flow $flow_sdc 1 sign-off $signoff/effective.sdc 1000] {
    foreach line [lsearch -all -inline -regexp [file_lines $file] {^set_timing_derate|set_input_delay .*ing_tvalid}] {
        if {[regexp {^set_input_delay ([-0-9.]+) (.*)} $line -> delay rest]} {
            set line [format "set_input_delay %.3f ps %s" [expr {$delay * $scale}] $rest]
        }
        puts "correlate: $who: $line"
    }
}

# Ends to compare
# The worst end of each side in both timers, and those that CORRELATE_ENDS names as pairs of
# side and pin or port.
set ends {}
foreach side {max min} {
    set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    dict set ends [list $side [get_full_name [get_property $worst endpoint]]] 1
    set signoff_worst ""
    foreach key [array names signoff_slack $side,*] {
        set name [string range $key [string length $side,] end]
        if {![string match */* $name] && ![llength [get_ports -quiet $name]]} continue
        if {$signoff_worst eq "" || $signoff_slack($key) < $signoff_slack($side,$signoff_worst)} {
            set signoff_worst $name
        }
    }
    dict set ends [list $side $signoff_worst] 1
}
if {[info exists ::env(CORRELATE_ENDS)]} {
    foreach {side name} $::env(CORRELATE_ENDS) {
        dict set ends [list $side $name] 1
    }
}
set ends [concat {*}[dict keys $ends]]

# path_options NAME: -from an input port, -to an output port or a pin
proc path_options {name} {
    set port [get_ports -quiet $name]
    if {[llength $port]} {
        return [list [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}] $port]
    }
    return [list -to [get_pins $name]]
}

# figures CASE: one line for each end, its full report, and its points for the stage table
proc figures {case} {
    global ends fields signoff_slack stages
    puts [format "correlate: %s: worst setup %.1f ps, hold %.1f ps, clk_core window %.2f to %.2f ps" $case \
        [worst_slack -max] [worst_slack -min] {*}$::port_windows(clk_core)]
    foreach {side name} $ends {
        set options [path_options $name]
        set path [lindex [find_timing_paths -path_delay $side {*}$options -group_path_count 1 -sort_by_slack] 0]
        set start [get_property $path startpoint]
        set launch port
        if {![get_property $start is_port]} {
            foreach pin [get_pins -of_objects [get_property $start instance]] {
                if {[get_property $pin is_register_clock]} {
                    set launch [format %.1f [get_property $pin arrival_${side}_rise]]
                }
            }
        }
        set signoff [expr {[info exists signoff_slack($side,$name)] ? [format %+.1f $signoff_slack($side,$name)] : "none"}]
        puts [format "correlate: %s: %s %s slack %+.1f (sign-off %s) arrival %.1f required %.1f launch clock %s capture clock %.1f CRPR %.1f check %.1f from %s" \
            $case $side $name [get_property $path slack] $signoff [get_property $path arrival] [get_property $path required] \
            $launch [expr {([$path target_clk_arrival] - [$path target_clk_time]) * 1e12}] [expr {[$path check_crpr] * 1e12}] \
            [expr {[$path margin] * 1e12}] [get_full_name $start]]
        report_checks -path_delay $side {*}$options -format full_clock_expanded -fields $fields -digits 2
        set points {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set load ""
            if {[get_property $pin direction] eq "output"} {
                set load [get_property [get_nets -of_objects $pin] capacitance]
            }
            lappend points [list [get_full_name $pin] [get_property $point arrival] $load]
        }
        set stages($case,$side,$name) $points
    }
}

# compare CASE: the flow's slack less sign-off's over every end that both time, in ps
# Repair works on the ends that a reading puts near its worst: within 10 ps (edge), 50 ps (near), and
# within 150 ps (wide), about what a clock of 800 ps takes from a layout closed at 941 ps.
proc compare {case} {
    global signoff_slack
    set table [open $::env(CORRELATE_LOGS)/ends_[file tail $::env(SIGNOFF_TIMING)]_$case.tsv w]
    foreach side {max min} {
        set worst [worst_slack -$side]
        array unset found
        array unset above
        foreach key [array names signoff_slack $side,*] {
            set name [string range $key [string length $side,] end]
            set object [expr {[string match */* $name] ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
            if {![llength $object] || [catch {get_property $object slack_$side} slack] || $slack eq "" || abs($slack) > 1e6} continue
            set difference [expr {$slack - $signoff_slack($key)}]
            puts $table [format "%s\t%s\t%.2f\t%.2f" $side $name $slack $signoff_slack($key)]
            foreach {label window} {all 1e9 wide 150 near 50 edge 10} {
                if {$slack < $worst + $window} {
                    lappend found($label) $difference
                }
            }
            set kind [expr {[string match */* $name] ? "pin" : "port"}]
            if {$slack < $worst + 150 && (![info exists above($kind)] || $difference > [lindex $above($kind) 0])} {
                set above($kind) [list $difference $name]
            }
        }
        foreach label {all wide near edge} {
            if {![info exists found($label)]} continue
            set values [lsort -real $found($label)]
            set count [llength $values]
            set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
            puts [format "correlate: %s: %s %s %d ends, flow less sign-off mean %+.1f, 1%% %+.1f, 50%% %+.1f, 99%% %+.1f, from %+.1f to %+.1f ps" \
                $case $side $label $count $mean [lindex $values [expr {$count / 100}]] [lindex $values [expr {$count / 2}]] \
                [lindex $values [expr {$count * 99 / 100}]] [lindex $values 0] [lindex $values end]]
        }
        foreach kind {pin port} {
            if {[info exists above($kind)]} {
                puts [format "correlate: %s: %s wide, most above sign-off at a %s: %+.1f ps at %s" $case $side $kind {*}$above($kind)]
            }
        }
    }
    close $table
}

# wire_loads: the wire capacitance of every net, in fF
proc wire_loads {} {
    set loads {}
    foreach net [get_nets *] {
        dict set loads [get_full_name $net] [get_property $net wire_capacitance]
    }
    return $loads
}

# The flow's own reading
figures flow
compare flow
set flow_loads [wire_loads]

# Sign-off's parasitics
# The budgets are measured again on these wires, as sign-off measures them.
read_spef $::env(SIGNOFF_SPEF)
read_constraints
set ratios {}
set flow_total 0.0
set signoff_total 0.0
dict for {net load} [wire_loads] {
    set flow_load [dict get $flow_loads $net]
    set flow_total [expr {$flow_total + $flow_load}]
    set signoff_total [expr {$signoff_total + $load}]
    if {$load > 0.1} {
        lappend ratios [expr {$flow_load / $load}]
    }
}
set ratios [lsort -real $ratios]
set count [llength $ratios]
puts [format "correlate: wire capacitance %.1f pF in the flow's extraction, %.1f pF in sign-off's, %.3f times; by net %.3f median, %.3f to %.3f from 5%% to 95%% over %d nets" \
    [expr {$flow_total / 1e3}] [expr {$signoff_total / 1e3}] [expr {$flow_total / $signoff_total}] [lindex $ratios [expr {$count / 2}]] \
    [lindex $ratios [expr {$count / 20}]] [lindex $ratios [expr {$count * 19 / 20}]] $count]
figures spef
compare spef

# Inputs timed one by one
source tools/inputs_alone.tcl
read_constraints
figures single
compare single

# Stages whose delay moved by more than 1 ps, with the driver's load in fF
foreach {side name} $ends {
    set base $stages(flow,$side,$name)
    set pins [lmap point $base { lindex $point 0 }]
    set other {}
    foreach case {spef single} {
        if {[lmap point $stages($case,$side,$name) { lindex $point 0 }] ne $pins} {
            lappend other $case
        }
    }
    if {[llength $other]} {
        puts "correlate: stages $side $name: another path in [join $other { and }]"
        continue
    }
    set previous {}
    foreach flow $base spef $stages(spef,$side,$name) single $stages(single,$side,$name) {
        if {[llength $previous]} {
            set steps [lmap now [list $flow $spef $single] before $previous { expr {[lindex $now 1] - [lindex $before 1]} }]
            if {abs([lindex $steps 0] - [lindex $steps 1]) > 1 || abs([lindex $steps 1] - [lindex $steps 2]) > 1} {
                set loads [expr {[lindex $flow 2] eq "" ? "" : [format " load %.2f, %.2f" [lindex $flow 2] [lindex $spef 2]]}]
                puts [format "correlate: stage %s %s %s: %+.2f, %+.2f, %+.2f ps%s" $side $name [lindex $flow 0] {*}$steps $loads]
            }
        }
        set previous [list $flow $spef $single]
    }
}

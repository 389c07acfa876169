# Port timing of the final database, or of its Liberty model in a one-cell top, at one corner

source flow/setup.tcl
set abstract [info exists ::env(MODEL_LIB)]

if {$abstract} {
    read_lef $::env(MODEL_LEF)
    read_liberty $::env(MODEL_LIB)
    read_verilog $::env(WRAPPER)
    link_design afu_top
    read_sdc $::env(PORTS_SDC)
    set sample_scene ""
} else {
    read_db $::env(FINAL_DB)
    read_sdc -mode ports $::env(PORTS_SDC)
    read_sdc -mode budget $::env(BUDGET_SDC)
    read_sdc -mode groups $::env(GROUPS_SDC)
    foreach mode {ports budget groups} {
        define_scene $mode -mode $mode -liberty [concat $library_files($corners) $macro_library_files]
    }
    set sample_scene ports
    # The SDC's set_load is timed wrongly until the SPEF is read, so the SPEF comes after the SDC.
    read_spef $::env(SPEF)
}

# Worst slack of the paths from or to some ports, and whether the worst one crosses a macro
proc port_slack {scene side ports delay} {
    set options [expr {$scene eq "" ? {} : [list -scenes $scene]}]
    set ends [find_timing_paths -$side $ports -path_delay $delay -group_path_count 1 -sort_by_slack {*}$options]
    if {![llength $ends]} {
        return {none 0}
    }
    set worst [lindex $ends 0]
    set pins [lmap point [get_property $worst points] { get_full_name [get_property $point pin] }]
    return [list [format %.1f [get_property $worst slack]] [expr {[string match *u_macro/* $pins] ? 1 : 0}]]
}

# Sample ports of each interface
# The model is timed twice, with the block's derate on its arcs as a top would set it, and without.
set derate_cases {derated}
if {$abstract} {
    set model [get_lib_cells */afu]
    lappend derate_cases plain
}
foreach case $derate_cases {
    if {$case eq "plain"} {
        set_timing_derate -early -cell_delay 1.0 $model
        set_timing_derate -late -cell_delay 1.0 $model
    }
    foreach {interface port} $::env(SAMPLE_PORTS) {
        set side [expr {[get_property [get_ports $port] direction] eq "input" ? "from" : "to"}]
        foreach {check delay} {setup max hold min} {
            lassign [port_slack $sample_scene $side [get_ports $port] $delay] slack macro
            puts "compare: $corners $case $interface $port $check $slack $macro"
        }
    }
}
if {$abstract} {
    exit
}

# Margins at the port budgets
foreach {interface patterns} $::env(INTERFACES) {
    set inputs [get_ports $patterns -filter "direction == input"]
    set outputs [get_ports $patterns -filter "direction == output"]
    foreach {check delay} {setup max hold min} {
        set results {}
        foreach {side ports} [list from $inputs to $outputs] {
            if {[llength $ports]} {
                lappend results [port_slack budget $side $ports $delay]
            }
        }
        set worst [lindex [lsort -real -index 0 [lsearch -all -inline -not -index 0 $results none]] 0]
        puts "margin: $corners $interface $check [lindex $worst 0] [lindex $worst 1]"
    }
}

# Hold between scan groups in capture
# Each test pin has a clock of its own here, so a path between two clocks crosses groups. Its hold
# slack is the skew that the top may leave between those two pins.
set_mode groups
foreach launch {clk_test0 clk_test1 clk_test2 clk_test3} {
    foreach capture {clk_test0 clk_test1 clk_test2 clk_test3} {
        if {$launch eq $capture} continue
        set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay min \
            -group_path_count 1 -sort_by_slack -scenes groups]
        set slack [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none"}]
        puts "groups: $corners $launch $capture hold $slack"
    }
}

# Drivers, loads and derates shared by every mode

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakerams come with a typical view only, so they get twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Port budgets
# A budget counts from the mean clock arrival at the registers, early or late as the block's own
# clock paths are derated: an input is launched at the mean late arrival for setup and at the mean
# early one for hold, and an output is captured at the early one for setup and the late one for
# hold. The delays are numbers. With a register's clock pin as the reference, the flow's timer and
# sign-off's took opposite sides of that pin's arrival on the outputs, 36 ps apart at FF, and the
# pin's offset from the mean and its shared clock path moved the inputs by up to 2 ps (run 30).
# Sign-off reads one corner a session. The flow reads every scene as a mode of its own and names it
# in port_scene. Each clock is measured once a reading, since a measurement walks every register.
array unset ::port_windows

# clock_window CLOCK: the mean early and late arrival in ps at its rising-edge registers, macros and
# clock gates left out; zero before the tree is built
proc clock_window {clock} {
    global port_windows
    if {[info exists port_windows($clock)]} {
        return $port_windows($clock)
    }
    set port_windows($clock) {0.0 0.0}
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return $port_windows($clock)
    }
    set clock [lindex [get_clocks $clock] 0]
    set_propagated_clock $clock
    set name [get_name $clock]
    # Sign-off's early run keeps its clocks ideal, and there the budgets stay as they are written.
    if {![$clock is_propagated]} {
        return $port_windows($name)
    }
    set scene [expr {[info exists ::port_scene] ? [list -scene $::port_scene] : {}}]
    set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set early_total 0.0
    set late_total 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} { set gate 1 }
        }
        if {$gate} continue
        sta::redirect_string_begin
        report_arrival {*}$scene -digits 6 $pin
        set text [sta::redirect_string_end]
        if {[regexp "\\($name \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
            set early_total [expr {$early_total + $early - $rise}]
            set late_total [expr {$late_total + $late - $rise}]
            incr count
        }
    }
    if {!$count} {
        error "clock_window: no register of $name has an arrival"
    }
    set port_windows($name) [list [expr {$early_total / $count}] [expr {$late_total / $count}]]
}

# port_delay input|output max|min CLOCK BUDGET: the delay to set for a budget in ps
proc port_delay {direction side clock budget} {
    lassign [clock_window $clock] early late
    set late_side [expr {($direction eq "input") == ($side eq "max")}]
    set arrival [expr {$late_side ? $late : $early}]
    expr {$direction eq "input" ? $budget + $arrival : $budget - $arrival}
}

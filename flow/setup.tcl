# Libraries and views for every layout stage

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram7_64x256 fakeram_256x128 fakeram7_128x64}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}

# Timing corners
# Placement times the slow corner alone. From the clock tree on, CORNERS is "slow fast", and every
# mode in TIMING_MODES is timed at both. The fakerams have only a typical view, which serves both corners.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
array set corner_tag {slow SS fast FF}
foreach corner $corners {
    set library_files($corner) {}
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            lappend library_files($corner) [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_$corner_tag($corner)_nldm_2*.lib.gz]] 0]
        }
        lappend library_files($corner) $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_$corner_tag($corner)_nldm_220123.lib
    }
    foreach file $library_files($corner) {
        read_liberty $file
    }
}
set macro_library_files [lmap macro $macro_masters { string cat $platform/lib/NLDM/$macro.lib }]
foreach file $macro_library_files {
    read_liberty $file
}

# Cells kept out of every stage, SLVT too until timing repair
set never_used {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICG*}
set_dont_use [concat $never_used {*_SL}]

# Hold repair
# The kit's delay cells (HOLD_DELAY_CELLS) fall under the fractional drives above, which stay out
# of every other repair. Hold repair may use them: one gives the delay of two or three buffers in
# less area, and hold buffers must stay under 8% of the cell area.
proc repair_hold {args} {
    set cells $::env(HOLD_DELAY_CELLS)
    if {$cells ne ""} {
        unset_dont_use $cells
    }
    repair_timing -hold {*}$args
    if {$cells ne ""} {
        set_dont_use $cells
    }
}

# Instances of a macro master, in name order
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

# Output port buffers
# Every output is driven by one buffer of PORT_BUFFER, put in by repair.tcl. Repair and the ECO
# neither size, move off nor buffer past it, so hold padding on an output path goes before it.
proc keep_port_buffers {} {
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [[$inst getMaster] getName] eq $::env(PORT_BUFFER)} {
                set_dont_touch [get_cells [$inst getName]]
                set_dont_touch [get_nets [$net getName]]
            }
        }
    }
}

proc load_stage {odb} {
    read_db $odb
    keep_port_buffers
    read_constraints
    source $::platform/setRC.tcl
}

# Constraints of one mode, or of every mode in TIMING_MODES at each corner. A second call reads the
# files again into the same scenes.
# The port budgets count from a corner's own mean clock arrival (port_delay in
# constraints/environment.sdc), so every scene is a mode of its own, read with port_scene naming it,
# as sign-off reads one corner a session.
proc read_constraints {} {
    if {![info exists ::env(TIMING_MODES)]} {
        read_sdc $::env(SDC)
        return
    }
    if {![info exists ::scenes]} {
        foreach mode $::env(TIMING_MODES) {
            foreach corner $::corners {
                set_mode ${mode}_$corner
                define_scene ${mode}_$corner -mode ${mode}_$corner \
                    -liberty [concat $::library_files($corner) $::macro_library_files]
                lappend ::scenes ${mode}_$corner
            }
        }
        set_mode [lindex $::scenes 0]
    }
    foreach scene $::scenes {
        set ::port_scene $scene
        read_sdc -mode $scene constraints/[regsub {_(slow|fast)$} $scene {}].sdc
    }
    unset ::port_scene
}

# Setup and hold of every scene
proc report_scenes {} {
    foreach scene [expr {[info exists ::scenes] ? $::scenes : [list ""]}] {
        set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
        puts [format "scene %-14s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $scene \
            [worst_slack -max {*}$options] [total_negative_slack -max {*}$options] \
            [worst_slack -min {*}$options] [total_negative_slack -min {*}$options]]
    }
}

proc save_stage {name} {
    write_db $::env(OUT_DIR)/$name.odb
}

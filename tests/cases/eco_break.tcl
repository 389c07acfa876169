# A routed copy of afu that misses setup at SS and hold at FF, for the test of the ECO stage

source flow/load_routed.tcl

# Setup: an RVT twin shares the cell's layout, so its wires stay as they are.
proc slower_twin {inst} {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || ![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem]} {
        return ""
    }
    return ${stem}R
}

# Hold: the nets that a removed buffer leaves behind are routed again below, so that the copy has
# no open net.
proc hold_buffer {inst} {
    string match hold* [$inst getName]
}

# worsen(delay, scene, target, choose, change): changes one cell a round on the worst paths of
# the scene until its worst slack falls below the target
proc worsen {delay scene target choose change} {
    set changed 0
    while {[worst_slack -$delay -scene $scene] > $target} {
        set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 200 -sort_by_slack]
        set found ""
        foreach end [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]] {
            foreach point [get_property [lindex $end 1] points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
                set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
                if {$inst ne "NULL" && [$choose $inst] ni {"" 0}} {
                    set found $inst
                    break
                }
            }
            if {$found ne ""} break
        }
        if {$found eq ""} {
            puts "eco case: FAIL, no cell left to change on the worst $delay paths of $scene"
            exit 1
        }
        puts "eco case: $scene [$found getName] [[$found getMaster] getName] [$change $found]"
        incr changed
    }
    puts [format "eco case: %s %s WNS %.1f ps after %d changes" $scene [expr {$delay eq "max" ? "setup" : "hold"}] \
        [worst_slack -$delay -scene $scene] $changed]
}

proc swap_slower {inst} {
    set twin [slower_twin $inst]
    replace_cell [$inst getName] $twin
    return "swapped to $twin"
}

proc remove_buffer {inst} {
    set nets [lmap pin {A Y} { [[$inst findITerm $pin] getNet] getName }]
    remove_buffers [$inst getName]
    foreach name $nets {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return removed
}

report_scenes
global_route -start_incremental
worsen max func_slow $::env(CASE_SETUP_MISS) slower_twin swap_slower
worsen min func_fast $::env(CASE_HOLD_MISS) hold_buffer remove_buffer
global_route -end_incremental
detailed_route -output_drc $::env(CASE_BROKEN)_drc.rpt -verbose 1
report_scenes

write_db $::env(CASE_BROKEN).odb
write_def $::env(CASE_BROKEN).def

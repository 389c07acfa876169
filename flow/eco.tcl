# Timing ECO on the routed layout, with new and resized cells and only their nets routed again

# The typical corner may be named in CORNERS as well; setup.tcl knows only slow and fast.
array set corner_tag {typical TT}
source flow/load_routed.tcl
set block [ord::get_db_block]

# Slack of every scene, and the limits as the timer counts them
proc timing_figures {} {
    set figures {}
    foreach scene $::scenes {
        dict set figures $scene [list [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    dict set figures limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::max_fanout_violation_count]]
    return $figures
}

proc signal_nets {} {
    lmap net [[ord::get_db_block] getNets] {
        expr {[$net isSpecial] || [$net getSigType] in {POWER GROUND} ? [continue] : $net}
    }
}

# Every pin of a net with its shape, so that a moved or swapped cell shows
proc pin_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lsort $pins
}

proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return none
    }
    set data {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        append data [$wire getOpcode $index] " " [$wire getData $index] ";"
    }
    zlib crc32 $data
}

set before [timing_figures]
dict for {scene slacks} $before {
    puts [format "eco: before %-16s %s" $scene [lmap value $slacks { format %.1f $value }]]
}

# Fill goes out, so that new cells find room. It is laid again after routing, as in route.tcl.
remove_fillers

set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins {}
set wires {}
foreach net [signal_nets] {
    dict set pins [$net getName] [pin_signature $net]
    dict set wires [$net getName] [wire_signature $net]
}

# Request synchronizer
# Its two flops on clk_core have 675 ps to resolve at SS at 800 ps, and as RVT flops their MTBF came
# to a few years (run 42). Both become SLVT here, whose latch resolves faster, on the same footprint
# and wires, and repair may not resize them. Swapped before the tree,
# they had moved the clock tree and routing by 40 ps of setup (run 41).
set synchronizers {}
foreach inst [$block getInsts] {
    if {[string match *u_sync_request.sync_stage* [$inst getName]]} {
        set master [regsub {_(R|L|SL)$} [[$inst getMaster] getName] _SL]
        $inst swapMaster [[ord::get_db] findMaster $master]
        lappend synchronizers $inst
    }
}
if {[llength $synchronizers] != 2} {
    error "eco: [llength $synchronizers] request synchronizer flops found, expected 2"
}
foreach inst $synchronizers {
    set_dont_touch [get_cells [$inst getName]]
    puts "eco: synchronizer [$inst getName] is [[$inst getMaster] getName]"
}

# Repair
# Sizing and buffering only: no pin swaps, copies or removed buffers, which would change cells
# that are otherwise left alone.
global_route -start_incremental
unset_dont_use *_SL
set_dont_use $never_used
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
# Hold goes to the margin at the ends that miss it and no further: ends that meet it keep what they have.
repair_hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_HOLD_SETUP_MARGIN) -hold_missed_only
set_dont_use [concat $never_used {*_SL}]

# Hold ends that repair left under the margin
# repair_hold buffers the net that drives a missing end, and where that net also carries paths with
# little setup it stops. Here the buffer goes on one input pin of the end's path, the one nearest the
# end whose own setup slack covers the margin and the buffer's delay at SS, so that it delays no
# path with less setup. In run 33 a capture-mode end stayed at +15.0 ps at FF behind a full adder
# whose other input carried the setup path.
set pin_buffers 0
set seen_ends {}
foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $::env(ECO_HOLD_MARGIN)] {
    set end [get_full_name [get_property $path endpoint]]
    if {[dict exists $seen_ends $end] || [[get_property $path endpoint] is_top_level_port]} continue
    dict set seen_ends $end 1
    set chosen ""
    foreach point [lreverse [get_property $path points]] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "input" || [sta::is_clock $pin]} continue
        # The request synchronizer's flops are kept from repair, so their pins take no buffer.
        set pin_inst [$block findInst [file dirname [get_full_name $pin]]]
        if {$pin_inst ne "NULL" && [$pin_inst isDoNotTouch]} continue
        if {[get_property $pin slack_max] >= $::env(ECO_HOLD_SETUP_MARGIN) + $::env(ECO_HOLD_PIN_SETUP)} {
            set chosen $pin
            break
        }
    }
    if {$chosen eq ""} {
        puts [format "eco: hold at %s left at %.1f ps, no pin on its path has the setup" $end [get_property $path slack]]
        continue
    }
    incr pin_buffers
    set pin_name [get_full_name $chosen]
    lassign [[$block findInst [file dirname $pin_name]] getLocation] x y
    insert_buffer -buffer_cell $::env(ECO_HOLD_PIN_CELL) -load_pins $chosen -buffer_name eco_hold_$pin_buffers \
        -net_name eco_hold_$pin_buffers -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    puts [format "eco: hold at %s, %.1f ps: eco_hold_%d on %s (%.1f ps of setup)" $end [get_property $path slack] \
        $pin_buffers $pin_name [get_property $chosen slack_max]]
}

# Legal placement of the new and resized cells
# Every other cell is locked while the legalizer runs, and placed again after it.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} continue
    if {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set place [list {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells $name]} {
        dict set added $name [list $master {*}$place]
        continue
    }
    set old [dict get $cells $name]
    if {[lindex $old 0] ne $master} {
        dict set resized $name [list [lindex $old 0] $master]
    }
    if {[lrange $old 1 end] ne $place} {
        dict set moved $name [list {*}[lrange $old 1 end] {*}$place]
    }
}
set removed [lmap name [dict keys $cells] { expr {[$block findInst $name] eq "NULL" ? $name : [continue]} }]

# Nets routed again
# A net whose pins changed or moved loses its wires, and so does a net that has none. The router
# keeps the wires of every other net and routes only what is missing.
set touched {}
foreach net [signal_nets] {
    set name [$net getName]
    set unrouted [expr {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
    if {$unrouted || ![dict exists $pins $name] || [dict get $pins $name] ne [pin_signature $net]} {
        dict set touched $name 1
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(OUT_DIR)/eco_drc.rpt -verbose 1

filler_placement [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement

# Files
# Extraction drops the router's patches from the database, so the files are written first.
save_stage eco
write_def $::env(OUT_DIR)/eco.def
write_verilog $::env(OUT_DIR)/eco.v

set rerouted {}
set disturbed {}
foreach net [signal_nets] {
    set name [$net getName]
    if {[dict exists $wires $name] && [dict get $wires $name] eq [wire_signature $net]} continue
    if {[dict exists $touched $name]} {
        lappend rerouted $name
    } else {
        lappend disturbed $name
    }
}

# Timing on the extracted wires of the new layout
# The clock trees are left alone, so the port budgets read at the start still hold. Reading the
# constraints again would take most of the run's time once more.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $::env(OUT_DIR)/eco.spef
read_spef $::env(OUT_DIR)/eco.spef
set after [timing_figures]
dict for {scene slacks} $after {
    puts [format "eco: after  %-16s %s" $scene [lmap value $slacks { format %.1f $value }]]
}

# Report
proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
proc json_list {values} {
    return "\[[join [lmap value $values { json_string $value }] {, }]\]"
}
proc json_table {table} {
    if {![dict size $table]} {
        return "\{\}"
    }
    set rows [lmap {name values} $table { string cat "    " [json_string $name] ": " [json_list $values] }]
    return "\{\n[join $rows ",\n"]\n  \}"
}
proc json_slacks {figures} {
    set rows {}
    foreach scene $::scenes {
        lassign [dict get $figures $scene] setup setup_total hold hold_total
        lappend rows [format {    "%s": {"setup_wns": %.2f, "setup_tns": %.2f, "hold_wns": %.2f, "hold_tns": %.2f}} \
            $scene $setup $setup_total $hold $hold_total]
    }
    lassign [dict get $figures limits] slew capacitance fanout
    lappend rows [format {    "limits": {"max_slew": %d, "max_capacitance": %d, "max_fanout": %d}} $slew $capacitance $fanout]
    return "\{\n[join $rows ",\n"]\n  \}"
}
set file [open $::env(OUT_DIR)/eco.json w]
puts $file "\{"
puts $file "  \"database\": [json_string $::env(ROUTED_DB)],"
puts $file "  \"added\": [json_table $added],"
puts $file "  \"resized\": [json_table $resized],"
puts $file "  \"moved\": [json_table $moved],"
puts $file "  \"removed\": [json_list $removed],"
puts $file "  \"rerouted\": [json_list $rerouted],"
puts $file "  \"disturbed\": [json_list $disturbed],"
puts $file "  \"before\": [json_slacks $before],"
puts $file "  \"after\": [json_slacks $after]"
puts $file "\}"
close $file

puts [format "eco: %d cells added, %d resized, %d moved, %d removed" [dict size $added] [dict size $resized] \
    [dict size $moved] [llength $removed]]
puts [format "eco: %d nets routed again, %d other nets with changed wires" [llength $rerouted] [llength $disturbed]]

# Global placement, scan chains by location, clock muxes beside the test clock pins

source flow/setup.tcl
load_stage $::env(OUT_DIR)/scan.odb

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

set block [ord::get_db_block]

# Scan group of a flop
# A group is the test clock that reaches the flop's clock pin in scan mode, traced back through the
# clock gates' CLK pins and through the muxes and buffers of the tree.
array set group_of_net {}
proc scan_group {net} {
    if {[info exists ::group_of_net($net)]} { return $::group_of_net($net) }
    set ::group_of_net($net) {}
    set groups {}
    foreach bterm [$net getBTerms] {
        if {[regexp {^clk_test([0-3])$} [$bterm getName] -> group]} { lappend groups $group }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} continue
        foreach input [$driver getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            if {[string match ICG* $master] && [[$input getMTerm] getName] ne "CLK"} continue
            lappend groups {*}[scan_group [$input getNet]]
        }
    }
    set ::group_of_net($net) [lsort -unique $groups]
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set group [lindex [scan_group [[$inst findITerm CLK] getNet]] 0]
    if {$group eq ""} {
        puts "scan: [$inst getName] reaches no test clock, put into group 0"
        set group 0
    }
    lassign [$inst getLocation] x y
    dict lappend flops $group [list $inst $x $y]
}

# A chain that starts or ends on a clk_csr flop would tie a scan port, whose budget counts from
# clk_core, to the crossing bound between the clocks. A clk_core flop is moved to each end instead.
proc on_csr_clock {inst} {
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [string match u_clock_mux_csr* [[$iterm getInst] getName]]
        }
    }
    return 0
}

proc core_ends {links} {
    set csr [lmap flop $links { on_csr_clock $flop }]
    if {[lindex $csr 0]} {
        set first [lsearch $csr 0]
        set links [linsert [lreplace $links $first $first] 0 [lindex $links $first]]
        set csr [linsert [lreplace $csr $first $first] 0 0]
    }
    if {[lindex $csr end]} {
        set last [lindex [lsearch -all $csr 0] end]
        set links [concat [lreplace $links $last $last] [list [lindex $links $last]]]
    }
    return $links
}

# Chains
# Each group's flops are walked in a snake over bands of rows, and the walk is cut into the group's
# four chains. QN feeds the next SI, so every second flop shifts the complement.
set band [expr {[ord::microns_to_dbu 10.8]}]
set chain_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach group [lsort [dict keys $flops]] {
    set members [dict get $flops $group]
    set keyed [lmap member $members {
        lassign $member inst x y
        set row [expr {$y / $band}]
        list $row [expr {$row % 2 ? -$x : $x}] $inst
    }]
    set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
    set length [expr {([llength $order] + 3) / 4}]
    for {set chain 0} {$chain < 4} {incr chain} {
        set index [expr {4 * $group + $chain}]
        set links [lrange $order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        set links [core_ends $links]
        set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
        foreach flop $links {
            [$flop findITerm SI] connect $previous
            set previous [[$flop findITerm QN] getNet]
        }

        # Chain output through its own buffer, so that no functional net gets a second port
        set port [$block findBTerm "scan_out\[$index\]"]
        set old [$port getNet]
        $port disconnect
        set out_net [odb::dbNet_create $block scan_out_$index]
        $port connect $out_net
        set buffer [odb::dbInst_create $block $chain_buffer scan_out_buffer_$index]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
        $buffer setLocation {*}[[lindex $links end] getLocation]
        $buffer setPlacementStatus PLACED
        if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
            foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $old
        }
        puts "scan chain $index: [llength $links] flops"
    }
}

# Clock muxes beside the test clock pins
set pins [lmap name {clk_test0 clk_test1 clk_test2 clk_test3} { $block findBTerm $name }]
set pin_x [expr {[tcl::mathop::+ {*}[lmap pin $pins { [$pin getBBox] xMin }]] / 4}]
set mux_y [expr {[[$block getCoreArea] yMin] + [ord::microns_to_dbu 2]}]
foreach pin $pins {
    foreach iterm [[$pin getNet] getITerms] {
        set mux [$iterm getInst]
        $mux setLocation $pin_x $mux_y
        $mux setPlacementStatus PLACED
    }
}

global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_verilog $::env(OUT_DIR)/global.v
save_stage global

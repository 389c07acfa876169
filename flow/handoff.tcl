# Abstract, netlists and parasitics of the final database for the NIC top level

source flow/setup.tcl
read_db $::env(FINAL_DB)
set views $::env(HANDOFF_DIR)
set block [ord::get_db_block]
set design [$block getName]

# Supply pins at the bumps
# The grid was signed off with the supply fed only under the bump pads, so the abstract offers the
# M8 and M9 straps there and nowhere else. A strap counts only where its whole width lies under a
# pad, which leaves no slivers at the pad's edge. The database on disk keeps its full-length M9 pins.
set pads {}
set file [open $::env(BUMP_PADS)]
foreach line [split [string trim [read $file]] \n] {
    lassign $line net x1 y1 x2 y2
    dict lappend pads $net [lmap value [list $x1 $y1 $x2 $y2] { ord::microns_to_dbu $value }]
}
close $file

foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus FIRM
    set count 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getName] ni {M8 M9}} continue
            foreach pad [dict get $pads $net] {
                lassign $pad px1 py1 px2 py2
                set x1 [expr {max([$box xMin], $px1)}]
                set y1 [expr {max([$box yMin], $py1)}]
                set x2 [expr {min([$box xMax], $px2)}]
                set y2 [expr {min([$box yMax], $py2)}]
                if {$x1 >= $x2 || $y1 >= $y2} continue
                if {[$box getDX] < [$box getDY] ? $x2 - $x1 < [$box getDX] : $y2 - $y1 < [$box getDY]} continue
                odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
                incr count
            }
        }
    }
    puts "handoff: $net pins, $count shapes on M8 and M9 under [llength [dict get $pads $net]] bumps"
    if {$count == 0} {
        puts "handoff: FAIL, no $net strap under its bumps"
        exit 1
    }
}

# Abstract
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# Netlist with supplies, for LVS at the top level
write_verilog -include_pwr_gnd $views/${design}_pg.v

# Parasitics
# The platform's rules hold one model, so this one extraction serves the SS and the FF view.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $::env(EXTRACTED_SPEF)

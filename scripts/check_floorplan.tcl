# Floorplan and scan targets of the placed afu database

source flow/setup.tcl
read_db [expr {[info exists ::env(DB)] ? $::env(DB) : "$::env(OUT_DIR)/placed.odb"}]

set block [ord::get_db_block]
set misses {}
proc um {value} { ord::dbu_to_microns $value }
proc expect {condition message} {
    if {![uplevel 1 [list expr $condition]]} { lappend ::misses $message }
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# Outline and utilization
set cell_area 0.0
set macro_area 0.0
set slvt_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
        set slvt_area [expr {$slvt_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set slvt_share [expr {$slvt_area / $cell_area}]
puts [format "core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%, SLVT %.1f%% of cell area" \
    $core_width $core_height $cell_area $macro_area [expr {100 * $utilization}] [expr {100 * $slvt_share}]]
expect {abs($core_width / $core_height - 1.6) < 0.02} [format "core aspect %.3f, not 1.6" [expr {$core_width / $core_height}]]
expect {$utilization < $::env(UTILIZATION_MAX)} [format "utilization %.1f%% over %.0f%%" [expr {100 * $utilization}] [expr {100 * $::env(UTILIZATION_MAX)}]]
expect {$slvt_share < $::env(SLVT_SHARE_MAX)} [format "SLVT at %.1f%% of cell area" [expr {100 * $slvt_share}]]

# Macro rows and orientation
# Fakeram pins sit on the west edge (R0), so a pair is MY on the left and R0 on the right, with
# exactly one channel between their pin edges.
set fifo {}
foreach inst $macros {
    set name [[$inst getMaster] getName]
    dict lappend by_master $name $inst
    expect {[$inst getOrient] in {R0 MY}} "[$inst getName] is not upright ([$inst getOrient])"
    expect {[$inst getPlacementStatus] in {FIRM LOCKED}} "[$inst getName] is not fixed"
}
expect {[llength [dict get $by_master fakeram7_64x256]] == 8} "FIFO does not have 8 macros"
foreach edge {north south} {
    set row {}
    foreach inst [dict get $by_master fakeram7_64x256] {
        set box [$inst getBBox]
        set on_north [expr {abs([$core yMax] - [$box yMax]) < [ord::microns_to_dbu 1]}]
        set on_south [expr {abs([$box yMin] - [$core yMin]) < [ord::microns_to_dbu 1]}]
        if {($edge eq "north" && $on_north) || ($edge eq "south" && $on_south)} {
            lappend row [list [$box xMin] $inst]
        }
    }
    expect {[llength $row] == 4} "$edge FIFO row holds [llength $row] macros, not 4"
    set row [lmap pair [lsort -integer -index 0 $row] { lindex $pair 1 }]
    foreach {left right} $row {
        if {$right eq ""} break
        expect {[$left getOrient] eq "MY" && [$right getOrient] eq "R0"} \
            "$edge pair [$left getName], [$right getName] does not face one channel"
        set channel [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
        expect {abs($channel - $::env(FIFO_CHANNEL)) < 0.5} [format "$edge pin channel %.2f um wide, not %s" $channel $::env(FIFO_CHANNEL)]
    }
    if {[llength $row] == 4} {
        set left_space [um [expr {[[[lindex $row 0] getBBox] xMin] - [$core xMin]}]]
        set right_space [um [expr {[$core xMax] - [[[lindex $row 3] getBBox] xMax]}]]
        expect {abs($left_space - $right_space) < 1.0} [format "$edge FIFO row off centre by %.2f um" [expr {($left_space - $right_space) / 2}]]
    }
}
foreach inst [dict get $by_master fakeram_256x128] {
    set box [$inst getBBox]
    expect {[um [expr {[$core yMax] - [$box yMax]}]] < 1 && [$box xMin] > ([$core xMin] + [$core xMax]) / 2} \
        "SA macro [$inst getName] is not at the east end of the north row"
}
foreach inst [dict get $by_master fakeram7_128x64] {
    set box [$inst getBBox]
    expect {[um [expr {[$core yMax] - [$box yMax]}]] < 1 && [$box xMax] < ([$core xMin] + [$core xMax]) / 4} \
        "descriptor macro [$inst getName] is not at the west end of the north row"
}

# Keep-outs
# No cell centre in a macro's halo, and none in the gap between the backs of two pairs.
set halo [ord::microns_to_dbu [expr {$::env(MACRO_HALO) - 0.01}]]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {$x > [$keep xMin] - $halo && $x < [$keep xMax] + $halo && $y > [$keep yMin] - $halo && $y < [$keep yMax] + $halo} {
            incr intruders
            break
        }
    }
}
expect {$intruders == 0} "$intruders cells inside macro keep-outs"

# Pin sides and layers
set sides {ing_ left egr_ right csr_ bottom scan_ bottom clk_ bottom rst_ bottom}
set side_layers {left {M4 M6} right {M4 M6} bottom {M5}}
foreach side {left right} { set layer_count($side,M4) 0; set layer_count($side,M6) 0 }
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    set layer [$layer getName]
    set side [expr {[$box xMin] <= [$die xMin] ? "left" : [$box xMax] >= [$die xMax] ? "right" : [$box yMin] <= [$die yMin] ? "bottom" : "top"}]
    set wanted ""
    foreach {prefix edge} $sides { if {[string match $prefix* $name]} { set wanted $edge; break } }
    expect {$side eq $wanted} "pin $name on the $side edge, not $wanted"
    expect {[dict exists $side_layers $side] && $layer in [dict get $side_layers $side]} "pin $name on $layer"
    if {$side in {left right} && $layer in {M4 M6}} { incr layer_count($side,$layer) }
}
foreach side {left right} {
    set m4 $layer_count($side,M4)
    set m6 $layer_count($side,M6)
    expect {abs($m4 - $m6) <= 1 + ($m4 + $m6) / 50} "$side pins split $m4 on M4 and $m6 on M6"
}

# Routing layers
# Signals stay on M1 to M7. M8 and M9 carry the supply mesh alone.
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach layer {M8 M9} {
        expect {[$wire getLength] == 0 || [lsearch [lmap shape [odb::dbWire_getShapes $wire] { [$shape getTechLayer] getName }] $layer] < 0} "net [$net getName] routed on $layer"
    }
}
foreach net {VDD VSS} {
    set layers {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            lappend layers [[$box getTechLayer] getName]
        }
    }
    foreach layer {M1 M2 M5 M6 M7 M8 M9} {
        expect {$layer in $layers} "$net has no straps on $layer"
    }
}

# Scan
# Every flop without an asynchronous pin is a scan flop on one of the 16 chains, and the chains of
# all groups are within 2% of each other. The spare flops are tied off and belong to no chain.
set plain {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQN} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lappend plain [$inst getName]
    }
}
expect {[llength $plain] == 0} "[llength $plain] flops without scan, such as [lindex $plain 0]"
# A chain is followed from its scan_in through SI and QN, and through the buffers and inverters
# that repair put on the way.
proc next_links {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop [[$inst findITerm QN] getNet]]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            lappend found [list buffer [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
    set queue [list [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set length 0
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach link [next_links $net] {
            lassign $link kind next
            if {$kind eq "flop"} { incr length }
            if {$next ne "NULL"} { lappend queue $next }
        }
    }
    lappend lengths $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "scan chains: $lengths"
expect {$shortest > 0 && $longest <= 1.02 * $shortest} "scan chains from $shortest to $longest flops"

foreach miss $misses {
    puts "floorplan: MISS $miss"
}
puts "floorplan: [expr {[llength $misses] ? "FAIL" : "PASS"}], [llength $misses] misses"
exit [expr {[llength $misses] > 0}]

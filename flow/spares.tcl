# Spare cell clusters for metal-only changes, sourced by repair.tcl ahead of legal placement

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set pitch [ord::microns_to_dbu $::env(SPARE_PITCH)]
proc um2 {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# Cluster contents
# ASAP7 has no MUX2, so the mux is an AO22x1 with one of the inverters on its select. The weak
# drives (xp*) are kept out of the flow, so every gate is x1 or stronger.
set cluster_cells(small) {
    NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx1 INVx3 BUFx2 BUFx4
    AO22x1 AOI21x1 OAI21x1 AOI22x1 OAI22x1 DFFHQNx1 DFFHQNx1
}
# The set-up unit and the SA table get a large kind, with more muxes and with four-input gates for
# wide AND and OR trees. The kit has NAND4 and NOR4 in weak drives only, so the trees use AND4x1 and
# OR4x1. An input left on the tie net makes one of them a two- or three-input gate.
set cluster_cells(large) {
    AO22x1 AO22x1 AO22x1 AO22x1 AO22x1 AO22x1 AOI22x1 AOI22x1
    AND4x1 AND4x1 AND4x1 AND4x1 AND4x1 AND4x1 AND4x1 AND4x1 AND4x1 AND4x1
    OR4x1 OR4x1 OR4x1 OR4x1 OR4x1 OR4x1 OR4x1 OR4x1 OR4x1 OR4x1
    NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx1 INVx1 INVx1 BUFx4
}
set cluster_rows(small) 1
set cluster_rows(large) 3

# Place of each cell in a cluster, in rows of about equal width
foreach kind {small large} {
    set cells [list TIELOx1 tie_low TIEHIx1 tie_high]
    array unset used
    foreach cell $cluster_cells($kind) {
        set stem [string tolower [regsub {x[0-9]+$} $cell ""]]
        set used($stem) [expr {[info exists used($stem)] ? $used($stem) + 1 : 0}]
        lappend cells $cell ${stem}_$used($stem)
    }
    set total 0
    foreach {cell name} $cells {
        incr total [[$db findMaster ${cell}_ASAP7_75t_R] getWidth]
    }
    set limit [expr {($total + $cluster_rows($kind) - 1) / $cluster_rows($kind)}]
    set layout($kind) {}
    set cluster_width($kind) 0
    set cluster_area($kind) 0.0
    set offset 0
    set row 0
    foreach {cell name} $cells {
        set master [$db findMaster ${cell}_ASAP7_75t_R]
        if {$offset > 0 && $offset + [$master getWidth] > $limit && $row < $cluster_rows($kind) - 1} {
            set offset 0
            incr row
        }
        lappend layout($kind) $cell $name $offset $row
        incr offset [$master getWidth]
        set cluster_width($kind) [expr {max($cluster_width($kind), $offset)}]
        set cluster_area($kind) [expr {$cluster_area($kind) + [um2 $master]}]
    }
}
set row_height [[$db findMaster TIELOx1_ASAP7_75t_R] getHeight]

# Standard-cell area and the control units' cells
# Synthesis keeps the module path in the names of its registers, so the control logic is found
# by name where placement put it.
set control_units {u_back_end.u_sa_table u_desc_queue u_back_end.u_setup u_csr u_csr_regs u_csr_bridge}
set cell_area 0.0
array set unit_points {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} continue
    set cell_area [expr {$cell_area + [um2 $master]}]
    set name [string map {\\ ""} [$inst getName]]
    foreach unit $control_units {
        if {[string match $unit.* $name]} {
            lappend unit_points($unit) [[$inst getBBox] xCenter] [[$inst getBBox] yCenter]
            break
        }
    }
}
set clusters [expr {round($::env(SPARE_SHARE) * $cell_area / $cluster_area(small))}]

# Nearest place for a cluster centred at a point, with its distance from the point. A cluster of
# several rows needs the rows above its first one free over its whole width too.
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_spans([$box yMin]) [list [$box xMin] [$box xMax]]
}
proc row_free {y left width} {
    global row_spans
    if {![info exists row_spans($y)]} { return 0 }
    foreach span $row_spans($y) {
        lassign $span low high
        if {$low <= $left && $left + $width <= $high} { return 1 }
    }
    return 0
}
proc row_start {x y width rows} {
    global row_height
    set best ""
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box dx] < $width} continue
        set row_x [expr {min(max($x, [$box xMin] + $width / 2), [$box xMax] - $width / 2)}]
        set row_y [expr {min(max($y, [$box yMin]), [$box yMax] - 1)}]
        set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
        if {$best ne "" && $distance >= [lindex $best 2]} continue
        set left [expr {$row_x - $width / 2}]
        set free 1
        for {set above 1} {$above < $rows} {incr above} {
            if {![row_free [expr {[$box yMin] + $above * $row_height}] $left $width]} { set free 0 }
        }
        if {$free} { set best [list $left [$box yMin] $distance] }
    }
    return $best
}

# Even grid over the rows
# A grid point in a macro or its halo is left out.
set points {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        lassign [row_start $x $y $cluster_width(small) 1] row_x row_y distance
        if {$distance == 0} { lappend points [list $row_x $row_y grid small] }
    }
}
set grid_clusters [llength $points]

# Control logic
# The clusters left over go to the control units by their share of named cells. Each unit's cells
# are counted in squares of half the grid pitch, and the unit's busiest squares get one cluster
# each, at the centre of the unit's cells there. The set-up unit and the SA table take large
# clusters in place of their share, as many as their settings give.
array set large_clusters [list \
    u_back_end.u_setup $::env(SPARE_SETUP_CLUSTERS) \
    u_back_end.u_sa_table $::env(SPARE_TABLE_CLUSTERS)]
set control_cells 0
foreach unit $control_units {
    if {![info exists unit_points($unit)]} { error "spares: no cells named $unit.*" }
    incr control_cells [expr {[llength $unit_points($unit)] / 2}]
}
set spare_for_control [expr {max(0, $clusters - $grid_clusters)}]
set square [expr {$pitch / 2}]
foreach unit $control_units {
    if {[info exists large_clusters($unit)]} {
        set kind large
        set count $large_clusters($unit)
    } else {
        set kind small
        set count [expr {max(1, round($spare_for_control * [llength $unit_points($unit)] / 2.0 / $control_cells))}]
    }
    array unset squares
    foreach {x y} $unit_points($unit) {
        lappend squares([expr {$x / $square}],[expr {$y / $square}]) $x $y
    }
    set ranked [lsort -integer -decreasing -index 1 [lmap key [array names squares] {
        list $key [llength $squares($key)]
    }]]
    foreach entry [lrange $ranked 0 [expr {$count - 1}]] {
        set members $squares([lindex $entry 0])
        set sum_x 0
        set sum_y 0
        foreach {x y} $members {
            incr sum_x $x
            incr sum_y $y
        }
        set n [expr {[llength $members] / 2}]
        lassign [row_start [expr {$sum_x / $n}] [expr {$sum_y / $n}] $cluster_width($kind) $cluster_rows($kind)] \
            row_x row_y
        lappend points [list $row_x $row_y $unit $kind]
    }
}

# Clusters
# Every input is tied low through the cluster's own TIELOx1, the flops' D and CLK too, so no spare
# flop sits on a clock net or a scan chain. The TIEHIx1 is left open, as a constant 1 for the change.
# Outputs stay open.
set spares {}
set spare_area 0.0
set index 0
foreach point $points {
    lassign $point x y origin kind
    set prefix spare_$index
    set low [odb::dbNet_create $block ${prefix}_low]
    foreach {cell name offset row} $layout($kind) {
        set master [$db findMaster ${cell}_ASAP7_75t_R]
        set inst [odb::dbInst_create $block $master ${prefix}_$name]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal] || ($cell eq "TIELOx1" && [$iterm isOutputSignal])} {
                $iterm connect $low
            }
        }
        $inst setLocation [expr {$x + $offset}] [expr {$y + $row * $row_height}]
        $inst setPlacementStatus PLACED
        lappend spares $inst
    }
    dict incr spare_origins "$kind at $origin"
    set spare_area [expr {$spare_area + $cluster_area($kind)}]
    incr index
}
global_connect

# Repair and the clock tree builder must leave them alone.
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]

puts [format "spares: %d clusters, %d cells, %.1f um2, %.2f%% of %.0f um2 of standard cells" \
    $index [llength $spares] $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area]
puts "spares: [join [lmap {origin count} $spare_origins { string cat "$count $origin" }] {, }]"

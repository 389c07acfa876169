# Spare cells of an afu database: tied, open, fixed, and listed for metal-only changes

source scripts/read_layout.tcl
if {[catch {read_layout $::env(DB)} message]} {
    puts "spare cells: FAIL, cannot read $::env(DB): $message"
    exit 1
}
set block [ord::get_db_block]
proc um {value} { ord::dbu_to_microns $value }
proc um2 {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }

# Spares and the standard cells they are measured against
set spares {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]]} {
        lappend spares $inst
        continue
    }
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set cell_area [expr {$cell_area + [um2 $master]}]
}
if {[llength $spares] == 0} {
    puts "spare cells: FAIL, no instance named spare_* in $::env(DB)"
    exit 1
}

# Ties and open outputs
# Each input hangs on a net that a spare tie cell drives, and nothing else reads a spare's output.
set problems {}
proc tie_driver {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match spare_* [$inst getName]] \
                && [regexp {^TIE(LO|HI)} [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    return ""
}
set rows {}
array set by_master {}
set spare_area 0.0
foreach inst $spares {
    set name [$inst getName]
    set master [$inst getMaster]
    set tie_net ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || [tie_driver $net] eq ""} {
                lappend problems "$name/$pin is not tied"
            } else {
                set tie_net [$net getName]
            }
        } elseif {$net ne "NULL"} {
            set readers [lmap other [$net getITerms] {
                expr {$other eq $iterm || [string match spare_* [[$other getInst] getName]] ? [continue] : $other}
            }]
            if {[llength $readers] || [llength [$net getBTerms]]} {
                lappend problems "$name/$pin drives [$net getName], which leaves the spares"
            }
            if {[regexp {^TIELO} [$master getName]]} { set tie_net [$net getName] }
        }
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend problems "$name is [string tolower [$inst getPlacementStatus]], not fixed"
    }
    lassign [$inst getLocation] x y
    lappend rows [list $name [$master getName] [um $x] [um $y] [$inst getOrient] $tie_net]
    incr by_master([$master getName])
    set spare_area [expr {$spare_area + [um2 $master]}]
}

# List for the hand-off
if {[info exists ::env(SPARES_LIST)] && $::env(SPARES_LIST) ne ""} {
    set file [open $::env(SPARES_LIST) w]
    puts $file "instance,cell,x_um,y_um,orientation,tie_net"
    foreach row [lsort -dictionary -index 0 $rows] {
        puts $file [format "%s,%s,%.3f,%.3f,%s,%s" {*}$row]
    }
    close $file
}

# Clusters by size
array set cluster_size {}
foreach inst $spares {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} { incr cluster_size($cluster) }
}
array set clusters_of {}
foreach cluster [array names cluster_size] {
    incr clusters_of($cluster_size($cluster))
}
set sizes [lmap size [lsort -integer [array names clusters_of]] { string cat "$clusters_of($size) of $size cells" }]

# Spares near the set-up unit and the SA table
# A spare counts for a unit when its centre lies within SPARE_REACH um of a named cell of the unit,
# measured along x and y as a wire would run.
set units {u_back_end.u_setup u_back_end.u_sa_table}
set reach [ord::microns_to_dbu $::env(SPARE_REACH)]
array set bins {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach unit $units {
        if {![string match $unit.* $name]} continue
        set box [$inst getBBox]
        lappend bins($unit,[expr {[$box xCenter] / $reach}],[expr {[$box yCenter] / $reach}]) \
            [$box xCenter] [$box yCenter]
    }
}
proc near_unit {unit x y} {
    global bins reach
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key $unit,[expr {$x / $reach + $dx}],[expr {$y / $reach + $dy}]
            if {![info exists bins($key)]} continue
            foreach {cell_x cell_y} $bins($key) {
                if {abs($cell_x - $x) + abs($cell_y - $y) <= $reach} { return 1 }
            }
        }
    }
    return 0
}
array set near {}
foreach inst $spares {
    set box [$inst getBBox]
    foreach unit $units {
        if {[near_unit $unit [$box xCenter] [$box yCenter]]} { incr near($unit,[[$inst getMaster] getName]) }
    }
}

puts [format "spare cells: %s, %d cells in %d clusters (%s), %.1f um2, %.2f%% of %.1f um2 of standard cells" \
    $::env(DB) [llength $spares] [array size cluster_size] [join $sizes {, }] $spare_area \
    [expr {100 * $spare_area / $cell_area}] $cell_area]
puts [format "spare cells: %-22s %5s %s" cell all [join [lmap unit $units {
    format "%14s" [lindex [split $unit .] end]
}] ""]]
foreach master [lsort [array names by_master]] {
    set counts [lmap unit $units {
        format "%14d" [expr {[info exists near($unit,$master)] ? $near($unit,$master) : 0}]
    }]
    puts [format "spare cells: %-22s %5d %s" $master $by_master($master) [join $counts ""]]
}
puts "spare cells: the unit columns count spares within $::env(SPARE_REACH) um of the unit's named cells"
foreach problem [lrange $problems 0 19] {
    puts "spare cells: MISS $problem"
}
puts "spare cells: [expr {[llength $problems] ? "FAIL" : "PASS"}], [llength $problems] problems"
exit [expr {[llength $problems] > 0}]

# Gate on the global placement in one mode: constraints, macros and supplies

source flow/setup.tcl
load_stage $::env(OUT_DIR)/global.odb
estimate_parasitics -placement
set mode $::env(MODE)
set failures {}

# Unconstrained endpoints and other constraint gaps
with_output_to_variable setup_report { check_setup -verbose }
foreach line [split $setup_report \n] {
    if {[string trim $line] ne ""} {
        lappend failures "constraints: [string trim $line]"
    }
}

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $macro || [$other getName] < $name} continue
        set box2 [$other getBBox]
        if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
}

# Supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            lappend failures "supply [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "grid $net: $message"
    }
}

foreach failure [lrange $failures 0 40] {
    puts "check: $mode: $failure"
}
puts "check: $mode: [llength $failures] failures"
if {[llength $failures]} {
    exit 1
}

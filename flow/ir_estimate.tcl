# Static drop before routing, with estimated power
#
# An estimate for sizing the supply mesh before routing, since sign-off's IR check needs routed
# nets. It reads IR_DB, the clock tree stage's database by default: on the placed database the
# clock muxes still drive every register unbuffered and take the worst drop themselves. Cell
# powers come from the timer at TT with a uniform switching activity on the inputs and registers
# (IR_ACTIVITY) and placement parasitics, the macros' from their Liberty, and the sources are the
# bump feed points of signoff/power_sources.toml (IR_SOURCES), each a square of IR_SOURCE_SIZE um.

array set corner_tag {typical TT}
source flow/setup.tcl
read_db $::env(IR_DB)
read_constraints
source $platform/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops the drop analysis (as in final.tcl).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

set_power_activity -input -activity $::env(IR_ACTIVITY) -duty 0.5
set_power_activity -global -activity $::env(IR_ACTIVITY) -duty 0.5
report_power

# Sources, one file a net
proc read_sources {path net} {
    set points {}
    set inside 0
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[regexp "^sources\\.$net = \\\[" $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\]} $line]} {
            set inside 0
        } elseif {$inside && [regexp {\["M9", ([-0-9.]+), ([-0-9.]+)\]} $line -> x y]} {
            lappend points [list $x $y]
        }
    }
    close $file
    return $points
}
foreach {net volts} {VDD 0.7 VSS 0.0} {
    set points [read_sources $::env(IR_SOURCES) $net]
    if {![llength $points]} {
        puts "ir estimate: FAIL, no source of $net in $::env(IR_SOURCES)"
        exit 1
    }
    set vsrc $::env(OUT_DIR)/ir_estimate_$net.vsrc
    set file [open $vsrc w]
    foreach point $points {
        puts $file [format "%s, %s, %s, %s" {*}$point $::env(IR_SOURCE_SIZE) $volts]
    }
    close $file
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -vsrc $vsrc -voltage_file $::env(OUT_DIR)/ir_estimate_$net.csv
    puts "ir estimate: $net fed at [llength $points] points, voltages in $::env(OUT_DIR)/ir_estimate_$net.csv"
}

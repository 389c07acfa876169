# Read the hand-off SDC of every mode and corner on the hand-off netlist, without sign-off's SDC procedures

source flow/setup.tcl
read_verilog $::env(NETLIST)
link_design afu

if {[info commands at_mean_arrival] ne "" || [info commands mean_clock_arrival] ne ""} {
    puts "sdc check: FAIL, the session already knows sign-off's SDC procedures"
    exit 1
}

set failed 0
foreach path $::env(SDC_FILES) {
    set mode [regsub {^[^_]*_} [file rootname [file tail $path]] {}]
    set file [open $path]
    set text [read $file]
    close $file
    if {[regexp {signoff|at_mean_arrival|clock_arrival|clock_window|port_delay|\$::} $text found]} {
        puts "sdc check: $mode: FAIL, [file tail $path] refers to \"$found\""
        incr failed
        continue
    }
    if {[catch {read_sdc -mode $mode $path} message]} {
        puts "sdc check: $mode: FAIL, $message"
        incr failed
        continue
    }
    set clocks [llength [regexp -all -inline -line {^create_clock } $text]]
    puts "sdc check: $mode: [file tail $path] read, $clocks [expr {$clocks == 1 ? "clock" : "clocks"}]"
}
if {$failed} {
    puts "sdc check: FAIL, $failed of [llength $::env(SDC_FILES)] files"
    exit 1
}
puts "sdc check: PASS"

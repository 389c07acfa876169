# Shift clocks of the clock tree case, in ps

for {set group 0} {$group < 4} {incr group} {
    set rise [expr {2500 * $group}]
    create_clock -name clk_test$group -period 10000 -waveform [list $rise [expr {$rise + 5000}]] [get_ports clk_test$group]
}
set_max_transition 60 -clock_path [all_clocks]

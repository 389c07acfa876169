# Shift mode

# Test clocks
# The tester staggers the four scan groups by a quarter period to spread the shift current.
set test_clocks {}
for {set group 0} {$group < 4} {incr group} {
    set rise [expr {2500 * $group}]
    create_clock -name clk_test$group -period 10000 -waveform [list $rise [expr {$rise + 5000}]] [get_ports clk_test$group]
    lappend test_clocks clk_test$group
}
set_clock_uncertainty -setup 100 [get_clocks clk_test*]
set_clock_uncertainty -hold 8 [get_clocks clk_test*]

# Test clocks selected, chains shifting
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are held low in test, which keeps them from starting paths.
set_case_analysis 0 [get_ports {clk_core clk_csr}]

source constraints/environment.sdc
set functional_budget 1000
source constraints/ports_test.sdc

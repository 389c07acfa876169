# Capture mode

# Test clock
# All four groups pulse together in capture, so one clock on the four ports times the paths between groups.
create_clock -name clk_test -period 10000 [get_ports {clk_test0 clk_test1 clk_test2 clk_test3}]
set_clock_uncertainty -setup 100 [get_clocks clk_test]
set_clock_uncertainty -hold 8 [get_clocks clk_test]
set test_clocks {clk_test clk_test clk_test clk_test}

# Test clocks selected, chains capturing
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# The functional clocks are held low in test, which keeps them from starting paths.
set_case_analysis 0 [get_ports {clk_core clk_csr}]

source constraints/environment.sdc
set functional_budget 4000
source constraints/ports_test.sdc

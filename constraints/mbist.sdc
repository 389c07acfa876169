# Memory test mode
# As func, with mbist_active free, so the controller's paths into the macros are timed on clk_core.

source constraints/clocks_func.sdc

# Test logic off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# The test clocks are held low in functional use, which keeps them from starting paths.
set_case_analysis 0 [get_ports {clk_test0 clk_test1 clk_test2 clk_test3}]

source constraints/environment.sdc
source constraints/ports_func.sdc

# Functional mode

source constraints/clocks_func.sdc

# Test logic off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# The test clocks are held low in functional use, which keeps them from starting paths.
set_case_analysis 0 [get_ports {clk_test0 clk_test1 clk_test2 clk_test3}]

# MBIST idle
# The controller holds mbist_active low outside a memory test, so the macros see only the datapath here.
# Memory test mode leaves it free and times the controller's paths into the macros.
set_case_analysis 1 [get_pins {u_mbist.mbist_active*/QN}]

source constraints/environment.sdc
source constraints/ports_func.sdc

# Functional clocks, in ps

source constraints/grade.sdc

create_clock -name clk_core -period $::core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_csr -period 1882 [get_ports clk_csr]
set_clock_uncertainty -setup 60 [get_clocks clk_csr]
set_clock_uncertainty -hold 8 [get_clocks clk_csr]

# A mode with no set_driving_cell, so scripts/model_sdc.py has nothing to drop
create_clock -name clk_core -period 941 [get_ports clk_core]

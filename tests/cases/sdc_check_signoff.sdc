# A mode file that still sources sign-off's SDC procedures
source /opt/signoff/sdc.tcl
create_clock -name clk_core -period 941 [get_ports clk_core]
set_input_delay {*}[at_mean_arrival clk_core] -max 376 [get_ports a]

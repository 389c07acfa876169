# A functional SDC in the pin frame whose clk_csr was left ideal
current_design afu
create_clock -name clk_core -period 941.0000 [get_ports {clk_core}]
set_propagated_clock [get_clocks {clk_core}]
create_clock -name clk_csr -period 1882.0000 [get_ports {clk_csr}]
set_input_delay 376.0000 -clock [get_clocks {clk_core}] -max -add_delay [get_ports {ing_tvalid}]
set_input_delay 940.0000 -clock [get_clocks {clk_csr}] -max -add_delay [get_ports {csr_awvalid}]

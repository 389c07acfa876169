# A functional SDC whose port delays still count from a reference register
current_design afu
create_clock -name clk_core -period 941.0000 [get_ports {clk_core}]
set_propagated_clock [get_clocks {clk_core}]
set_input_delay 376.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_ingress.idle$_DFF_P_/CLK}] [get_ports {ing_tvalid}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_ingress.idle$_DFF_P_/CLK}] [get_ports {ing_tvalid}]

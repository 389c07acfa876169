# Shift mode that leaves scan_en free
create_clock -name clk_test0 -period 10000.0000 [get_ports {clk_test0}]
set_case_analysis 1 [get_ports {scan_mode}]
set_input_delay 0.0000 -clock [get_clocks {clk_test0}] -min -add_delay [get_ports {scan_in[0]}]
set_input_delay 4000.0000 -clock [get_clocks {clk_test0}] -max -add_delay [get_ports {scan_in[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_test0}] -min -add_delay [get_ports {scan_out[0]}]
set_output_delay 4000.0000 -clock [get_clocks {clk_test0}] -max -add_delay [get_ports {scan_out[0]}]

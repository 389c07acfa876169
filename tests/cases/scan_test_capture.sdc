# Capture mode of the scan test cases
create_clock -name clk_test -period 10000.0000 [list [get_ports {clk_test0}]\
    [get_ports {clk_test1}]]
set_case_analysis 1 [get_ports {scan_mode}]
set_case_analysis 0 [get_ports {scan_en}]
set_input_delay 0.0000 -clock [get_clocks {clk_test}] -min -add_delay [get_ports {scan_in[0]}]
set_input_delay 4000.0000 -clock [get_clocks {clk_test}] -max -add_delay [get_ports {scan_in[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_test}] -min -add_delay [get_ports {scan_out[0]}]
set_output_delay 4000.0000 -clock [get_clocks {clk_test}] -max -add_delay [get_ports {scan_out[0]}]

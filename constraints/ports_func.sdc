# Port budgets of the functional clocks, from the mean clock arrival at the registers

# Ingress stream
set ingress_inputs [get_ports {ing_tdata* ing_tkeep* ing_tlast ing_tvalid ing_tuser_*}]
set_input_delay -clock clk_core -max [port_delay input max clk_core $::ingress_budget] $ingress_inputs
set_input_delay -clock clk_core -min [port_delay input min clk_core 0] $ingress_inputs
set_output_delay -clock clk_core -max [port_delay output max clk_core $::ingress_budget] [get_ports ing_tready]
set_output_delay -clock clk_core -min [port_delay output min clk_core 0] [get_ports ing_tready]

# Egress stream
set_input_delay -clock clk_core -max [port_delay input max clk_core $::egress_budget] [get_ports egr_tready]
set_input_delay -clock clk_core -min [port_delay input min clk_core 0] [get_ports egr_tready]
set_output_delay -clock clk_core -max [port_delay output max clk_core $::egress_budget] [get_ports {egr_tdata* egr_tkeep* egr_tlast egr_tvalid egr_tuser_*}]
set_output_delay -clock clk_core -min [port_delay output min clk_core 0] [get_ports {egr_tdata* egr_tkeep* egr_tlast egr_tvalid egr_tuser_*}]

# AXI4-Lite
set csr_inputs [get_ports csr_* -filter "direction == input"]
set csr_outputs [get_ports csr_* -filter "direction == output"]
set_input_delay -clock clk_csr -max [port_delay input max clk_csr 940] $csr_inputs
set_input_delay -clock clk_csr -min [port_delay input min clk_csr 0] $csr_inputs
set_output_delay -clock clk_csr -max [port_delay output max clk_csr 940] $csr_outputs
set_output_delay -clock clk_csr -min [port_delay output min clk_csr 0] $csr_outputs

# Resets
# Both resets are asserted asynchronously, so they get a bound instead of a clocked budget. One
# clk_core period covers the synchronizers' clear pins.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_csr [get_ports rst_csr_n]
set_max_delay $::core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_csr_n}]
# The handshake outputs also fall straight from the reset pins, within one period from pin to pin.
# The timer takes an output's budget off a set_max_delay, so that budget is added back here.
set_max_delay [expr {$::core_period + [port_delay output max clk_core $::ingress_budget]}] -ignore_clock_latency -from [get_ports rst_core_n] -to [get_ports ing_tready]
set_max_delay [expr {$::core_period + [port_delay output max clk_core $::egress_budget]}] -ignore_clock_latency -from [get_ports rst_core_n] -to [get_ports egr_tvalid]
set_max_delay [expr {$::core_period + [port_delay output max clk_csr 940]}] -ignore_clock_latency -from [get_ports rst_csr_n] \
    -to [get_ports {csr_awready csr_wready csr_arready csr_bvalid csr_rvalid}]
# The assertion has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_core_n rst_csr_n}]

# Clock domain crossings
# Every path between clk_csr and clk_core ends in a two-flop synchronizer or in data that the handshake
# holds until its synchronized request arrives. One clk_core period bounds the skew among the bits.
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks clk_csr] -to [get_clocks clk_core]
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_csr]
# The clocks are asynchronous, so no edge pair gives a hold check.
set_false_path -hold -from [get_clocks clk_csr] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_csr]

# Scan pins
# The chains carry no function outside test. Their pins get half the clk_core period, only so that
# every port stays constrained.
set_input_delay -clock clk_core -max [port_delay input max clk_core [expr {$::core_period / 2}]] [get_ports scan_in*]
set_input_delay -clock clk_core -min [port_delay input min clk_core 0] [get_ports scan_in*]
set_output_delay -clock clk_core -max [port_delay output max clk_core [expr {$::core_period / 2}]] [get_ports scan_out*]
set_output_delay -clock clk_core -min [port_delay output min clk_core 0] [get_ports scan_out*]

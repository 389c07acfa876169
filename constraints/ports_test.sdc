# Tester budgets from the mean arrival of the test clocks; set test_clocks (one per scan group) and
# functional_budget first

# Scan chains
for {set group 0} {$group < 4} {incr group} {
    set clock [lindex $test_clocks $group]
    set chains [lmap chain {0 1 2 3} { expr {4 * $group + $chain} }]
    set inputs [get_ports [lmap chain $chains { string cat "scan_in\[$chain\]" }]]
    set outputs [get_ports [lmap chain $chains { string cat "scan_out\[$chain\]" }]]
    set_input_delay -clock $clock -max [port_delay input max $clock 4000] $inputs
    set_input_delay -clock $clock -min [port_delay input min $clock 0] $inputs
    set_output_delay -clock $clock -max [port_delay output max $clock 4000] $outputs
    set_output_delay -clock $clock -min [port_delay output min $clock 0] $outputs
}

# Other pins
# The tester holds the functional inputs and strobes the functional outputs. It has its full budget in
# capture only. In shift the outputs carry nothing, and the staggered groups leave them less than a
# cycle, so they get 1 ns.
set tester [lindex $test_clocks 0]
set held [get_ports * -filter "direction == input && name !~ clk_* && name !~ scan_in*"]
set strobed [get_ports * -filter "direction == output && name !~ scan_out*"]
set_input_delay -clock $tester -max [port_delay input max $tester $functional_budget] $held
set_input_delay -clock $tester -min [port_delay input min $tester 0] $held
set_output_delay -clock $tester -max [port_delay output max $tester $functional_budget] $strobed
set_output_delay -clock $tester -min [port_delay output min $tester 0] $strobed

# Functional modes at release 1.3's 1,062.5 MHz grade, ahead of the test modes as the main mode

[[mode]]
name = "func"
sdc = ["constraints/func_1062.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist_1062.sdc"]

# Scan pins outside test, half a clk_core period
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

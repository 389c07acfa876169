# Functional modes of release 2.0 at 1,250 MHz, shared by its configurations
# They come ahead of the test modes: sign-off takes the first mode as the main one, and in shift the
# four group clocks are clocks of their own.

# Functional modes at 1,250 MHz
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# Scan pins outside test, half a clk_core period
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

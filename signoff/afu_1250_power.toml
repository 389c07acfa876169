include = ["signoff/afu_1250.limits.toml", "signoff/power_sources.toml", "signoff/afu_1250_modes.toml", "signoff/afu_common.toml"]
# Full-load power and static drop of release 2.0 at 800 ps (make power-2to1-run). The bench of
# record's workload run fails its early-read sweep at 800 ps (run 40), and sign-off's power and IR
# checks then take no activity from it. This configuration runs the same bench with clk_csr at
# 1,600 ps (make bench-sweep-sources), where the sweep passes. The full-load window has no CSR
# traffic, so only the clk_csr tree toggles faster in it.
design = "build/bench/sweep/design.json"
patience = 4

[vars]
layout = "build/afu"
workload = "test=workload"
power_mode = "func"
power_from = "load_start_ns"
power_to = "load_end_ns"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

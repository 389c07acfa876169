include = ["signoff/afu.limits.toml", "signoff/power_sources.toml", "signoff/afu_1062_modes.toml", "signoff/afu_common.toml"]
# Release 2.0's RTL and layout against release 1.3's limits at 1,062.5 MHz, for the 200G ports: the
# timing checks (make signoff-1062), and the bench, coverage and mutants at 941 ps, the clock ratio
# that the locked bench's early-read sweep was built for (make function)
design = "build/bench/src/design_1062.json"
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

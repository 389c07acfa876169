include = ["signoff/afu_1250.limits.toml", "signoff/power_sources.toml", "signoff/afu_1250_modes.toml", "signoff/afu_common.toml"]
# One name for each run of this layout (full, idle, shift), so that each has its own pending rows
name = "afu_1250-$run"
# Release 2.0: the RTL in rtl/, with the bench and model of record (make bench-sources)
design = "build/bench/src/design.json"

# Every tool's time-out times 4, as for release 1.0.1: the longest are the four clock audits at SS,
# one thread each and side by side, which took up to 58 minutes on a slow machine (run 21).
patience = 4

# Layout under judgement; -D layout=FOLDER judges a saved copy
# The power runs take their bench run, mode and window from -D workload=..., -D power_mode=...,
# -D power_from=... and -D power_to=...; the window's ends are FIGUREs that the run prints. The
# full-load window is the workload run's 800 back-to-back packets, after reset and SA set-up.
[vars]
run = "full"
layout = "build/afu"
workload = "test=workload"
power_mode = "func"
power_from = "load_start_ns"
power_to = "load_end_ns"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Release 1.3's outline, pins and pin order, so that release 2.0 drops into its place at the top level
# (signoff/release_1_3_pins.def holds that DEF's outline and pins alone)
[frozen]
start = "signoff/release_1_3_pins.def"
keep = ["ports", "pins", "pin_order", "outline"]

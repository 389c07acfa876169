include = ["signoff/afu.limits.toml", "signoff/power_sources.toml", "signoff/afu_common.toml"]
design = "design.json"

# Every tool's time-out times 4: sign-off gives one tool 60 minutes, so each gets 240. The longest
# are the four clock audits at SS, one thread each and side by side. Run 20 (15 cores, 8 jobs) took
# 23 minutes for func, 35 for shift, 19 for capture and 23 for mbist; release 1.0 rebuilt on a slower
# 15-core machine took 58, 50 and 53 for func, capture and mbist, about 2.5 times as long, and its
# shift audit, which writes about a third more, reached the 60-minute time-out (about 90 minutes
# there by that ratio). A machine twice as slow again needs about 180 minutes for shift: 240 covers
# it with a third to spare. The times are in the run record of release 1.0.1 (run 21).
patience = 4

# Layout under judgement; -D layout=FOLDER judges a saved copy
# The power runs take their bench run, mode and window from -D workload=..., -D power_mode=...,
# -D power_from=... and -D power_to=...; the window's ends are FIGUREs that the run prints. The
# full-load window is the workload run's 800 back-to-back packets, after reset and SA set-up.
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


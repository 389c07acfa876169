include = ["signoff/afu.limits.toml", "signoff/power_sources.toml", "signoff/afu_common.toml"]
# The patched copies of the RTL, model and bench (make eco-sources)
design = "build/eco/src/design.json"

# Release 1.3 is an ECO on release 1.2's layout, so its runs take as long as release 1.2's.
patience = 4

[vars]
layout = "build/afu_seq_stop"
workload = "test=workload"
power_mode = "func"
power_from = "load_start_ns"
power_to = "load_end_ns"

# synth is the patched RTL's netlist, the reference of the equivalence check
[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Release 1.2's final layout as make rebuilds it (its hash is checked against the release run's)
# The change adds cells in free sites and leaves every cell of release 1.2 where it was, with its
# clock tree, ports and outline. It clocks no flop. Base layers are not kept, since the new cells
# are on them.
[frozen]
start = "build/afu/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Goals of the change, from trial t18 (run 35), the ECO as make runs it on release 1.2's layout
# No cell of release 1.2 may go, move or change size.
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# 236 cells of the stop terms, their selects and the write-back gates, and 15 buffers of repair
[[goal]]
figure = "cells_added"
max = 251

# 643 nets with a pin on a new cell, and 49 nets beside them whose wires the router moved
[[goal]]
figure = "nets_rerouted"
max = 692

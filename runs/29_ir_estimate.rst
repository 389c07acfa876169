Run 29: static drop before routing, with estimated power
========================================================

``make ir-estimate`` (``flow/ir_estimate.tcl``, in the commit that adds
this record) on run 26's build, whose databases equal those of the release
run (run 27), on 8 threads, after the release run. The placed row and the
activity of 0.1 came from the same script with ``IR_DB`` and
``IR_ACTIVITY`` set on the command line. The plan for release 1.1 was to measure the drop at placement,
before routing, and to change the M8 and M9 mesh where that asked for it.
Sign-off's IR check cannot do that: its run on the placed DEF (``-D
layout=`` a folder with ``placed.def`` as its DEF) stopped with "extraction
found no routed net". The flow's own drop analysis (``analyze_power_grid``)
can, with the timer's cell powers at TT on placement parasitics, a uniform
switching activity on the inputs and registers, the macros' Liberty power,
and the bump feed points of ``signoff/power_sources.toml`` as sources.

============================== ======== ====== ====== ==========================
Database, activity             Power    VDD    VSS    Worst point
============================== ======== ====== ====== ==========================
placed, 0.1                    73.0 mW  5.31%  5.60%  the clock muxes at the
                                                      south edge (63.8, 7.3 um)
after the tree, 0.1            79.9 mW  1.36%  1.43%  descriptor macro
after the tree, 0.2            95.6 mW  1.41%  1.54%  descriptor macro
                                                      (25.49, 175.87 um)
sign-off, routed, full load    133.6 mW 1.77%  2.21%  descriptor macro
(run 27)                                              (25.49, 175.87 um)
============================== ======== ====== ====== ==========================

On the placed database the clock muxes still drive every register of their
clock with no tree below them, so they draw the whole clock current at one
spot, and the drop there says nothing about the mesh. After the tree the
worst point is the descriptor macro, as in sign-off, and the estimate stays
under the limit of 2.4% at full load, so it asks for no change to the mesh.
It reads lower than sign-off, whose full-load power from the workload is
higher and whose macro powers are the specification's estimates (36 mW in
all, against 33.3 to 33.8 mW from the macros' Liberty here).
``make ir-estimate`` therefore takes the clock tree stage's database by
default (``IR_DB``) and an activity of 0.2 (``IR_ACTIVITY``). This estimate
was made after the release layout existed, so it did not decide the mesh of
release 1.1; it shows what the planned measurement gives on that layout.

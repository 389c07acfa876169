Run 13: full sign-off of the layout of record
=============================================

Run: ``make final gds sources`` at commit f9d412d into ``build/afu`` (RTL
frozen at f79fa83, core 305.37 x 190.89 um), then ``make signoff-full
SIGNOFF_JOBS=8`` (``signoff run signoff/afu.toml -j 8 --record``) into
``build/signoff/afu``, with ``make idle-power-run`` into
``build/signoff/afu.idle`` and ``make shift-ir-run`` into
``build/signoff/afu.shift`` beside it. The layout is the same as run 12's
ct4, with the same hashes of ``final.def`` and ``final.v``.

The flow took about 15 minutes from synthesis to GDS on 8 threads, and the
full sign-off 82 minutes on 8 jobs, most of it in the clocks check's four
audits. It shared the machine with the two variant runs and with the full
run of run 10, whose main process the kernel's memory limit ended seven
minutes after this run started.

Verdict
-------

::

    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS afu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed: lock, size, design, structure, equiv, bench, crossings,
coverage, rtl, gatesim (MBIST on the final netlist included), lvs,
placement, drc, mutants, parasitics, electrical, corners, slack, grid,
power, ir, macros, routing, exceptions, constrained, clocks, sdc and goals.
The figures are in ``runs/signoff.csv``.

Slack by mode and corner
------------------------

Worst slack in ps, from ``report.json``:

========= ======== ======== ======== ======== ======== ========
Mode      Setup SS Setup TT Setup FF Hold SS  Hold TT  Hold FF
========= ======== ======== ======== ======== ======== ========
func      +36.8    +166.4   +224.6   +18.6    +15.9    +9.6
mbist     +36.8    +166.4   +224.6   +18.6    +15.9    +9.6
shift     +510.5   +777.0   +921.9   +19.8    +15.9    +9.6
capture   +1277.6  +1475.5  +1584.9  +14.7    +14.5    +9.6
========= ======== ======== ======== ======== ======== ========

The clocks check gives the register clock pins' slew at TT as 36.6 ps
(limit 60), and the worst port register 16.7 ps from the mean arrival of
clk_core at SS (limit 47.1 ps, 3,319 port registers).

Power and IR
------------

Each run is taken over its own window (run 11).

============================ ============ ============ ============
Figure                       Full load    Idle         Shift
============================ ============ ============ ============
Window                       10,433 to    1,269 to     28 to
                             11,959 ns    3,151 ns     14,028 ns
All, macros included         149.3 mW     40.7 mW      53.9 mW
Standard cells               78.2 mW      3.1 mW       13.5 mW
Static drop, VDD             1.94%        not run      0.86%
Static drop, VSS             1.56%        not run      0.57%
============================ ============ ============ ============

Idle standard-cell power is 4.0% of full load (limit 15%). The worst drop
at full load lies at the descriptor queue's macro, whose power is the
specification's estimate, and leaves 0.46 points of the 2.4% limit.

Project checks on the final database
------------------------------------

These ran on ``build/afu`` rebuilt at commit a5baf9d, which gave the same
``final.def``, ``final.v`` and ``final.odb`` as the signed-off files (the
GDS differs only in the date fields of its records). The hand-off views
(``make handoff``) were written from the same files and from the runs
above.

=============================== ================================================
Check                           Result
=============================== ================================================
Scan chains                     PASS, 16 chains of 1,157 to 1,165 flops (0.7%),
                                each in its group, none ending on a
                                synchronizer stage
Scan flush on ``final.v``       PASS, all 16 chains, 0 mismatches
Cell usage                      PASS, SLVT 2.9% of cells (2.0% of cell area),
                                hold buffers 3.1% of cell area, utilization
                                53.0%
Clock tree, every mode, SS, FF  PASS, worst tree pin 55.9 ps at SS and 40.4 ps
                                at FF (limit 60 ps), on the hand-off SPEF
Idle power                      PASS, 4.0% of full load (limit 15%)
Shift IR                        PASS, 0.86% (limit 3%)
Floorplan                       PASS, 0 misses
=============================== ================================================

Register skew and insertion at SS in the functional mode, from the clock
tree audit:

======= ========= ========== ========== ==========
Group   Registers Mean (ps)  Max (ps)   Skew (ps)
======= ========= ========== ========== ==========
0       4,658     482.6      494.0      29.8
1       4,628     489.3      514.0      38.4
2       4,652     475.6      493.1      30.6
3       4,556     483.7      527.3      57.7
3 (csr) 104       318.2      319.5      6.3
======= ========= ========== ========== ==========

Group 3's skew comes from the split of one of its second-level nets in
``clock_slew.tcl`` (run 12). The group means lie within 14 ps of each
other, and in capture at FF within 31 ps.

Not run
-------

Sign-off's faults check had no ``[[fault]]`` to run, and its record check
compares with nothing yet, since this is the first run written to
``runs/signoff.csv``. The idle run measures power only, so it has no drop.

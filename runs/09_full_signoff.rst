Run 9: full sign-off of the layout at RTL freeze
================================================

Run: ``make final gds sources OUT_DIR=build/afu_final`` at commit 82edeae
(RTL frozen at f79fa83, core 305.37 x 190.89 um), then
``signoff run signoff/afu.toml -D layout=build/afu_final -j 4 --record``
into ``build/signoff/full2``, and the two variant runs ``idle2``
(``-D workload=test=idle --only power``) and ``shift2``
(``-D workload=test=shift -D power_mode=shift --only power,ir``).

The flow took about 12 minutes from synthesis to GDS on 8 threads, and the
full sign-off more than 75 minutes on 4. The first full run (run 5,
``full1``) was stopped by the kernel's memory limit after 67 minutes, with
two other sign-off runs and a layout run beside it. This one shared the
machine only with the two variant runs, one layout run and the landing
check, and kept over 12 GB free.

Verdict
-------

Every check that finished passed: lock, size, design, structure,
placement, equiv, lvs, crossings, coverage, grid, bench, power, gatesim,
ir, parasitics, electrical, slack, corners, drc, mutants and routing
(6 of 6, after 88 minutes). The rtl, macros, clocks, sdc, constrained,
exceptions, goals, record and faults checks had not reported when this
record was written, so the run has no verdict. The landing check's early run passes sdc, constrained and
exceptions on the placed design of the same flow.

Slack by mode and corner
------------------------

Worst slack in ps, from ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``:

========= ======== ======== ======== ======== ======== ========
Mode      Setup SS Setup TT Setup FF Hold SS  Hold TT  Hold FF
========= ======== ======== ======== ======== ======== ========
func      +12.7    +161.2   +214.7   +27.0    +16.6    +7.6
mbist     +12.7    +161.2   +214.7   +27.0    +16.6    +7.6
shift     +588.4   +814.5   +937.7   +27.0    +16.6    +7.6
capture   +1350.8  +1525.6  +1621.8  +23.6    +16.6    +7.6
========= ======== ======== ======== ======== ======== ========

The flow's own figures on extracted wires were +10.2 ps setup at SS and
+8.6 ps hold at FF, within 3 ps of sign-off.

Power and static drop
---------------------

============================ ============ ============ ============
Figure                       full2        idle2        shift2
============================ ============ ============ ============
Power, all                   70.1 mW      50.3 mW      50.6 mW
Macros (Liberty and the      47.4 mW      41.1 mW      39.9 mW
specification's estimates)
Standard cells               22.6 mW      9.2 mW       10.7 mW
Static drop, VDD             1.10%        not run      0.83%
Static drop, VSS             0.83%        not run      0.56%
============================ ============ ============ ============

The idle run's standard-cell power is 40.7% of full load, against a target
of 15%. Three things make up most of it: the clock tree above the root
gates and the ungated leaves (2.5 mW), the ungated ingress register
(0.7 mW, 555 flops clocked every cycle with no traffic), and the gated
domains, whose flops draw about a seventh of their full-load clock power.
The idle run's activity is taken over the whole run, and about 40% of it is
the reset and the SA table set-up before the 2,000 quiet cycles, so part of
the gated domains' share is that set-up. A measurement over the idle window
alone (``from_ns`` and ``to_ns`` on the run's ``idle_start_ns`` and
``idle_end_ns`` figures) was not run. The ingress register stays on the
free-running clock by the plan, so the target can only be reached with a
change there or at the clock root. This stays open.

Project checks on the final database
------------------------------------

=============================== ================================================
Check                           Result
=============================== ================================================
Scan chains                     PASS, 16 chains of 1,157 to 1,165 flops, each in
                                its group, none ending on a synchronizer stage
Scan flush on ``final.v``       PASS, all 16 chains, 0 mismatches
Cell usage                      PASS, SLVT 3.8% of cells, hold buffers 3.4% of
                                cell area, utilization 53.1%
Shift IR                        PASS, 0.83% (limit 3%)
Idle power                      FAIL, 40.7% of full load (limit 15%)
=============================== ================================================

The clock-tree audit (``make clock-tree`` on the final database, estimated
wires) fails on slew: 29 tree pins are over 60 ps at SS, the worst 119.7 ps
at the input of the top-level buffer ``clkbuf_2_0_0__020972_``, and 15 at
FF. Register skew and insertion at SS in the functional mode:

======= ========= ========== ========== ==========
Group   Registers Mean (ps)  Max (ps)   Skew (ps)
======= ========= ========== ========== ==========
0       4,658     434.9      439.7      15.1
1       4,628     444.6      486.3      57.9
2       4,652     437.4      442.4      13.5
3       4,556     438.5      455.0      23.6
3 (csr) 104       276.0      279.2      5.0
======= ========= ========== ========== ==========

Group 1 holds the SA table's gated branch, which is the late one. Not run in
this session: a full sign-off of run 10's layout (chain ends by arrival,
commit abc5d47).

Run 18: release run of commit 6b5c8b6
=====================================

Run: ``make signoff`` from a clean clone of commit 6b5c8b6 with an empty build
folder, on 8 threads and 8 sign-off jobs. It built the layout from the RTL
(about 11 minutes), ran the full sign-off with ``--record`` (about 95
minutes), the idle and shift variant runs, the hand-off views and every
project check. It ended as follows:

.. code-block:: text

   SIGNOFF PASS afu: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record
   idle power: PASS, idle at 4.1% of full load (limit 15%)
   shift IR: PASS, static drop 0.86% in the shift run (limit 3.0%)
   placed cells: PASS, 101758 cells, +1.8% from the plan of 100000
   reset x: PASS
   scan flush: PASS, 16 chains
   floorplan: PASS, 0 misses
   signoff: PASS, 13 steps

================================ ============== ==============
Figure                           Run 13         Run 18
================================ ============== ==============
setup, func and mbist, SS        +36.8 ps       +30.8 ps
hold, FF                         +9.6 ps        +8.0 ps (shift)
hold, TT and SS                  +14.5, +14.7   +15.3, +22.2
placed cells                     99,582         101,758
hold buffers                     3.1%           3.7%
SLVT cells                       2.9%           4.7%
static drop, full load           1.94%, 1.56%   1.93%, 1.47%
static drop, shift               0.86%, 0.57%   0.86%, 0.58%
idle against full load           4.0%           4.1%
clock tree slew, SS              55.9 ps        54.8 ps
first_beat_latency               15             15
================================ ============== ==============

The bench figures of this run include the new bursts: 415 cycles
undisturbed, 421 with an SA write, 417 with one read, 421 with two, 427 with
a 12-cycle egress stall. The last global route overflowed 3,672 tracks with
no gcell edge short of tracks, and the router left no violation.

Hold at FF came out under run 13's +9.6 ps. Its worst ends are the scan
inputs of short chain nets, and run 19 traces that to the margin of hold
repair. ``make handoff-compare`` ran on this layout after the release run:
with the block's derate the timing models read within 2.1 ps of the routed
block on all 56 figures, and at the port budgets
hold at FF leaves +5.2 ps on the scan inputs and +7.3 ps on the ingress
pins.

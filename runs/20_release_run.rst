Run 20: release run of commit 4f8cefe, release 1.0
==================================================

Run: ``make signoff`` from a clean clone of commit 4f8cefe with an empty build
folder, on 8 threads and 8 sign-off jobs. The commit differs from run 18's
only in the hold repair margin of 20 ps (run 19) and in documents. The
layout is the same as run 19's trial file for file (``final.def`` compares
equal), although the trial ran its last stages on 4 threads. The run ended as
follows:

.. code-block:: text

   SIGNOFF PASS afu: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record
   idle power: PASS, idle at 4.1% of full load (limit 15%)
   shift IR: PASS, static drop 0.86% in the shift run (limit 3.0%)
   placed cells: PASS, 102825 cells, +2.8% from the plan of 100000
   reset x: PASS
   scan flush: PASS, 16 chains
   floorplan: PASS, 0 misses
   signoff: PASS, 13 steps

================================ ============== ==============
Figure                           Run 18         Run 20
================================ ============== ==============
setup, func and mbist, SS        +30.8 ps       +37.0 ps
hold, FF                         +8.0 ps        +16.6 ps
hold, TT and SS                  +15.3, +22.2   +26.2, +28.0
placed cells                     101,758        102,825
hold buffers                     3.7%           4.4%
SLVT cells                       4.7%           6.4%
static drop, full load           1.93%, 1.47%   1.93%, 1.47%
static drop, shift               0.86%, 0.58%   0.86%, 0.58%
idle against full load           4.1%           4.1%
clock tree slew, SS and FF       54.8, 37.4 ps  52.8, 41.1 ps
clock slew at registers, TT      34.3 ps        34.4 ps
first_beat_latency               15             15
================================ ============== ==============

The bench figures are those of run 18, since the RTL and bench are the same.
The last global route overflowed 3,494 tracks with no gcell edge short of
tracks, and the router left no violation. The route log says what that
overflow is. The global router takes 25% of the tracks off every layer from M2
to M7 for detailed routing, and 3,337 gcell edges use more than the capacity
that is left, by 3,494 tracks in all. No edge uses more than its raw tracks.
The congested edges lie mostly on the horizontal layers M4 (1,508 tracks) and
M6 (1,229), then M2 (606). The tightest gcell, at (109.4, 156.2) um, reaches
111% of what detailed routing can fill.

.. code-block:: text

   [INFO GRT-9010] 3337 gcell edges exceed the adjusted capacity by 3494 tracks; all have free tracks.
   M4             1245654        535762           43.01%             2 /  0 / 1508
   M6             1010331        475696           47.08%             2 /  0 / 1229

``runs/signoff.csv`` and ``runs/layout.png`` come from this run.

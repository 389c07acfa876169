Run 21: release run of release 1.0.1
====================================

Run: ``make signoff`` from a clean clone of commit 0b16ce4 (branch
``release-1.0.1``, tag ``v1.0.1``) with an empty build folder, on 8 threads
and 8 sign-off jobs. The commit is release 1.0 (4f8cefe) with sign-off's
``patience = 4`` in ``signoff/afu.toml`` and later changes to documents, run
records and the settings of the equivalence x case, none of which the
layout reads. The layout came out the same as run 20's, file for file
(``final.def`` compares equal).

Why the setting
---------------

Release 1.0 rebuilt from commit 7ce6d89 on a slower 15-core machine with
47 GB ended in SIGNOFF FAIL. Its four clock audits at SS run on one thread each, side by side, and
the shift audit, which writes about a third more than the others, had not
finished when sign-off's time-out of 60 minutes stopped it. The clocks,
sdc, constrained and exceptions checks, which read the audits, failed with
it. Every other check passed with run 20's figures.

``patience = N`` multiplies every tool's time-out. The audit times below
set it. On the slower machine func took 58 minutes, capture 50 and mbist 53,
2.3 to 2.7 times run 20's, so shift would have taken about 90. A machine
twice as slow again needs about 180 minutes, and 4 gives each tool 240.

===================== ======== ======== ====================
Clock audit at SS     Run 20   Run 21   Slower machine
===================== ======== ======== ====================
func                  23 min   22 min   58 min
shift                 35 min   30 min   stopped at 60 min
capture               19 min   19 min   50 min
mbist                 23 min   21 min   53 min
===================== ======== ======== ====================

Which checks take longest
-------------------------

Sign-off starts every check at once and reports each when it ends. The
seconds are from the start of run 21's full sign-off run.

============================================ ===========================
Check                                        Ends after
============================================ ===========================
clocks, sdc, constrained, exceptions         4,682 s (the four audits)
routing (the rule checker, in tiles)         4,396 s
ir                                           3,429 s
slack, corners, electrical, parasitics       2,144 s
gatesim, power, drc, mutants                 1,222 to 2,316 s
============================================ ===========================

The full sign-off run took 78 minutes, against 77 in run 20 on the same
machine and about 3 hours 20 minutes on the slower one.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS afu: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record
   idle power: PASS, idle at 4.1% of full load (limit 15%)
   shift IR: PASS, static drop 0.86% in the shift run (limit 3.0%)
   placed cells: PASS, 102825 cells, +2.8% from the plan of 100000 (90000 to 110000)
   reset x: PASS
   scan flush: PASS, 16 chains
   floorplan: PASS, 0 misses
   signoff: PASS, 13 steps

``make signoff`` took 2 hours 2 minutes in all, with a peak of 15.0 GB in
one process.

Setup +37.0 ps (func and mbist, SS) and hold +16.6 ps at FF, +26.2 ps at TT
and +28.0 ps at SS, 102,825 placed cells, 8,322 hold buffers (4.4%), SLVT
6.4% of cells and a static drop of 1.93% VDD, all as in run 20.
``runs/signoff.csv`` from this run equals run 20's byte for byte, so it is
not rewritten.

Two earlier attempts
--------------------

Two starts of this run on the same day did not finish. The first ended when
the disk filled, and the routing check failed because its rule checker's
report came out empty ("cannot read the rule checker's report"). The second
lost the sign-off process to the kernel's out-of-memory killer, while other
layout runs shared the machine. Old build folders were removed, and the
other runs were started so that the kernel would take them first. Neither
attempt changed a file of the repository.

Run 17: release candidate of commit 2aff6d5
===========================================

Run: ``make signoff`` from a clean clone of commit 2aff6d5 with an empty build
folder. The flow built the layout from the RTL (the early-read fix of run 15,
the reset of egr_tlast and the CSR response code, the strict equivalence job
and a hold margin of 15 ps), and the full sign-off run ended in SIGNOFF PASS.

.. code-block:: text

   SIGNOFF PASS afu: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

============================== ==============
Figure                         Run 17
============================== ==============
setup, SS                      +30.4 ps
hold, FF (every mode)          +11.9 ps
placed cells                   100,892
hold buffers                   6,701 (3.6%)
static drop, full load         1.91%
port skew                      37.3 ps
first_beat_latency             15
============================== ==============

While it ran, the descriptor queue fault of run 16 was found. The run was
stopped after the full sign-off run, in the idle power run, so its variant
runs, hand-off views and project checks did not run, and the layout was
replaced by that of run 18.

Run 16: back-end rate after held starts
=======================================

Runs: sign-off's bench check (``--only lock,design,bench``) with the bench of
commit b1db362 on the RTL of commit 9d1917c, and ``--only
lock,design,bench,coverage,mutants -j 3`` on the fixed RTL. The cause was
found in a cycle trace of a scratch build of the bench.

Cause
-----

An SA access holds the set-up side off for one packet start, a write for
two. With the smallest packets (one or two beats, a start every two cycles)
the FIFO should absorb that and the burst should lose two cycles for each
skipped start. Instead, after two skipped starts from any source (one SA
write, two SA reads, or egr_tready low for about 12 cycles with no CSR
traffic at all), the smallest packets left every third cycle instead of every
second until the ingress went idle long enough for the queue to drain.

The descriptor queue keeps two entries in an output buffer and spills
further descriptors into its macro. Once it is fed from the macro, a read is
issued only while fewer than two entries are held or in flight, and a head
popped in the same cycle was not counted. The buffer then refills twice in
three phase-1 cycles, so the back end pops two packets every six cycles.

.. code-block:: text

   FIGURE burst_none 415
   FIGURE burst_sa_write 579
   BENCH ERROR at 10016.945 ns: burst with an SA write took 579 cycles, 415
   without, at most 8 more allowed

Fix
---

``row_read`` in afu_desc_queue now also counts a head popped in the same
cycle. At placement the descriptor macro's enable keeps 291.9 ps of slack at
SS (421.7 ps before), and the worst slack of the design is +50.0 ps (flow
build ``fixtiming``, ideal clocks). Bursts of 200 smallest packets, in
cycles:

============== =========== =========== =========== =========== ==============
RTL            undisturbed 1 SA write  1 SA read   2 SA reads  12-cycle stall
============== =========== =========== =========== =========== ==============
commit 9d1917c 415         579         417         535         589
fixed          415         421         417         421         427
============== =========== =========== =========== =========== ==============

The test allows each disturbance the cycles it explains plus one skipped
start (limits 8, 4, 8 and 14). On the fixed RTL lock, design, bench (20 of
20), coverage and mutants pass, with the known survivor (29 of 30). The
workload figures do not change (extra_cycles 1, first_beat_latency 15,
1,621 cycles), because its load window runs undisturbed. Two skipped starts
cost 6 cycles rather than 4, and that was not traced further. A single SA
read costs 2 cycles on both RTLs, so the test needs two skipped starts to
catch the fault.

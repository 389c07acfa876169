Run 40: the bench of record at 800 ps
=====================================

Release 2.0's bench and model are release 1.3's, locked (``tb/`` and
``model/`` with ``eco/tb.patch`` and ``eco/model.patch``). Sign-off runs the
bench with +period_ns set to the first clock of ``design.json``, now 0.8 ns,
while the bench keeps its own clk_csr of 1.882 ns. We ran sign-off's function
checks on release 1.3's RTL merged into ``rtl/`` (commit e1e52cb's RTL, the
same as run 36's) with the new ``design.json``:

::

   signoff run signoff/afu_1250.toml --only lock,design,bench,coverage,mutants -j 4
   FAIL  bench        17 of 20 items passed, 1454 s
         fail run/test=workload: BENCH FAIL: 6 errors in test workload, after: BENCH ERROR at
              20552.000 ns: SA read to another SA never reached the core -2 cycles from an early SA read
         fail run/test=formats,then=seq_stop: BENCH FAIL: 1 errors in test formats, after: BENCH ERROR
              at 3912.800 ns: KEEP_SEQ writes reached the core at offsets 1110101 of -3 to 3 from a
              stopped entry's early read
         fail run/test=mbist: BENCH FAIL: 1 errors in test mbist, after: BENCH ERROR at 1677.821 ns:
              MBIST start to another SA never reached the core 2 cycles from an early SA read
   ERROR coverage, mutants: run test=workload of afu_tb does not pass

Every error is the bench's own coverage of its early-read sweeps. No egress
beat, register read or counter was wrong, and the workload run still measured
15 cycles of first-beat latency and 1 extra cycle. The six errors of the
workload run are all "never reached the core" (offsets -2, 0 and 2).

The cause is in the bench. A sweep starts each CSR access at a falling edge
of clk_csr, queues the packet a number of clk_core cycles later (3 to 11,
odd), and computes the offset from its own record of when the write data was
taken. Between the two passes of a sweep it stretches one clk_csr low phase by
a clk_core period, so that the second pass lands on the other clk_core
parity. That works while clk_csr is exactly twice clk_core (1,882 = 2 x
941 ps). At 800 ps the ratio is 2.35, the stretch no longer flips the parity,
and the even offsets are never reached. The design takes no part in it: the
offset is the bench's arithmetic on its own stimulus.

Since the bench is locked, the three runs stand in ``signoff/pending`` for
release 2.0's configuration, with coverage, mutants and gate simulation,
which need every run to pass. What we run instead:

======================================= ========= ================================
Run                                     clk_core  Result
======================================= ========= ================================
sign-off bench, coverage and mutants    941 ps    bench 20 of 20, coverage 3 of 3,
(``signoff/afu.toml``)                            mutants 29 of 30 and 20 of 20
the three sweep runs with clk_csr at    800 ps    PASS, PASS, PASS
1,600 ps (make bench-sweep-2to1)
the other nine runs of the bench        800 ps    pass (sign-off bench, above)
======================================= ========= ================================

``make bench-sweep-2to1`` copies the bench of record and sets clk_csr to
1,600 ps (``tests/cases/bench_csr_2to1.sed``), so that the sweeps reach every
offset with clk_core at 800 ps. Both rows ran on commit a6381f5's RTL, with the SA
table, MBIST and empty flag changes in. The one surviving mutant is the known
one (slot_base[13] stuck at 0, run 4). The same three runs with
the unchanged clk_csr are the failing ones above, so the check is seen to fail
on that input.

Left unchecked: the sweeps at the real ratio of 2.35, where some arrival
offsets of a CSR access against an early read are never produced by the
bench. The design's handling of an offset does not depend on the clk_csr
period, only on the clk_core cycle in which the synchronized request arrives,
which the 1,600 ps runs cover.

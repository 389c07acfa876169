Run 15: SA table commands against the early read
================================================

Runs: sign-off's bench check (``--only lock,design,bench``) with the bench of
commit 5aee327 on the RTL of commit 4440930, and ``make function`` (lock,
design, bench, coverage and mutants, ``-j 8``) into ``build/signoff/function``
on the fixed RTL.

Cause
-----

A packet that enters an empty block reads its SA entry early, in a phase-1
slot of the SA table, while the parser works. A CSR table command took the
same slot ahead of it, and it also cleared a waiting early read and marked a
held one stale. The packet then waited for a normal lookup after its
descriptor was popped and left after 17 cycles, against the limit of 16. The
bench had no SA access near an early read, so its figure was 15. The new
workload run sweeps an SA read, a KEEP_SEQ write and a whole-entry write over
every arrival cycle from three before to three after the early read, on both
clk_core parities and to the packet's own SA and another one, and takes the
worst latency over every packet that entered an empty block:

.. code-block:: text

   BENCH ERROR at 10789.506 ns: packet 72 (rx sa 259) entered an empty block
   and its first beat left after 17 cycles
   FIGURE first_beat_latency 17
   BENCH FAIL: 36 errors in test workload

Fix
---

In afu_sa_table the early read now has priority for the phase-1 slot, and a
waiting command takes the next free one, skipping the slot in which an early
read returns. A command read no longer makes the early entry stale. A command
write to the packet's own SA refreshes the held entry, and the set-up side is
held off in the cycle of the command write. An MBIST start needed no change,
since it is refused unless QUIET is set, so it never meets a packet inside
the block. The outcome of each collision is in *Interface of smaltite-afu*,
"SA table access".

================ ================== ====================== ============
RTL              first_beat_latency Packets over 16 cycles Mutants
================ ================== ====================== ============
commit 4440930   17                 45 (workload run)      not run
early read first 15                 none                   29 of 30
================ ================== ====================== ============

Bench, coverage and mutants pass on the fixed RTL. The survivor is the one of
run 4 (``slot_base[13]``). extra_cycles stays at 1, and the load window takes
1,621 cycles for 800 packets.

Not fixed
---------

A CSR command still holds the set-up side off for one start after two pops,
as before. Under back-to-back load with CSR table traffic the back end can
then pop two packets in six cycles instead of four. In a trial with the CSR
traffic inside the load window, the 800 packets took 2,317 to 2,339 cycles
instead of 1,621. The bench therefore sends its CSR traffic after the
full-load window, so the power figures keep their meaning, and the loss is
listed in the README.

Run 46: the egress start phase
==============================

A FIFO row that came back while the back end did not take the head was
dropped and read again, and it was back two cycles later. Every packet
starts a new row, so a packet's first beat could only be taken in a phase-1
cycle. A transmit packet of an even beat count that grows by a beat has an
odd slot count, its last slot falls in a phase-1 cycle, and the next
packet's row returned in that same cycle and was dropped. In a back-to-back
stream such packets took n + 2 cycles each, and each egr_tready stall of odd
length cost one cycle more. The bench of record never saw it: its goal
counted each packet from its own first egress beat to its own last, and its
back-to-back window held only smallest packets (design review row 60).

The fix, commit 56d8f23, keeps a fetched row in its bank's read registers
until it is taken. The head row and the row after it always sit in
different banks, so the bank without the head fetches the row after it, and
the head's bank fetches the head, or the row two on once its head is taken.
The read registers load only after a read, so a write to the bank leaves a
waiting row alone, and each row is read once. The late rd_take still
reaches only the head bank's enable.

Tests
-----

Two tests were written first and fail on the old FIFO
(``tests/cases/fifo_drop_unready_row.patch``, the reverse of the fix):

* ``make egress-rate-test`` (``tests/egress_rate``) runs the block on the RTL
  at 941/1,882 ps and checks every packet against the reference model.
* ``make bench-rate`` runs the workload run of the bench of record with
  ``eco/tb_rate.patch``, which measures the goal ``extra_cycles`` between
  first beats in back-to-back streams of transmit and receive packets of 1
  to 8 beats and of 9,216 bytes, after the full-load window. The pair after a
  packet that entered an empty block is printed but not counted, because
  that packet takes the shorter path of the early SA read and leaves 2 or 3
  cycles ahead of the rate. Its latency is held to 16 cycles by the latency
  check.

======================================== ======================= ======================
Case                                     Old FIFO (ad7a3a9)      Held rows (56d8f23)
======================================== ======================= ======================
2, 4 and 6 beats growing by one, cycles  4, 6 and 8              3, 5 and 7
per packet in a stream
70-byte IPv6/VLAN format 4 frames at     2,777 of 4,000 held     none held back
200G line rate                           back, worst 485 cycles
72-byte frames of the same kind          1,613, worst 145        none
68-byte IPv4 IHL 7 format 4 frames       3,178, worst 825        none
egr_tready stall of k = 1, 2, 3, 4       2, 2, 4, 4 cycles       exactly k
egr_tready low one cycle in eight        2,251 beats in 2,625    2,625 in 2,625
                                         ready cycles
bench extra_cycles, streams              2 (even counts that     1
                                         grow), bench fails
======================================== ======================= ======================

Streams that do not grow and packets of odd beat counts ran the same on both
FIFOs. A packet of three input beats takes four cycles in a stream, because
the ingress start rule rounds its count up to an even one.

The change to the plan was reviewed against the specification and the RTL
(design review rows 61 to 63). A probe that kept a copy of every FIFO row
checked each take and each held cycle in the workload, random, mbist and
reset runs and in the egress rate cases, with no error and no unknown value.
It also counted the FIFO's read-register loads in the workload run: 1,712
against 3,784 before, with 9.5% fewer macro enables. The review found
``make reset-gates`` still bound to the removed in_flight and flight_row
registers, and it now binds the holding and reading flags (92 checkers pass
in each of its three runs).

Layout
------

The whole flow on 8 threads took about 15 minutes. Setup is the flow's own
timer at SS (func and mbist), with ideal clocks at placement:

=========================== ================== ==================
Stage                       Release 2.0        This layout
                            (run 39, g5)
=========================== ================== ==================
placed                      -17.5 ps           -17.4 ps
after the ECO (final)       +37.9 ps           +17.4 ps
hold at FF (final)          +17.6 ps           +19.3 ps
cells (final)               85,970             87,996
standard cells              12,941 um2         13,076 um2
SLVT share of cells         10.1%              14.6%
hold buffers                5.8% of area       5.9% (767.9 um2)
first global route over     628 tracks         688 tracks on 683
the adjusted capacity                          edges
=========================== ================== ==================

Before the ECO the routed layout read -2.2 ps at SS on egr_tvalid. The ECO
resized 362 cells and added 198, and left every end above its margin. Sign-off's
timing alone on the final layout (``signoff run signoff/afu_1250.toml --only
slack,electrical``) passed:

::

   PASS  electrical   25 of 25 items passed, 1368 s
   PASS  slack        90 of 90 items passed, 1370 s
   setup/func/SS  0.020195 ns (at least 0), egr_tready to u_back_end.u_egress.egr_tdata[452]$_DFFE_PP_/D
   figures: period_ns=0.8 setup_slack_ns=0.020195 hold_slack_ns=0.015751

The worst ends are again egr_tready into the egress output register. Setup
at SS is +20.2 ps against release 2.0's +38.6 ps, which misses the plan's aim
of +24 ps for release 2.0 but meets the limit. Coverage (3 of 3) and mutants
(2 of 2, with the one survivor of earlier runs, ``slot_base[13]`` in the
set-up unit) passed on the new RTL with the bench before ``eco/tb_rate.patch``.
The release run (run 47) signs the layout off.

Run 32: the stuck-bit MBIST, shift-capture-shift and conversion runs
=====================================================================

Rows 29, 30 and 39 of the *Design review of smaltite-afu* asked for three
runs that release 1.1 had not made. Each is now a make target with a bad
input in ``make check-scripts-fail``. The netlist run used the final netlist
of run 27 (``build/afu/final.v`` of that run), on 4 simulator threads.

MBIST with a stuck bit (row 30)
-------------------------------

``make mbist-stuck-bit`` runs the locked testbench's +test=mbist on the RTL
with a copy of the descriptor macro's model (``tests/cases``) whose bit 63 of
word 5 always reads 0. That bit is a reserved descriptor bit which the
parser always writes as 0, so no packet shows the fault and only the memory
test can. A stuck bit in the SA or FIFO model would fail every macro that
shares the model (a trial copy of the SA model failed both banks,
MBIST_FAIL 0x300).

::

    BENCH ERROR at 6117.741 ns: STATUS 00000004 after the run, expected done, pass and not busy
    BENCH ERROR at 6138.443 ns: register 0010 reads 00000400, expected 00000000
    BENCH FAIL: 2 errors in test mbist
    mbist stuck bit: PASS, the bench fails on the MBIST status alone, MBIST_FAIL 00000400

The target passes only on exactly these two errors. With the unmodified
model the bench passes and the target fails, which check-scripts-fail
expects. Seeds 2, 3 and 7 gave the same errors. The run takes under a second
and is in CI. It covers one stuck-at-0 read bit of one macro on the RTL, not
stuck-at-1, coupling or address faults, and not the netlist.

Shift, capture and shift (row 29)
---------------------------------

``make scan-capture`` loads all 16 chains on the staggered shift clocks
(edges at 0, 2.5, 5 and 7.5 ns of each 10 ns tester cycle), drops scan_en
5 ns into the cycle after the last load cycle, which has no edge, checks by
hierarchical reads that every scan flop holds its shifted value, pulses the
four test clocks once together, records every flop, raises scan_en in the
next edge-free cycle, unloads, and compares the unloaded stream with the
recorded states.

=============================== ========================================== ========
Case                            Result                                     Time
=============================== ========================================== ========
scan_en falls in a cycle with   load 0 flops off in every group; capture   10.3 s
no edge (default)               changed 1,146, 1,143, 1,179 and 1,349
                                flops, none unknown; unload 0 bits off;
                                PASS, 16 chains, 16,843 flops
scan_en falls at 4 ns inside    groups 0 and 1 clean; group 2: 2,228 of    11.5 s
the last shift cycle            4,177 flops off; group 3: 2,264 of 4,223
(SCAN_EN_FALL=4000)             off; FAIL, 3 of 12 group checks
=============================== ========================================== ========

The hazard is wider than row 29 said. In groups 2 and 3 the ungated flops
fail about as often as those behind a gate (101 of 207 ungated, 245 of 468
behind a root gate only and 1,882 of 3,502 behind a stage gate in group 2),
because at their 5 and 7.5 ns edges their scan enable pins already see
scan_en low and load functional data. The gates add flops that miss the
edge altogether. The rule that scan_en changes only in a tester cycle with
no test clock pulse therefore protects every scan enable pin, not only the
gates. The run is zero-delay: it does not time scan_en against the clocks,
and its one capture takes random data, not tester patterns. It runs in
``make signoff`` on the final netlist. CI has no routed netlist, so
check-scripts-fail runs it on a 64-flop netlist (``tests/cases``), where it
must pass with the default timing and fail at 4 ns.

Gate conversions against their parents (row 39)
-----------------------------------------------

``make conversion-equivalence`` fetches each converted unit and what it
instantiates at the conversion commit and at its parent, synthesizes both,
proves each netlist equal to its own RTL, and then proves the parent's
netlist equal to the child's with registers paired by name, every stage
gate read as the enable of its registers and scan_en held low.

========= ================ ========================================= ======== ======
Commit    Unit             Result                                    Compare  Time
                                                                     points
========= ================ ========================================= ======== ======
ba75f4f   afu_fifo         equivalent, read registers put back as    8,892    7 s
                           in the parent
fa2603d   afu_len_patch    equivalent                                2,144    7 s
d200524   afu_shift_head   equivalent                                8,161    18 s
3ba5208   afu_packet_setup equivalent, queue head put back as in     3,455    9 s
                           the parent
beaaeba   afu_sa_table     equivalent                                2,089    5 s
115c184   afu_parser       equivalent                                682      5 s
180303c   afu_desc_queue   equivalent                                861      5 s
07c8a9f   afu_egress       not equivalent, as it must be: the skid   6,545    8 s
                           commit changes when adv falls
========= ================ ========================================= ======== ======

Two conversions also change when a register loads: the FIFO read
registers, which now load only in the cycle after an access of their bank
or in a memory test, and the set-up's parameter-queue head, which now loads
only on a new entry or a pop. For those two, a sed script in
``tests/conversions`` puts that one register back as the parent had it, and
the proof covers the unit's other gates (8 of 16 in the FIFO, 7 of 8 in the
set-up). Without the script both end in a difference. The two registers
are covered only by simulation: the scoreboard of all 12 bench runs in
``make function``, with +test=mbist reading the macros through the read
registers, and +test=workload, +test=sa_collision, +test=reset_core and
+test=reset_both driving the head, and ``make reset-gates``. The bad input
(``tests/cases/conversion_head_no_pop.sed``) drops pop from the descriptor
queue's head-gate enable. Both netlists still match their own RTL, and the
pairing proof ends in a difference at desc_head[12]. Glitches on the gated
clocks are not checked (the clocks are compared with the clock rule off, as
in the project's own equivalence job). afu_len_crc's gates, added at commit
009482e, were not part of this run.

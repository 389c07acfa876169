First-beat latency
==================

Runs: the bench's workload run under sign-off (``--only design,bench``) before
and after commit 23e576a.

The workload run measured 17 cycles from the first beat accepted to the first
egress beat with the block empty, against a limit of 16. A cycle trace of one
packet showed where the two extra cycles went:

===== ===================================================== ==========================================
Cycle Before                                                After
===== ===================================================== ==========================================
0     first beat accepted (even cycle)                      same
1     ingress register, early SA read issued                same
2     parser stage 1, FIFO row written                      same
3     parser stage 2, FIFO row read                         same
4     descriptor pushed, early SA entry valid               same
5     descriptor popped, SA hit; FIFO row returns with no   row returns, not taken, the same row is
      set-up ready, is dropped, the next row is read        read again at once
6     set-up offset stage                                   same
7     parameters valid, FIFO reads the head row again       parameters valid, row back, slot 0 issued
8     row in flight                                         slot registers
9     row returns, slot 0 issued                            shifter window
10-16 slot, window, shift, merge, CRC delay line            shift, merge, CRC delay line
15                                                          egress register, ``egr_tvalid``
17    egress register, ``egr_tvalid``
===== ===================================================== ==========================================

The FIFO now reads a row that was not taken again in the next read slot. The
head row and the row after it always sit in different banks, so only the bank
enables depend on the late take signal. Latency fell to 15 cycles, with extra
cycles still 1 and 800 back-to-back packets still taking 1,622 cycles.

Not covered by this figure: a packet whose early SA read is lost to a CSR
command or MBIST in the same cycle waits for a normal lookup and takes 17
cycles. The bench measures only packets that enter an empty block with no SA
access under way.

Mutants and better tests
========================

Runs: ``signoff run --only coverage,mutants -j 4`` at commit 23e576a, and
again with the bench of commit 4c21295.

Coverage passed at once. Six mutants survived the first bench:

=========================================================== ===============================================
Survivor                                                    Test added
=========================================================== ===============================================
``awready`` stuck at 1                                      overlapped AXI master, one access at a time
                                                            checked on every ready and valid
csr clock mux select stuck at the functional clock          capture-mode traffic on the test clocks in the
                                                            shift run
back end ``busy`` stuck at 0 in the QUIET term              QUIET read with packets held at the egress
``slot_base[13]`` stuck at 0                                jumbo packets in both directions (still
                                                            survives)
early SA read dirty flag, early read kind inverted          the bench fails on latency over 16 cycles or
                                                            more than n + 1 egress cycles
=========================================================== ===============================================

With the new bench 29 of 30 mutants over all modules and 20 of 20 in control
logic are caught (bars 26 and 14). The survivor is a bit of a subtraction
that only matters for a bypassed packet longer than 8,192 bytes, and there it
changes only bytes past the packet's end, where tkeep is low and the
specification gives no value.

The directed case of a core reset while a packet waits after its third beat
is in the reset_core run. It does not fail on a copy of the RTL without the
forced-open clock gates, because no gated register keeps a partial packet
when its gate closes: the ingress framing is on the free-running clock and
the FIFO's and back end's busy terms hold their gates open while they hold a
packet. The test therefore does not show that the gates open in reset.

Run 44: the early-read sweeps at any clock ratio
================================================

Run 40 showed that the bench of record's early-read sweeps work only while
clk_csr is exactly twice clk_core. Each case starts a CSR write at a falling
clk_csr edge, queues a packet 3 to 11 clk_core cycles later, and labels the
offset between the request's arrival and the packet's early SA read with a
fixed reach of 6 cycles after the data handshake. Between its two passes a
sweep stretched clk_csr by one core period to reach the other clk_core
parity. At 800/1,882 ps (ratio 2.35) neither holds: the stretch no longer
flips the parity, and the request arrives 7 cycles after the handshake, not 6.
Three runs failed on the sweeps' own coverage, and the grade could not be
signed off (design review, row 59).

The fix is ``eco/tb_ratio.patch``, applied by ``make bench-sources`` after
the two locked patches. It changes the clock generator and the sweeps'
scheduling and labels, nothing else:

* clk_csr's period is the plusarg ``csr_period_ns`` (default 1.882 ns), and
  one low phase can be stretched by any amount.
* Before each case the bench stretches clk_csr so that the access starts a
  chosen phase after an even clk_core edge. The arrival of a request then
  depends only on that phase and the ratio, so two tries at one phase, a core
  period apart, cover both parities. With delays of 3 to 11 cycles they give
  offsets -4 to +5 at 2:1 and one cycle later at most up to a ratio of 2.4.
  If an offset is still missing, further tries move the phase by a quarter
  period, eight tries at most, and the sweep then fails as before.
* Every write's arrival is found from the clocks' edges: the request leaves
  the CSR side on the clk_csr edge after the data handshake, is taken on the
  first clk_core edge after that, and reaches its unit three cycles later. A
  case whose launch shares a time step with a clk_core edge would be marked
  inexact and not counted. None occurred.

Every fail() of the bench keeps its condition and message, no case, test or
seed is dropped, and the same offsets -3 to +3 are required for each kind and
target.

Checks
------

``make bench-ratios`` runs all twelve runs of the bench on the RTL at six
clk_core/clk_csr pairs, with a probe bound into the bench that prints each
request's rise at the bridge's synchronizer output
(``tests/sweep_labels/sweep_probe.sv``). For the three sweep runs,
``tests/sweep_labels/compare_labels.py`` pairs each case with the first
arrival after its data handshake and fails on any label that is not that
arrival plus the two cycles to the unit.

============ ===== ============ ================ ==================
clk_core/    ratio runs passed  reach after the  labels equal to
clk_csr (ps)                    data handshake   the arrival
============ ===== ============ ================ ==================
800/1,882    2.35  12 of 12     7 cycles         110 of 110
941/1,882    2.00  12 of 12     6 cycles         110 of 110
800/1,600    2.00  12 of 12     6 cycles         110 of 110
850/1,882    2.21  12 of 12     6 cycles         110 of 110
900/1,882    2.09  12 of 12     6 cycles         110 of 110
784.2/1,882  2.40  12 of 12     7 cycles         110 of 110
============ ===== ============ ================ ==================

Two tries were enough at every pair. ``make bench-ratios-1-3`` runs the same
bench on release 1.3's RTL (``rtl/`` of commit d6b11af with its
``eco/rtl.patch``) at 941/1,882 ps: 12 of 12 runs pass and the labels match.

The two checks were seen to fail on bad inputs:

::

   make sweep-labels-fail    (labels by the locked bench's fixed reach, 800/1,882 ps)
   sweep labels: FAIL, .../test=workload.log: SA read to another SA at data cycle 10987
       labelled offset 5, reached in cycle 10994 (offset 6)
   sweep labels: FAIL, .../test=workload.log: 90 of 90 labels differ from the arrival

   make sweep-tries-fail     (SWEEP_TRIES set to 1, at 800/1,882 and 941/1,882 ps)
   sweep tries fail: 0.8/1.882 test=workload: FAIL (2 s), first at 14457.600 ns: SA read to
       another SA never reached the core -3 cycles from an early SA read
   sweep tries fail: 0.8/1.882 test=formats,then=seq_stop: FAIL (1 s), first at 3440.000 ns:
       KEEP_SEQ writes reached the core at offsets 0101010 of -3 to 3 from a stopped entry's
       early read

All four targets run in CI, on the project's simulator. Sign-off runs the
same bench under Verilator at the grade's clocks (run 45).

Not covered
-----------

* The arrival rule assumes that the bridge is idle when the data handshake
  is taken, so that the request leaves on the next clk_csr edge. That holds
  for every sweep case on the RTL (the probe shows it), but gate simulation
  cannot probe the synchronizer.
* At each ratio all cases sit at one phase pair, so the sweeps see one of the
  two possible reaches at that ratio. The other is seen at other ratios
  (6 or 7 cycles above).
* The MBIST test outside the sweeps still takes the MBIST start's arrival as
  the fixed 6 cycles after the handshake, one cycle early at 800/1,882 ps.
  That makes its bound on the ingress during a run one cycle looser. It is
  outside the patch, which changes the sweeps alone.

Run 42: the request synchronizer at 800 ps
==========================================

The request from the AXI4-Lite side reaches clk_core through a two-flop
synchronizer (u_csr_bridge.u_sync_request), whose stages the scan swap makes
SDFHx1 flops. At 800 ps it has 141 ps less to resolve than at 941 ps. The kit
gives no metastability data, so we measured the flop with ngspice on the
kit's extracted cell (``asap7sc7p5t_28_SL.sp`` and ``_R.sp``) and its
BSIM-CMG model cards, at SS (0.63 V, 100 C) and TT.

Method
------

QN drives 1 fF and the next stage's D pin, and clock and data are ramps of
30 ps at SS. Each case bisects the data edge onto the balance point to within
1e-21 s and then runs pairs at offsets of 10 ps down to 10 zs on either side.
We fit the time at which the master or slave latch node leaves its metastable
level, since at SS the slave's pass gate lets QN drift towards mid-rail in a
long metastable state and a fit at QN reads tau 4 to 7% low. The growth of
the difference between the two runs of a pair gives an independent tau, which
agrees within 2%. The master resolves while the clock is high and the slave
after it falls at mid-period. T0 is two-sided, and

::

   MTBF = exp(t_r / tau) / (T0 f_clk f_data),   t_r = period - t_cq - t_setup

with t_cq and setup from the kit's Liberty at SS and a request toggling at up
to 190 MHz.

=============== ====== ======================== ================ ======================
Flop            Corner tau master / slave (ps)  T0, clock held   MTBF at 941 / 800 ps
                                                (ps)
=============== ====== ======================== ================ ======================
SDFHx1, RVT     SS     22.4 to 22.7 / 20.0      3.5 to 5.0       3.1e3 / 3.5 years
SDFHx1, SLVT    SS     11.3 / 9.45              1.7 to 2.8       5.7e23 / 5.4e17 years
SDFHx1, RVT     TT     13.7 to 13.8 / 12.2      2.2 to 3.0       8.7e15 / 1.4e11 years
SDFHx1, SLVT    TT     7.3 / 6.1                1.0 to 2.1       1.9e45 / 1.1e36 years
=============== ====== ======================== ================ ======================

With RVT flops the synchronizer would fail about once in 3.5 years at SS,
which no NIC can take. SLVT halves tau, and its shorter clock-to-output (53.3
against 89.7 ps) and setup (19.8 against 35.5 ps) give 52 ps more to resolve.
Without any credit for the slave and with the 30 ps setup uncertainty taken
off the resolution time, the SLVT pair still gives 3.3e13 years at SS and
800 ps. The two stages are joined through the synchronous reset's gate (a
NAND2 on the routed layout), which takes about 20 ps of the resolution time,
or a factor of about 8 of the MTBF. The flow swaps both flops to SLVT at the
ECO (``flow/eco.tcl``) and keeps them from repair. A hold buffer on the second
stage's scan input is on the scan path only.

``make metastability`` repeats the SLVT characterization from committed
scripts (``scripts/metastability``, about 25 minutes on 2 cores). The RVT
figures came from the same scripts with the RVT view, cell and Liberty named
in place of the SLVT ones, and that copy is not kept. DFFASRHQNx1, the reset
synchronizer's flop, was measured for tau only (25.6 and 23.7 ps at SS in
RVT), since its event is a reset release, which is rare.

Not covered: wires between the stages beyond a lumped 1 fF, an ideal clock,
a single global corner with no mismatch or supply droop, and a 50% duty
cycle. The SLVT result extrapolates about 60 tau beyond the deepest run, so
a tau 5% higher would cut the MTBF at 800 ps by about 40 times, which still
leaves over 1e15 years.

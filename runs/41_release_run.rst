Run 41: release run of release 2.0
==================================

``make signoff`` in a clean clone of commit 7c1167d (``/work`` clone,
``build`` a link to an empty cache folder), on this machine with 15 cores,
8 threads and 8 sign-off jobs. It laid the block out from the RTL at 800 ps,
ran the full sign-off of ``signoff/afu_1250.toml`` with ``--record``, the
power run on the bench copy with clk_csr at 1,600 ps, the idle and shift
variant runs, release 2.0's layout against release 1.3's limits
(``signoff/afu.toml``), the hand-off views and every project check.

::

   make signoff (layout 10 min, full run 71 min)
   SIGNOFF FAIL afu_1250 (not signed off): 22 passed; failed: goals; open: bench, coverage, mutants,
       gatesim, power, ir; not applicable: antenna, rebuilt, levels, faults, record
   ERROR goals  1 of 3 items passed
       error bench_extra_cycles: this run measured no figure bench_extra_cycles; ...
       error bench_first_beat_latency: this run measured no figure bench_first_beat_latency; ...
   signoff: power-2to1-run
   SIGNOFF FAIL afu_1250_power (not signed off): 0 passed; failed: power, ir
       fail period/clk_csr: the workload test=workload runs clk_csr at 1.6 ns, and the mode func signs
       it off at 1.882 ns
   signoff: idle-power-run
   SIGNOFF FAIL afu_1250 (not signed off): 0 passed; failed: power
       fail pending/*: nothing fails under the pending row afu_1250:power: remove the row

   steps run by hand in the same clone, side by side
   signoff-1062          SIGNOFF PARTIAL afu: 12 passed (bench 20 of 20, coverage, mutants,
                         gatesim 24 of 24, slack, clocks, electrical, sdc and the rest at 941 ps;
                         setup at SS +57.4 ps)
   shift-ir-run          SIGNOFF FAIL afu_1250: failed: power, ir (only the stale pending rows;
                         drop 0.78% VDD, 0.64% VSS)
   scan-chains           scan chains: PASS, 0 failures (16 chains, 1042 to 1056 flops a chain)
   cell-usage            cell usage: PASS, 0 failures
   placed-cells          placed cells: PASS, 84534 cells, +1.8% from the plan of 83000
   scan-flush            scan flush: PASS, 16 chains
   scan-capture          scan capture: PASS, 16 chains, 16843 flops
   reset-x               reset x: PASS
   mbist-stuck-bit       mbist stuck bit: PASS, the bench fails on the MBIST status alone
   area-breakdown        13,208.2 um2 of standard cells with taps
   floorplan-check       floorplan: PASS, 0 misses
   handoff               handoff: views in build/afu/handoff
   handoff-compare       worst port hold at FF +22.5 ps (flow), +22.2 ps (sign-off)
   clock-tree            clock tree: PASS in every mode and corner, slew 48.1 ps at SS
   idle-power            idle power: PASS, idle at 5.4% of full load (limit 15%)
   shift-ir              shift IR: PASS, static drop 0.78% in the shift run (limit 3.0%)

A first attempt at commit d24d4a1 swapped the synchronizer's flops to SLVT in
placement and kept them and the net between them from repair. The clock tree
and routing then came out about 40 ps of setup worse than trial g5 (-35.7 ps
after the tree against +10.9 ps), the ECO left +2.8 ps, and it stopped on a
hold buffer that it could not put on the second stage's scan input (RSZ-3017).
The swap moved to the ECO (commit fc66e65), and the second attempt
reproduced g5's layout up to routing (``placed.def`` byte for byte). Its full
sign-off read +38.6 ps of setup at SS and +17.7 ps of hold at FF, but failed
the crossings check:

::

   FAIL  crossings    13 of 15 items passed, 1030 s
         fail unlisted/shift: 9234 crossings with no [[crossing]] entry: phase (clk_test0) to
              u_fifo.gen_lane[1].u_second_gate.u_icg.ENA (clk_test1), ...
         fail reset/reset_active: reset_active reaches u_clock_gate_back1.u_icg.ENA, which is no
              flip-flop, ...

Sign-off takes the first mode of a configuration as the main one. Release
1.3's configuration named func first, and its crossings check judged func,
capture and mbist. Release 2.0's configurations included the shared test
modes ahead of the functional ones, so shift became the main mode, and there
the four group clocks are clocks of their own. Commit 7c1167d names the
functional modes first in every configuration, and the third attempt, the
release run below, started from it.

Before the run, ``make signoff-steps`` was given a short list and refused it:

::

   $ make signoff-steps SIGNOFF_STEPS="signoff-full idle-power-run"
   signoff: FAIL, the step list lacks power-2to1-run shift-ir-run signoff-1062 handoff handoff-compare
   scan-chains cell-usage clock-tree scan-flush scan-capture placed-cells reset-x mbist-stuck-bit
   idle-power shift-ir area-breakdown floorplan-check
   make: *** [flow/handoff.mk:261: signoff-steps] Error 1

Sign-off's frozen check against release 1.3's outline, rows, macros and pins
(``signoff/release_1_3_pins.def``) passes. On release 1.3's own final DEF it
passes, and on a copy with ing_tdata[5] moved by one track it fails on pins
and pin order:

::

   fail pins: 1 changes: ing_tdata[5] (was M6 0.0 123.136 0.07 123.168, is M6 0.0 123.424 0.07 123.456)
   fail pin_order: 3 changes: ing_tdata[186] (was left edge after ing_tdata[189], is left edge after
   ing_tdata[5]), ...

What stands in
--------------

Three results of the run could not come from sign-off at 800 ps, each
because of the locked bench's workload run (run 40):

* The goals bench_extra_cycles and bench_first_beat_latency. Sign-off's goals
  check on the bench copy with clk_csr at 1,600 ps (``signoff run
  signoff/afu_1250_power.toml --only bench,goals``) measures 1 and 15 and
  passes both. Its bench item on clk_csr fails, as it must for a copy that
  runs clk_csr at 1,600 ps, and it judges no die area since it reads no
  layout. The bench of record's own workload run prints the same figures
  at 800 ps before its sweep fails.
* Full-load power and static drop. Sign-off's power check takes no clock
  faster than it times, so the 1,600 ps copy is refused, and a 3,200 ps copy
  (4:1) does not reach every offset of the sweep either. Sign-off's power and
  IR checks with release 1.3's limits (``signoff/afu.toml``, 941 ps) on the
  same layout give 135.6 mW in all, 65.9 mW of it in standard cells (1.6 mW
  leakage), and 1.57% VDD and 1.37% VSS of drop. Scaled to 800 ps (dynamic
  power times 941 / 800, and the grade's macro powers), that is about 77 mW of
  cells and about 1.85% VDD and 1.62% VSS.
* The idle ratio. The idle run at 800 ps measured 3.55 mW of cells, and
  ``make idle-power`` set against the 941 ps full load gives 5.4% (about 4.6%
  against the 800 ps estimate).

The pending rows for power and IR, which the full run needs, are stale for
the idle and shift variant runs, whose power and drop pass, so those runs end
in FAIL. A variant name for each run would narrow the rows to the full run.
That was not done before the release.

Figures
-------

============================== ==========================================
Figure                         Run 41
============================== ==========================================
Setup, SS, func and mbist      +38.6 ps (sign-off), +37.9 ps (flow); worst
                               ends egr_tready into the egress output
                               register
Setup, SS, shift and capture   +580.9 and +1,160.5 ps
Hold, FF / TT / SS             +17.7 / +27.3 / +37.6 ps
Port hold at FF, hand-off      +22.9 stream in, +24.3 stream out, +38.5
frame                          AXI4-Lite, +22.5 scan (ps)
Hold between scan groups in    +20.4 ps
capture at FF
Clock tree slew, SS / FF       48.1 / 35.9 ps
clk_core insertion at SS       508 to 511 ps mean by group, skew 45 to
                               55 ps
Synthesized cells (sign-off)   62,572
Placed cells                   84,534
Standard cells with taps       13,208.2 um2
SLVT                           10.9% of cells, 8.4% of cell area
Hold buffers                   5.5% of cell area
Spare cells                    71 clusters (33 large), 1,971 cells,
                               203.0 um2
First global route             827 tracks over the adjusted capacity
Router violations, DRC, LVS    0, pass, pass
LEF abstract                   the same file as release 1.3's
============================== ==========================================


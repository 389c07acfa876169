Runs
====

One row for each run that decided something. Slacks are in ps at the slow
corner for setup and the worst corner for hold, in the functional or memory
test mode unless a mode is named. Overflow is the global router's, in tracks
over its 25% reserve, with no gcell edge short of real tracks in any routed
run. DRC counts the router's violations. Cell area leaves out the macros.

===== ================ ======= ====================== ========= ======= ========= ========= ===== ======== ==========
Run   Build or report  Commit  Stage reached          Setup WNS TNS     Hold WNS  Overflow  DRC   Cells    Cell area
===== ================ ======= ====================== ========= ======= ========= ========= ===== ======== ==========
1     synth_c944f91    c944f91 synthesis              -40 est.  n/a     n/a       n/a       n/a   83,295   12,184 um2
2     afu_lead         23e576a detailed placement,    +52.7     0       -18.1     n/a       n/a   n/a      14,485 um2
                               ideal clocks                             (capture)
3     fb1, fb2         23e576a bench only             n/a       n/a     n/a       n/a       n/a   n/a      n/a
4     mut1             23e576a coverage and mutants   n/a       n/a     n/a       n/a       n/a   n/a      n/a
5     snap1, full1     d2fbd47 routed, GDS, sign-off  -76.8     -78.7   +0.5      3,851     0     99,318   n/a
                               (stopped at 67 min)    (scan_in)         (capture)
6     afu (flow)       working routed, GDS            see 06    0       see 06    see 06    0     n/a      n/a
7     afu_snap2        working routed, sign-off       -5.1      n/a     n/a       see 07    0     n/a      n/a
                               timing
8     afu_snap3,       working routed, sign-off       +25.1     0       +6.8      4,911     0     100,848  15,158 um2
      timing_2                 timing
9     afu_final, full2 82edeae routed, GDS, full      +12.7     0       +7.6      3,354     0     99,970   15,106 um2
                               sign-off
10    afu_chain, full3 abc5d47 routed, GDS, full      +32.4     0       +8.3      see 10    0     99,758   n/a
                               sign-off               (flow)            (flow)
11    load3, idle3,    8e390f8 power and IR of run    n/a       n/a     n/a       n/a       n/a   n/a      n/a
      ir3                      10's layout
12    afu_ct4,         f9d412d routed, GDS, sign-off  +28.3     0       +8.7      see 12    0     99,582   15,039 um2
      timing_ct4               timing                 (flow)            (flow)
13    afu, afu.idle,   f9d412d routed, GDS, full      +36.8     0       +9.6      3,197     0     99,582   15,039 um2
      afu.shift                sign-off, PASS
14    afu_hm15, hm15   4440930 routed, sign-off       +33.3     0       +11.8     3,178     0     99,829   15,046 um2
                               slack only
15    function         see 15  bench, coverage and    n/a       n/a     n/a       n/a       n/a   n/a      n/a
                               mutants
16    function,        see 16  bench, coverage and    +50.0     0       n/a       n/a       n/a   n/a      n/a
      fixtiming                mutants; placement     (placed)
17    release          2aff6d5 routed, GDS, full      +30.4     0       +11.9     2,335     0     100,892  15,165 um2
                               sign-off, PASS
                               (stopped after it)
18    release2         6b5c8b6 make signoff from      +30.8     0       +8.0      3,672     0     101,758  15,172 um2
                               a clean checkout,
                               PASS
19    afu_hm20, hm20   6b5c8b6 routed, sign-off       +37.0     0       +16.6     3,494     0     102,825  15,289 um2
                               slack only
20    release3         4f8cefe make signoff from      +37.0     0       +16.6     3,494     0     102,825  15,289 um2
                               a clean checkout,
                               PASS, release 1.0
21    release4         0b16ce4 make signoff from      +37.0     0       +16.6     3,494     0     102,825  15,289 um2
                               a clean checkout,
                               PASS, release 1.0.1
22    eco_case         a1051b0 ECO on a broken copy   +9.8      0       +4.5      n/a       0     n/a      n/a
                               of run 20's layout
23    afu (trial)      5bd7088 routed, 1.1 RTL on     +14.1     0       +9.2      4,807     0     88,315   13,260 um2
                               the smaller outline,   (flow)            (flow)
                               no sign-off
24    afu (trial)      5bd7088 routed, as run 23 with +20.1     0       +12.7     4,850     0     84,123   12,912 um2
                               no skew on purpose     (flow)            (flow)
25    afu, run25       eab8e95 routed, GDS, full      +14.9     0       +15.2     702       0     84,482   12,757 um2
                               sign-off without
                               record (drc not run)
26    afu26            755bc89 ECO and final files    +15.1     0       +17.2     702       0     84,529   12,759 um2
                               again on run 25's      (flow)            (flow)
                               routes
27    release5         755bc89 make signoff from      +14.9     0       +15.2     702       0     84,529   12,759 um2
                               a clean checkout,
                               PASS, release 1.1
28    eco_case26       755bc89 ECO on a broken copy   +9.7      0       +17.2     n/a       0     n/a      n/a
                               of run 26's layout     (flow)            (flow)
29    afu26            see 29  drop before routing,   n/a       n/a     n/a       n/a       n/a   n/a      n/a
                               clock tree database
30    release5,        266c87b sign-off sdc and slack +15.6     0       +12.7     n/a       n/a   n/a      n/a
      signoff_frame2           of run 27's layout
                               with budgets as
                               numbers
31    afu,             working routed, GDS, sign-off  +21.6     0       +16.7     621       0     84,808   12,775 um2
      signoff_ir               IR, slack and layout
                               checks
32    function checks  4ca6392 MBIST stuck bit, scan  n/a       n/a     n/a       n/a       n/a   n/a      n/a
                               capture, conversion
                               proofs
33    t1 to t10        see 33  routed, GDS; sign-off  +36.7     0       +13.6     741       0     83,738   n/a
                               slack on t3e and t7    (t7)              (t7)
34    release7         59c2cd6 make signoff from      +36.8     0       +16.2     741       0     82,695   12,960 um2
                               a clean checkout,
                               PASS, release 1.2
35    t1 to t18,       see 35  ECO on run 34's        +22.1     0       +17.2     n/a       0     82,946   12,985 um2
      seq_t6 to                routes; sign-off       (t18,             (t18,
      seq_t18                  slack and more on      flow)             flow)
                               t16 and t18
36    release8         d6b11af make signoff from      +30.2     0       +16.2     741       0     82,946   12,985 um2
                               a clean checkout:      
                               release 1.2, then the
                               ECO; PASS, release 1.3
37    release8, g1     a50e338 release 1.3 timed at   -118.9    see 37  n/a       n/a       0     82,946   12,985 um2
                               800 ps; its RTL laid   -53.3     -1,228  +10.3     589       0     85,819   12,825 um2
                               out anew (g1)          (g1)      (g1)    (g1)      (g1)            (g1)     (g1)
38    release8         d6b11af flow and sign-off      +22.1 and n/a     n/a       n/a       n/a   n/a      n/a
                               timers on release      +30.2
                               1.3's layout
39    g2 to g5         2e7af87 trial layouts at       +37.9     0       +20.1     827       0     86,503   13,002 um2
                       and     800 ps                 (g5)              (g5)      (g5)            (g5)     (g5)
                       3e7e266
40    function_1,      a6381f5 the locked bench at    n/a       n/a     n/a       n/a       n/a   n/a      n/a
      function_1062            800 ps, and at 941 ps
                               and 2:1
41    release10        7c1167d make signoff from      +38.6     0       +17.7     827       0     84,534   13,208 um2
                               a clean checkout, the
                               last steps by hand;
                               FAIL (goals), release
                               2.0
42    metastability    a165cdb the request            n/a       n/a     n/a       n/a       n/a   n/a      n/a
                               synchronizer's flop
                               in SPICE
43    sa_rate          d7c5323 SA command rates       n/a       n/a     n/a       n/a       n/a   n/a      n/a
                               against 400G traffic,
                               RTL at 800 ps
44    bench/ratios     9129cee the bench of record    n/a       n/a     n/a       n/a       n/a   n/a      n/a
                               at six clock ratios,
                               RTL
45    release11        6e75f17 make signoff from      +38.6     0       +17.7     827       0     84,534   13,208 um2
                               a clean checkout,
                               unattended; SIGNOFF
                               PASS (full, idle,
                               shift), release 2.0.1
46    afu (flow)       56d8f23 routed, GDS, sign-off  +20.2     0       +15.8     688       0     86,007   13,282 um2
                               timing; the FIFO's
                               held rows
47    release12        98624ea make signoff from      +20.2     0       +15.8     688       0     86,007   13,282 um2
                               a clean clone,
                               unattended; SIGNOFF
                               PASS (full, idle,
                               shift), release 2.1
48    probe (scratch)  12be0c6 RTL probe of           n/a       n/a     n/a       n/a       n/a   n/a      n/a
                               back-to-back pairs
49    probe (scratch)  50c2000 RTL probe of the       n/a       n/a     n/a       n/a       n/a   n/a      n/a
                               early SA read's
                               condition
===== ================ ======= ====================== ========= ======= ========= ========= ===== ======== ==========

Runs 6 to 8 ran on flow scripts between commits 32a00f6 and 82edeae, which
holds their final form. Run 3's bench figures: extra cycles 1, first-beat
latency 15 (17 before commit 23e576a). Run 4: 29 of 30 mutants caught over
all modules and 20 of 20 in control logic, after the bench of commit 4c21295.
Run 5's static drop was 4.0% on VDD and 4.2% on VSS; the grid of run 9 gives
1.10% and 0.80% on the layout of record 05 (sign-off run ir_1).

Records
-------

* ``01_first_synthesis.rst``: cell count and the shifter reach
* ``02_scan_groups.rst``: scan group balance
* ``03_first_beat_latency.rst``: FIFO row retry, 17 to 15 cycles
* ``04_mutants.rst``: survivors and the tests that catch them
* ``05_ir_drop.rst``: static drop, from 4.2% to 1.1%
* ``06_scan_chain_ends.rst``: chains start and end on clk_core flops
* ``07_port_buffers_hold.rst``: port buffers, hold repair that keeps setup
* ``08_port_reference_scan_enable.rst``: port reference on real wires,
  scan_en tree
* ``09_full_signoff.rst``: the full sign-off of the final layout
* ``10_chain_ends_by_arrival.rst``: chain ends chosen by clock arrival
* ``11_power_windows.rst``: power over each run's busy or quiet phase,
  idle from 40.7% to 3.7% of full load
* ``12_clock_tree_slew.rst``: slew inside the clock trees, from 146.5 ps
  to 55.6 ps at SS
* ``13_full_signoff.rst``: the full sign-off of the layout of record,
  SIGNOFF PASS
* ``14_hold_margin.rst``: hold repair margin from 10 to 15 ps, FF hold
  from +9.6 to +11.8 ps
* ``15_sa_commands_early_read.rst``: CSR table commands against the early
  SA read, first-beat latency from 17 to 15 cycles
* ``16_descriptor_queue_rate.rst``: descriptor queue refill after held
  starts, a burst of smallest packets from 579 to 421 cycles
* ``17_release_candidate.rst``: release candidate of commit 2aff6d5,
  SIGNOFF PASS, replaced after run 16
* ``18_release_run.rst``: release run of commit 6b5c8b6, PASS with +8.0 ps
  of hold at FF
* ``19_hold_margin_20.rst``: hold repair margin 20 ps, FF hold from +8.0 to
  +16.6 ps on run 18's placement
* ``20_release_run.rst``: release run of commit 4f8cefe, release 1.0
* ``21_release_run.rst``: release run of commit 0b16ce4, release 1.0.1,
  sign-off's time-outs times four, audit times. That commit did not reach
  main; commit bb29958 on main has the same stage and sign-off inputs
  (README)
* ``22_eco_stage.rst``: the ECO stage on a broken copy of run 20's layout,
  setup -26.9 to +9.8 ps and FF hold -12.0 to +4.5 ps, no other cell moved
* ``23_release_1_1_trial.rst``: the 1.1 RTL on the smaller outline, 13.2%
  less standard-cell area, hold buffers at 9.9%
* ``24_clock_skew_zero.rst``: no skew on purpose in the tree, hold buffers
  from 9.9% to 7.9%, 15.4% less standard-cell area than release 1.0
* ``25_release_1_1_layout.rst``: density 0.40, FIFO channels of 16 um and
  delay cells for hold; global route 4,850 to 702 tracks, hold cells at
  5.7%, 16.4% less standard-cell area, the congestion map
* ``26_eco_two_corners.rst``: the ECO on the corners of the final report,
  FF hold from +12.0 to +17.2 ps in the flow
* ``27_release_run.rst``: release run of commit 755bc89, release 1.1,
  SIGNOFF PASS, 16.4% less standard-cell area and 19.0% less power than
  release 1.0
* ``28_eco_case_1_1.rst``: the ECO on a broken copy of the 1.1 layout,
  setup -37.7 to +9.7 ps and FF hold -10.4 to +17.2 ps, no other cell
  moved; strict x at a constant port, still no proof
* ``29_ir_estimate.rst``: static drop before routing with estimated power,
  1.41% VDD and 1.54% VSS on the release layout's clock tree database
* ``30_port_frame.rst``: the flow's timer and sign-off's read the output
  budgets 36 ps apart at FF; budgets as numbers from the mean early and late
  arrival, read alike within 1 ps
* ``31_bump_rows.rst``: four bump rows instead of three and denser M6 over
  the descriptor macro, static drop at full load from 1.77% VDD and 2.21%
  VSS to 1.55% and 1.51%
* ``32_review_checks.rst``: the MBIST run with a stuck bit, shift-capture-shift
  on the netlist and the gate conversions against their parents (design
  review rows 29, 30 and 39)
* ``33_release_1_2_trials.rst``: trial layouts of release 1.2, the ECO's
  setup margin and the capture-mode hold behind a full adder
* ``34_release_run.rst``: release run of commit 59c2cd6, release 1.2
* ``35_seq_stop_eco.rst``: ECO trials of the sequence-number stop on release
  1.2's layout, metal-only ruled out, setup at SS from -328.6 to +22.1 ps in
  the flow
* ``36_release_run.rst``: release run of commit d6b11af, release 1.3,
  SIGNOFF PASS on the ECO layout with release 1.2's layout frozen
* ``37_gap_1250.rst``: release 1.3 against the 1,250 MHz grade, its layout
  (3,636 failing ends) and its RTL laid out anew (65 ends), and the five
  causes
* ``38_timer_correlation.rst``: the flow's extraction and joint gate inputs
  against sign-off's timer on one path, and the ECO's margins from them
* ``39_layout_trials_1250.rst``: trial layouts at 800 ps, from -63.3 to
  +37.9 ps of setup at SS, and release 1.3's pins
* ``40_bench_at_800ps.rst``: the locked bench's early-read sweeps at a clock
  ratio of 2.35, and the runs that stand in
* ``41_release_run.rst``: release run of commit 7c1167d, release 2.0, full
  sign-off with bench, coverage, mutants, gate simulation, power and IR open
  and the bench goals unmeasured at 800 ps, and what stands in for them
* ``42_synchronizer_mtbf.rst``: tau and T0 of the synchronizer flop in SPICE,
  MTBF 3.5 years in RVT and 5e17 years in SLVT at 800 ps
* ``43_sa_command_rate.rst``: SA commands against smallest packets at 400G,
  SA reads plus twice the SA writes held to 29.5 per us; through the AXI4-Lite
  port only KEEP_SEQ writes reach that, above 14.76 per us
* ``44_bench_clock_ratio.rst``: the early-read sweeps of the bench of record
  placed by the clocks' phases and labelled by the true arrival; every run
  passes at six clock pairs from ratio 2 to 2.4, with each label equal to
  the arrival at the synchronizer
* ``45_release_run.rst``: release run of commit 6e75f17, release 2.0.1,
  SIGNOFF PASS in the full, idle and shift runs at 800 ps with the patched
  bench, 77.4 mW of cells and 1.85% drop at full load, 4 h 1 min 32 s
* ``46_egress_start_phase.rst``: the FIFO keeps a fetched row until it is
  taken, so transmit packets that grow by a beat leave at n + 1 cycles in a
  stream (3, 5 and 7 for 2, 4 and 6 beats, against 4, 6 and 8) and 70-byte
  frames at 200G line rate are never held back; the new layout's setup at SS
  is +20.2 ps
* ``47_release_run.rst``: release run of commit 98624ea, release 2.1, SIGNOFF
  PASS in the full, idle and shift runs at 800 ps, bench_extra_cycles 1 over
  back-to-back streams, 73.8 mW of cells at full load, 5 h 5 min 2 s with
  lanes of 6 threads
* ``48_rate_exceptions.rst``: the two exceptions to the n + 1 rule of a
  back-to-back stream, bounded on the RTL (up to n + 3 after an early SA
  read, one n + 2 pair each time the descriptor queue starts to use its
  macro) in 34 runs with every packet checked against the model
* ``49_early_read_condition.rst``: when a packet reads its SA entry early,
  at the ports: in an empty block and from max(d, m, 2) - 9 cycles after
  the first egress beat of the packet before, while that packet may still be
  leaving; the condition gave every packet's read in 8 RTL runs

``runs/signoff.csv`` holds the figures of run 34 (rows ``afu``), of run 36
(rows ``afu_seq_stop``), of run 41 (rows ``afu_1250``) and of run 47 (rows
``afu_1250-full``, ``-idle`` and ``-shift``, which replaced run 45's), written by sign-off's ``--record`` (run 27's are
in the file at commit 4ee479c, and run 20's at commit 33e22e3).
``runs/layout.png`` is the floorplan of release 2.1's routed layout (macros,
placed cells, the M8 and M9 mesh and the pins, with signal routing hidden),
made by ``make layout-picture`` on run 46's build, whose ``final.def`` the
release run rebuilt byte for byte, and
``runs/congestion.png`` the congestion map of release 1.2's first global
route (run 34), made by ``make congestion-picture``.
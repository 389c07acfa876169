Run 45: release run of release 2.0.1
====================================

``make signoff`` in a clean clone of commit 6e75f17 (``build`` a link to an
empty cache folder), on this machine with 15 cores and 47 GB, unattended from
start to end. It laid the block out from the RTL at 800 ps, which gave release
2.0's layout again (``final.def`` and ``final.gds`` byte for byte those of run
41), and then ran the 19 steps of the release graph in two lanes: the runs
lane (8 threads) with the full sign-off of ``signoff/afu_1250.toml`` and then
its idle run, and the check lane (4 threads) with the project checks, the run
against release 1.3's limits (``signoff/afu.toml``), the shift run, the
hand-off views and the checks that read the runs. The bench of record now
includes ``eco/tb_ratio.patch`` (run 44), so every sign-off run took the
bench, coverage, mutants, gate simulation, power, IR and goals at the grade's
own clocks, 800 and 1,882 ps.

::

   signoff-full      SIGNOFF PASS afu_1250-full: 29 passed; not applicable: antenna, rebuilt,
                     levels, faults, record
       bench 20 of 20, coverage 99.46% of lines and 98.32% of branches, mutants 29 of 30 and
       20 of 20, gatesim 24 of 24, slack 90 of 90, clocks 35 of 35
       power total 159.8 mW on the run test=workload, mode func, corner TT
       power period/clk_csr the workload test=workload runs clk_csr at 1.8826 ns, and the mode func
           signs it off at 1.882 ns
       ir drop/VDD 1.8481 % (at most 2.4), 12.9 mV at u_desc_queue.u_sram.u_macro
       ir drop/VSS 1.61 % (at most 2.4), 11.3 mV at clock_u_back_end_u_sa_table_g_bank_0__u_bank_u_macro14553
       goals bench_extra_cycles 1 (at most 1), bench_first_beat_latency 15 (at most 16),
           die_area_um2 57947 (at most 57950)
   signoff-1062      SIGNOFF PARTIAL afu (not signed off): 12 passed (bench 20 of 20, coverage,
                     mutants 29 of 30 and 20 of 20, gatesim 24 of 24, slack 90 of 90 and the rest
                     at 941 ps; setup at SS +57.4 ps)
   idle-power-run    SIGNOFF PASS afu_1250-idle: 29 passed; not applicable: antenna, rebuilt, levels,
                     faults, record (power total 48.12 mW on the run test=idle)
   shift-ir-run      SIGNOFF PASS afu_1250-shift: 29 passed; not applicable: antenna, rebuilt,
                     levels, faults, record (drop/VDD 0.78486 %, drop/VSS 0.64086 %)
   idle-power        idle power: PASS, idle at 4.6% of full load (limit 15%)
   shift-ir          shift IR: PASS, static drop 0.78% in the shift run (limit 3.0%)
   clock-tree        func SS: slew 48.1 ps worst; func FF: slew 35.9 ps worst; PASS in every mode
   handoff-compare   scan hold FF +22.5 (flow) +22.2 (sign-off); stream_in hold FF +22.9 +23.9;
                     worst hold between scan groups in capture at FF: +20.4 ps
   placed-cells      placed cells: PASS, 84534 cells, +1.8% from the plan of 83000
   area-breakdown    93573 standard cells with taps, 13208.2 um2
   signoff: PASS, 19 steps

   step             result   wall time  peak GB  cores
   layout           PASS       0:09:35     17.5    3.1
   signoff-full     PASS       1:19:48     22.5    3.7
   idle-power-run   PASS       1:20:47     23.1    4.1
   shift-ir-run     PASS       2:07:17     22.3    2.5
   signoff-1062     PASS       1:38:19     14.6    2.0
   handoff          PASS       0:01:38      3.7    1.8
   handoff-compare  PASS       0:00:20      3.1    2.2
   scan-chains      PASS       0:00:01      0.8    1.0
   cell-usage       PASS       0:00:01      0.8    1.2
   clock-tree       PASS       0:00:39      0.9    1.0
   scan-flush       PASS       0:00:04      0.6    1.8
   scan-capture     PASS       0:00:08      1.5    2.5
   placed-cells     PASS       0:00:00      0.8    1.2
   reset-x          PASS       0:00:02      0.8    2.3
   mbist-stuck-bit  PASS       0:00:01      0.2    3.5
   idle-power       PASS       0:00:00      0.0    2.0
   shift-ir         PASS       0:00:00      0.0    2.0
   area-breakdown   PASS       0:00:04      0.4    1.0
   floorplan-check  PASS       0:00:01      0.3    1.2
   sa-rate-test     PASS       0:03:22      0.2    3.4
   all                         4:01:32
   signoff: PASS, 19 steps

The full run's figures equal, to the last digit, those of a full run of the
same configuration on the same layout made before the release run in the
working checkout (166 figures, all but the RTL simulation time). The idle
and shift runs are whole sign-off runs under their own names. Sign-off
measured clk_csr at 1.8826 ns in the workload run, since the sweeps stretch
a few of its low phases, within its 1% of the stated 1.882 ns.

Standard-cell power at full load is 77.4 mW (clock 13.9, combinational 33.8,
sequential 29.7, of which 1.6 mW leakage), against about 77 mW that run 41
scaled from 941 ps. The static drop is 1.85% on VDD and 1.61% on VSS, against
run 41's estimate of 1.85% and 1.62% and the aim of 2.0%.

The run took 4 h 1 min 32 s from the clone's first command to its last
line, 92 s over the four hours aimed at. The check lane was the long one:
signoff-1062 took 1 h 38 min and the shift run 2 h 7 min at ``-j 4``, against
1 h 20 min for each of the full and idle runs at ``-j 8``. A sign-off run
spends most of its time in its four clock audits at SS, which it ran two at
a time for about an hour in all, and at four jobs the other checks waited
behind them. A CI run of the landing checks (28 minutes) also shared the
machine while signoff-1062 ended and the idle run began. The machine held
35.8 GB at the most (sampled every 20 s), and GNU time's largest single
process was 18.4 GB. Giving each lane 6 threads should bring both lanes to
about 3 h, which is the next thing to run (``release-run-time`` in
``signoff/pending``).

The LEF abstract that the hand-off wrote is the same file, byte for byte, as
run 41's, and the layout is run 41's, so the views for the top level do not
change. ``runs/signoff.csv`` now holds the rows ``afu_1250-full``,
``afu_1250-idle`` and ``afu_1250-shift`` written by this run's ``--record``,
beside run 41's rows ``afu_1250``.

Not run or not checked: gate simulation and the label probe at clock ratios
other than the grade's (the probe needs the RTL's hierarchy), and tester
patterns. The fakeram macros have no layout or device netlist, so their power
and timing are the grade's estimates and the drop rests on them.

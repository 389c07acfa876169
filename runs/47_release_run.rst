Run 47: release run of release 2.1
==================================

``make signoff`` in a clean clone of commit 98624ea (``build`` a link to an
empty cache folder), on this machine with 15 cores and 47 GB, unattended from
start to end. It laid the block out from the RTL with the FIFO's held rows
(run 46), which gave run 46's layout again (``final.def`` and ``final.gds``
byte for byte), and then ran the 19 steps of the release graph in two lanes
of 6 threads: the runs lane with the full sign-off of
``signoff/afu_1250.toml``, its idle run and then the project checks, and the
check lane with the run against release 1.3's limits (``signoff/afu.toml``),
the shift run, the hand-off views and the checks that read the runs. The
bench of record now includes ``eco/tb_rate.patch``, so the goal
``bench_extra_cycles`` counts egress cycles between first beats in
back-to-back streams.

::

   signoff-full      SIGNOFF PASS afu_1250-full: 29 passed; not applicable: antenna, rebuilt,
                     levels, faults, record
       bench 20 of 20, coverage 99.466% of lines and 98.33% of branches, mutants 29 of 30
       and 20 of 20, gatesim 24 of 24, slack 90 of 90, clocks 35 of 35
       setup/func/SS 0.020195 ns, egr_tready to u_back_end.u_egress.egr_tdata[452]
       hold/func/FF 0.015751 ns, u_csr_bridge.core_req_wdata[1] to a FIFO read register's SI
       power total 156 mW on the run test=workload, mode func, corner TT
       ir drop/VDD 1.8554 % (at most 2.4), 13 mV at u_desc_queue.u_sram.u_macro
       ir drop/VSS 1.639 % (at most 2.4), 11.5 mV at the clock buffer of SA bank 0
       goals bench_extra_cycles 1 (at most 1), bench_first_beat_latency 15 (at most 16),
           die_area_um2 57947 (at most 57950)
   signoff-1062      SIGNOFF PARTIAL afu (not signed off): 12 passed (bench 20 of 20, coverage,
                     mutants 29 of 30 and 20 of 20, gatesim 24 of 24, slack 90 of 90 and the rest
                     at 941 ps; setup at SS +37.6 ps, csr_awready)
   idle-power-run    SIGNOFF PASS afu_1250-idle: 29 passed; not applicable: antenna, rebuilt, levels,
                     faults, record (power total 48.08 mW on the run test=idle)
   shift-ir-run      SIGNOFF PASS afu_1250-shift: 29 passed; not applicable: antenna, rebuilt,
                     levels, faults, record (drop 0.79% VDD, 0.64% VSS)
   idle-power        idle power: PASS, idle at 4.8% of full load (limit 15%)
   shift-ir          shift IR: PASS, static drop 0.79% in the shift run (limit 3.0%)
   clock-tree        func SS: slew 54.5 ps worst; func FF: slew 44.3 ps worst; PASS in every mode
   handoff-compare   stream_out hold FF +20.0 (flow) +19.6 (sign-off); stream_in hold FF +21.1 +20.8;
                     scan hold FF +22.6 +22.2; worst hold between scan groups in capture at FF: +19.3 ps
   placed-cells      placed cells: PASS, 86007 cells, +3.6% from the plan of 83000
   area-breakdown    95064 standard cells with taps, 13282.1 um2
   sa-rate-test      PASS, the figures of 8 kinds stand
   signoff: PASS, 19 steps

::

   step             result   wall time  peak GB  cores
   layout           PASS       0:18:50     18.0    3.3
   signoff-full     PASS       2:22:34     20.6    3.3
   idle-power-run   PASS       2:16:09     21.4    3.2
   shift-ir-run     PASS       2:20:25     23.2    3.2
   signoff-1062     PASS       2:11:25     12.8    2.4
   handoff          PASS       0:01:36      3.7    2.1
   handoff-compare  PASS       0:00:15      3.2    2.9
   scan-chains      PASS       0:00:01      0.8    0.9
   cell-usage       PASS       0:00:01      0.8    1.0
   clock-tree       PASS       0:00:55      0.9    1.0
   scan-flush       PASS       0:00:07      0.9    1.8
   scan-capture     PASS       0:00:09      1.5    3.2
   placed-cells     PASS       0:00:01      0.8    1.0
   reset-x          PASS       0:00:02      0.9    2.8
   mbist-stuck-bit  PASS       0:00:01      0.2    3.5
   idle-power       PASS       0:00:00      0.0    2.0
   shift-ir         PASS       0:00:00      0.0    2.0
   area-breakdown   PASS       0:00:07      0.4    1.0
   floorplan-check  PASS       0:00:01      0.3    1.2
   sa-rate-test     PASS       0:07:05      0.2    3.2
   all                         5:05:02

Against release 2.0.1 (run 45, release 2.0's layout):

============================== ===================== =====================
Figure                         Run 45                Run 47
============================== ===================== =====================
setup at SS, func and mbist    +38.6 ps              +20.2 ps
hold at FF / TT / SS           +17.7 / +27.3 /       +15.8 / +25.9 /
                               +37.6 ps              +32.5 ps
setup at SS at 941 ps          +57.4 ps              +37.6 ps
synthesized cells              62,572                62,914
placed cells                   84,534                86,007
standard cells (sign-off)      13,208 um2            13,076 um2
SLVT share of cells            10.9%                 14.9%
hold buffers                   704.7 um2 (5.5%)      767.9 um2 (6.0%)
power total, workload, TT      159.8 mW              156.0 mW
cell power at full load        77.4 mW               73.8 mW
static drop VDD / VSS          1.85% / 1.61%         1.86% / 1.64%
idle power against full load   3.55 mW, 4.6%         3.51 mW, 4.8%
static drop in shift           0.78% / 0.64%         0.79% / 0.64%
bench_extra_cycles             1 (own span only)     1 (streams too)
first-beat latency             15 cycles             15 cycles
============================== ===================== =====================

The setup margin fell by 18 ps on the same kind of end, egr_tready into the
egress output register, whose fanout tree and hold multiplexers the new
placement put in other places. It meets the limit, and misses release 2.0's
aim of +24 ps by 3.8 ps. The ECO stage closed the routed layout from -2.2 ps
(run 46). The SLVT share grew from 10.9% to 14.9% of the cells in the
repair of the new placement, within the limit of 28%.

The run took 5 h 5 min 2 s, over the four hours aimed at and over run 45's
4 h 1 min 32 s. With 6 threads in each lane every sign-off run took 2 h 11 min
to 2 h 23 min, where run 45's full and idle runs took 1 h 20 min at ``-j 8``.
The full run's clock audits at SS started about an hour in, ran two at a
time for up to 45 minutes each, and its routing check ended after 2 h 9 min.
While they ran the machine's load stayed near 4 of its 15 cores. The machine
held at most 23.2 GB in one step. The next attempt is 8 threads in each lane
(``release-run-time``). A short set of the landing checks (the rate tests,
reset-gates, ci-place and the simulation steps of ``make ci``, at the lowest
priority) shared the machine during the first 45 minutes of the sign-off runs.

The cell power at full load fell from 77.4 to 73.8 mW, in line with the FIFO
reading each row once (the read registers load 55% less often in the workload
run). ``runs/signoff.csv`` now holds the rows ``afu_1250-full``,
``afu_1250-idle`` and ``afu_1250-shift`` written by this run's ``--record``.

Not run or not checked: gate simulation and the label probe at clock ratios
other than the grade's, tester patterns, and a dynamic drop (both FIFO banks
can now be read in one cycle). The fakeram macros have no layout or device
netlist, so their power and timing are the grade's estimates and the drop
rests on them.

Run 34: release run of commit 59c2cd6, release 1.2
==================================================

Run: ``make signoff`` from a clean clone of commit 59c2cd6 with an empty
build folder, on 8 threads and 8 sign-off jobs, from 03:04 to 05:08
(2 h 4 min, 18.2 GB at the peak). For its first 25 minutes ``bash .ci/run`` on
a clean clone of the same commit shared the machine (10 steps passed). A
first release run of commit 0953e63 was stopped before its sign-off, when
CI showed that sign-off's early run failed the port budgets (commit
59c2cd6 fixed that); its layout and this run's are the same file for file
(``synth.v``, ``placed.def``, ``final.def``, ``final.v``), and so is that of
trial t10 of run 33. The run ended as follows:

.. code-block:: text

   SIGNOFF PASS afu: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record
   cell usage: pass SLVT cells               6.53% (limit 28%), 5396 of 82695 cells
   cell usage: pass hold buffer area         5.60% (limit 8%), 10079 cells named hold*, 707.9 um2
   cell usage: pass utilization             53.94% (limit 60%), cells, taps, spares and macros over the core
   clock tree: func SS: slew 51.4 ps worst, at clkbuf_6_0_0__019260_/A; limit 60.0 ps
   clock tree: func FF: slew 34.5 ps worst, at clkbuf_leaf_0__019291_/A; limit 60.0 ps
   idle power: full load 63.948 mW of cells (133.727 mW in all, power pass)
   idle power: idle 2.979 mW of cells (40.521 mW in all, power pass)
   idle power: PASS, idle at 4.7% of full load (limit 15%)
   shift IR: PASS, static drop 0.68% in the shift run (limit 3.0%)
   placed cells: PASS, 82695 cells, -0.4% from the plan of 83000 (74700 to 91300)
   scan chains: 16 chains, 16843 flops, 1042 to 1056 flops a chain
   scan flush: PASS, 16 chains
   scan capture: PASS, 16 chains, 16843 flops
   reset x: PASS
   floorplan: PASS, 0 misses
   signoff: PASS, 14 steps

================================ ============== ==============
Figure                           Run 27 (1.1)   Run 34 (1.2)
================================ ============== ==============
setup, func and mbist, SS        +14.9 ps       +36.8 ps
hold, FF                         +15.2 ps       +16.2 ps
hold, TT and SS                  +21.9, +24.4   +27.2, +38.0
synthesized cells (sign-off)     61,588         61,588
placed cells                     83,485         82,695
standard cells with taps         12,965.5 um2   12,959.8 um2
standard-cell power, full load   63.8 mW        63.9 mW
die area                         57,947 um2     57,947 um2
hold cells                       5.8%           5.6%
SLVT cells                       7.7%           6.5%
static drop, full load           1.77%, 2.21%   1.56%, 1.37%
static drop, shift               0.74%, 0.92%   0.68%, 0.55%
idle against full load           4.6%           4.7%
clock tree slew, SS and FF       59.1, 48.6 ps  51.4, 34.5 ps
clock slew at registers, TT      38.9 ps        34.1 ps
port hold at FF, hand-off frame  +11.1 ps       +21.2 ps (egr\_)
global route, first route        721 tracks     741 tracks
================================ ============== ==============

Static drops are VDD, then VSS. The worst setup path at SS starts at the
input ing_tuser_len[4] and ends at the ingress ready register, whose clock
now arrives 15.5 ps after the mean of 461.7 ps (18.6 ps before it in run
27). The worst hold at FF (+16.2 ps, the same in every mode) is a scan link
from ``u_back_end.u_len_crc.delay_side[142]`` to
``u_fifo.gen_lane[2].first_lane[62]/SI``. The capture-mode path into
``u_back_end.u_len_patch.new_udp[10]`` that read +13.6 ps in run 33's t7
got the ECO's hold-path buffer and is no longer among the worst. The worst
drop on VDD is at the descriptor macro (25.49, 176.26 um, 10.9 mV) and on
VSS at the clock buffer of SA bank 0 (261.04, 186.57 um, 9.6 mV).

The ECO stage added 11 cells, resized 20 and nudged 3 neighbours, and routed
50 nets again. The output ports are all driven by BUFx4_ASAP7_75t_R (970).
The area by class (``make area-breakdown`` with this run's cell powers):

.. code-block:: text

   placed build/afu/final.def: 90807 standard cells with taps, 12959.8 um2
   flops                  16,847 6,177.5    47.7%  25.09
   hold muxes             3,004  358.5      2.8%   0.35
   inverters behind flops 7,542  367.0      2.8%   3.65
   other logic            33,660 3,949.3    30.5%  11.68
   timing repair          9,125  744.1      5.7%   9.83
   port buffers           1,592  144.5      1.1%   0.82
   clock tree             1,671  295.4      2.3%   11.55
   hold buffers           10,079 707.9      5.5%   0.98
   taps and end caps      7,068  206.1      1.6%   0.00
   tie cells              219    9.6        0.1%   0.00
   total                  90,807 12,959.8   100.0% 63.95

The port margins in the hand-off frame and sign-off's worst slack on the
same ports (``make handoff-compare`` on this build, after the run):

.. code-block:: text

   Interface  Setup SS Hold SS Hold FF
   stream_in  +36.6    +69.3   +23.2
   stream_out +38.8    +44.1   +21.2
   axi4_lite  +39.7    +94.4   +37.1
   scan       +42.1    +96.2   +44.6

   Interface  Check    Flow  Sign-off Flow less sign-off
   stream_in  setup SS +36.6 +36.8    -0.2
   stream_in  hold SS  +69.3 +68.8    +0.5
   stream_in  hold FF  +23.2 +24.9    -1.7
   stream_out setup SS +38.8 +38.0    +0.8
   stream_out hold SS  +44.1 +49.2    -5.1
   stream_out hold FF  +21.2 +20.9    +0.3
   axi4_lite  setup SS +39.7 +39.0    +0.7
   axi4_lite  hold SS  +94.4 +93.6    +0.8
   axi4_lite  hold FF  +37.1 +36.8    +0.3
   scan       setup SS +42.1 +41.2    +0.9
   scan       hold SS  +96.2 +95.4    +0.8
   scan       hold FF  +44.6 +44.3    +0.3

   Worst hold between scan groups in capture at FF: +17.4 ps

Ten of the twelve agree within 1 ps. In the other two the flow reads lower
than sign-off. Sign-off's path file keeps only the worst path into each
register, so a port path that is not the worst into its register is missing
there; that was not checked against these two.

Layout and congestion
---------------------

.. image:: layout.png
   :alt: Floorplan of release 1.2 (run 34): the eleven SRAM macros in green, placed cells, the M8 and M9 mesh in blue and the signal pins in yellow
   :width: 400

.. image:: congestion.png
   :alt: Congestion map of the first global route of release 1.2's layout: excess tracks per 2 um bin over the die, with the macros outlined
   :width: 400

``runs/signoff.csv`` holds this run's figures, written by ``--record``.
``runs/layout.png`` and ``runs/congestion.png`` were drawn from trial t10 of
run 33, whose ``final.def`` and global route equal this run's.

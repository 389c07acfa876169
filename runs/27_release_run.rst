Run 27: release run of commit 755bc89, release 1.1
==================================================

Run: ``make signoff`` from a clean clone of commit 755bc89 (tag ``v1.1``,
branch ``release-1.1``) with an empty build folder, on 8 threads and 8
sign-off jobs, from 20:41 to 22:30 (1 h 49 min, 12.9 GB at the peak). For
its first half hour a full sign-off of run 25's layout (``run25``, without
``--record``) shared the machine. The layout came out the same as run 26's
file for file (``placed.def``, ``final.def`` and ``final.v`` compare equal),
so run 26's flow figures are this run's. The run ended as follows:

.. code-block:: text

   SIGNOFF PASS afu: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record
   cell usage: pass SLVT cells               7.72% (limit 28%), 6442 of 83485 cells
   cell usage: pass hold buffer area         5.77% (limit 8%), 11037 cells named hold*, 729.0 um2
   cell usage: pass utilization             53.95% (limit 60%), cells, taps, spares and macros over the core
   idle power: full load 63.782 mW of cells (133.564 mW in all, power pass)
   idle power: idle 2.918 mW of cells (40.460 mW in all, power pass)
   idle power: PASS, idle at 4.6% of full load (limit 15%)
   shift IR: PASS, static drop 0.92% in the shift run (limit 3.0%)
   placed cells: PASS, 83485 cells, +0.6% from the plan of 83000 (74700 to 91300)
   scan chains: 16 chains, 16843 flops, 1042 to 1056 flops a chain
   scan flush: PASS, 16 chains
   reset x: PASS
   floorplan: PASS, 0 misses
   signoff: PASS, 13 steps

================================ ============== ==============
Figure                           Run 20 (1.0)   Run 27 (1.1)
================================ ============== ==============
setup, func and mbist, SS        +37.0 ps       +14.9 ps
hold, FF                         +16.6 ps       +15.2 ps
hold, TT and SS                  +26.2, +28.0   +21.9, +24.4
synthesized cells (sign-off)     83,603         61,588
placed cells                     102,825        83,485
standard cells with taps         15,505.4 um2   12,965.5 um2
standard-cell power, full load   78.8 mW        63.8 mW
die area                         63,489 um2     57,947 um2
hold cells                       4.4%           5.8%
SLVT cells                       6.4%           7.7%
static drop, full load           1.93%, 1.47%   1.77%, 2.21%
static drop, shift               0.86%, 0.58%   0.74%, 0.92%
idle against full load           4.1%           4.6%
clock tree slew, SS and FF       52.8, 41.1 ps  59.1, 48.6 ps
clock slew at registers, TT      34.4 ps        38.9 ps
first_beat_latency               15             15
================================ ============== ==============

Static drops are VDD, then VSS. The worst setup path at SS starts at the
input ing_tuser_len[2] and ends at the ingress ready register; the worst
hold at FF (+15.2 ps) is a scan link from ``u_back_end.u_egress.out_side[3]``
to ``u_back_end.u_shift_head.current_q[333]/SI``. The worst drop on VSS lies
at the descriptor macro (25.49, 175.87 um, 15.5 mV), whose power is the
specification's estimate, and on VDD beside the SA table's north edge
(260.93, 186.84 um, 12.4 mV). The clock tree's worst slew at SS, 59.1 ps
against the project's 60 ps, is at the input of a leaf buffer
(``clkbuf_leaf_3__019240_/A``).

Sign-off's checks took, in seconds from the start: power 1,874, slack 1,905,
routing 1,907, ir 3,301, and the four clock audits, which end last, 4,445.
The area by class (``make area-breakdown`` with this run's cell powers):

.. code-block:: text

   placed /work/release5/build/afu/final.def: 91597 standard cells with taps, 12965.5 um2
   flops                  16,847 6,186.0    47.7%  25.27
   hold muxes             3,004  358.5      2.8%   0.39
   inverters behind flops 7,505  361.2      2.8%   3.40
   other logic            33,618 3,952.3    30.5%  11.78
   timing repair          9,111  769.5      5.9%   9.93
   port buffers           1,591  115.0      0.9%   0.63
   clock tree             1,597  278.2      2.1%   11.10
   hold buffers           11,037 729.0      5.6%   1.28
   taps and end caps      7,068  206.1      1.6%   0.00
   tie cells              219    9.6        0.1%   0.00
   total                  91,597 12,965.5   100.0% 63.78

Layout and congestion
---------------------

.. image:: layout.png
   :alt: Floorplan of release 1.1 (run 27): the eleven SRAM macros in green, placed cells, the M8 and M9 mesh in blue and the signal pins in yellow
   :width: 400

.. image:: congestion.png
   :alt: Congestion map of the first global route of this layout's routes (run 25): excess tracks per 2 um bin over the die, with the macros outlined
   :width: 400

This run's global route, the same as run 25's: 721 tracks over the
adjusted capacity at the first global route and 702 after repair, at the
mouth of the north-west FIFO channel and on the macros' pin strips, with no
violation left by the detailed router.

``runs/signoff.csv`` holds this run's figures, written by ``--record``.
``runs/layout.png`` was drawn by ``make layout-picture`` from run 26's build,
whose ``final.def`` equals this run's, and ``runs/congestion.png`` is the map
of the first global route of run 25, whose routes this layout keeps.

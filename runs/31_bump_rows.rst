Run 31: four bump rows and denser M6 over the descriptor macro
==============================================================

Release 1.1 signed off its static drop at 1.77% on VDD and 2.21% on VSS at
full load (run 27). Against release 1.0 (1.93% and 1.47%) VSS rose while VDD
fell, and the worst VSS point moved to the descriptor macro, where release
1.0 had its worst VDD point. We wanted both rails at 2.0% or less, so that
the top level keeps some of the 2.4% for itself. This run found why VSS rose
at the descriptor macro, changed the bump grid and the descriptor macro's
straps, and laid the block out again from the power grid on, on 4 threads
(``make final gds``, 12.5 minutes from the power grid to the GDS).

Cause
-----

``scripts/power_sources.py`` took ``height // 50`` bump rows. Release 1.0's
die is 201.15 um high and got four rows (y = 25.6 to 175.6 um). Release
1.1's is 192.24 um and got three, centred at y = 46.12, 96.12 and 146.12 um,
so the top row lies 46 um below the north edge. The descriptor macro, the
north FIFO row and the north ends of the SA banks all stand in that strip.
Losing a row also turned the chessboard over at the north-west corner. In
release 1.0 the bump there was VSS and stood about 12 um from the descriptor
macro's centre. In 1.1 the corner bump (25.13, 146.12) is VDD, 30 um south of
the macro's centre, and the nearest VSS bumps are 50 um away, at
(75.13, 146.12) and (25.13, 96.12). In sign-off's map of run 27 the VSS cells
in the north-west corner sit at about 10 mV, against 5 to 7 mV on VDD.

The macro adds a part of its own on top. In sign-off's drop analysis it draws
5 mW (3 mW from its Liberty and the 2 mW estimate) on 16.72 x 21.6 um. Its
node sat 4 to 6 mV above the worst cell within 5 um of it: 15.5 against
10.4 mV on VSS in run 27, and 13.1 against 7.5 mV on VDD with four rows. Its
current runs from the M4 rails through thin M5 straps (0.12 um) to M6 straps
5.4 um apart. With M6 at 2.7 um the macro's own part fell to 3.4 mV on VDD
and 0.6 mV on VSS (run 31).

How the ideas were judged
-------------------------

``make ir-estimate`` takes each macro's power from its Liberty, about 3 mW
each. Sign-off takes 6.1 mW for a FIFO macro, 8.0 for an SA bank and 5.0 for
the descriptor macro. The plain estimate therefore underrates the macro
corners, and it can rank two bump maps the other way round. We also ran a scratch copy of the estimate (not kept) that sets sign-off's macro powers
with ``set_pdnsim_inst_power``. On run 27's layout it read 15.9 mV at the
descriptor macro on VSS, where sign-off read 15.5 mV. With four rows it read
13.1 mV on VDD, the same as sign-off. For the grid trials the scratch
script removed the mesh from the clock tree database (``pdngen -ripup``)
and built it again with the change, so every trial took seconds. With no
change, the rebuilt mesh gave the same figures as before.

All trials ran on the release layout's clock tree database. The columns
are the plain ``make ir-estimate`` figures, then those with sign-off's macro
powers, VDD before VSS.

====================================== ============= ============= ==============================
Trial                                  Estimate      Macro powers  Worst point (macro powers)
====================================== ============= ============= ==============================
3 rows, VDD at the lower left (1.1)    1.41, 1.54%   2.11, 2.27%   descriptor macro, VSS
3 rows, VSS at the lower left          1.55, 1.40%   2.30, 2.10%   descriptor macro, VDD
3 rows, each column one net            1.64, 1.79%                 descriptor macro, VSS
3 rows moved 15 um north               1.37, 1.41%                 clock muxes at the south edge
3 rows moved 25 um north               1.56, 1.63%                 clock muxes at the south edge
4 rows, VDD at the lower left          1.22, 1.12%   1.87, 1.55%   descriptor macro, VDD
4 rows, VSS at the lower left          1.14, 1.30%   1.58, 1.83%   descriptor macro, VSS
3 rows, descriptor M6 at 2.7 um        1.41, 1.30%   2.11, 1.82%   SA bank 0 clock buffer, VDD
4 rows, M7 at 5.4 um over the SA                     1.66, 1.48%   descriptor macro, VDD
banks and the descriptor
4 rows, descriptor M6 at 2.7 um        1.11, 1.12%   1.39, 1.55%   SA bank 0 clock buffer, VSS
4 rows, VSS at the lower left,         1.14, 1.30%   1.58, 1.56%   SA bank 0 clock buffer, VDD
descriptor M6 at 2.7 um
====================================== ============= ============= ==============================

Swapping the nets, or giving each column one net, only moves the problem
to the other rail or to the north-east corner. Moving three rows north
uncovers the south edge. Four rows at the same 50 um pitch fit the die with
every pad inside it (y = 21.12 to 171.12 um) and put a bump within 15 um of
both north corners. With VDD at the lower left the north-west bump is VSS
and the north-east one VDD. On the mesh as it was, the two orders came out
0.04 points apart with sign-off's macro powers (1.87 against 1.83%), the
other way round from the plain estimate. With the descriptor's new straps
VDD at the lower left is better in both (1.55 against 1.58%), so the order
of both releases stays.

Fix
---

* ``scripts/power_sources.py`` now counts the pads that fit on the die,
  ``(height - 16) // 50 + 1`` rows and likewise for the columns. This gives
  4 rows and 6 columns, 24 bumps with 12 for each net, and the columns stay
  where they were. ``scripts/bump_pads.py`` takes the same grid for the
  hand-off.
* ``make sources`` reads ``placed.def``. The mesh comes from the power
  grid stage and routing leaves it alone, so ``placed.def`` and
  ``final.def`` give the same points (compared on both layouts).
  ``make ir-estimate`` now depends on the sources, so a new mesh or die is
  in the estimate before anything is routed.
* ``flow/pdn.tcl`` gives the descriptor macro its own grid, with the M5
  straps at 2.7 um as before and M6 at 2.7 um instead of 5.4. The SA banks
  keep theirs. Denser M6 over them as well moved the estimate with
  sign-off's macro powers by 0.01 points (1.39 and 1.54%).

Results
-------

Sign-off's IR check alone (``signoff run signoff/afu.toml --only ir -j 4``)
ran on run 27's layout with the new sources, and then on the new layout.
The macro powers are the specification's estimates in every row.

============================ ======================== ======================== ========
Layout and bumps             VDD                      VSS                      Power
============================ ======================== ======================== ========
run 27, 18 bumps             1.77%, 12.4 mV, SA bank  2.21%, 15.5 mV,          133.6 mW
                             0 clock buffer           descriptor macro
                             (260.93, 186.84)         (25.49, 175.87)
run 27, 24 bumps             1.87%, 13.1 mV,          1.36%, 9.6 mV, SA bank   133.6 mW
                             descriptor macro         0 clock buffer
                             (25.49, 176.26)          (261.04, 186.57)
run 31, 24 bumps, descriptor 1.55%, 10.9 mV,          1.51%, 10.6 mV, SA bank  133.8 mW
M6 at 2.7 um                 descriptor macro         0 clock buffer
                             (25.49, 176.26)          (261.04, 186.57)
============================ ======================== ======================== ========

.. code-block:: text

   drop/VDD 1.5549 % (at most 2.4), 10.9 mV at u_desc_queue.u_sram.u_macro (25.49, 176.256)
   drop/VSS 1.5113 % (at most 2.4), 10.6 mV at clock_u_back_end_u_sa_table_g_bank_0__u_bank_u_macro14178 (261.036, 186.57)

``make ir-estimate`` on the new clock tree database reads 1.23% on VDD,
at the clock buffer of FIFO bank 1 column 1 (112.86, 51.84), and 1.30% on
VSS, at the SA bank 0 clock buffer.

The worst VSS point is now the macro clock buffer of SA bank 0. It stands
in the top row of the 10 um channel between the SA banks, 39 um from the
nearest VSS bump, at (225.13, 171.12). It also held the worst VDD point of
run 27.

Layout
------

The extra M6 straps lie over the descriptor macro alone and took 1,004 of
M6's 924,299 global route resources. Global placement came out slightly
different (1,194,940 um of final HPWL against 1,194,783 um), so the rest of
the layout is not run 27's either. The flow's figures:

=================================== ================= =================
Figure                              Run 27            Run 31
=================================== ================= =================
global route over the adjusted      721, 702          685, 621
capacity, first and after repair
detailed route violations           0                 0
ECO                                 53 added,         10 added
                                    12 resized
setup at SS, hold at FF (final      +15.1, +17.2 ps   +19.1, +17.3 ps
report)
SLVT cells (final report)           7.6%              10.3%
hold buffers (final report)         11,037, 5.7%      11,353, 6.0%
standard-cell power, full load      63.78 mW          64.04 mW
=================================== ================= =================

Other sign-off checks
---------------------

Sign-off's grid, routing, DRC, LVS and slack checks and the shift-mode power
and IR run (``-D workload=test=shift -D power_mode=shift``, as ``make
shift-ir-run``) all passed on the new layout, each run on its own with
``-j 4``. Sign-off's slack at SS is +21.6 ps of setup, from
ing_tuser_len[4] to the ingress ready register (+14.9 ps in run 27), and the
worst hold is +16.7 ps at FF (+15.2 ps).

=============================== ============== ==============
Shift                           Run 27         Run 31
=============================== ============== ==============
drop on VDD                     0.74%, 5.2 mV  0.68%, 4.8 mV
drop on VSS                     0.92%, 6.5 mV  0.55%, 3.9 mV
power                           52.4 mW        52.5 mW
=============================== ============== ==============

In shift the worst VDD point is still the descriptor macro, and the worst
VSS point is now SA bank 1's macro (275.94, 144.96).

Not checked
-----------

Sign-off's clock audits, electrical checks and the full run were not made on
the new layout, and neither were the hand-off views. ``afu.lef`` must be
written again, since its supply pins follow the bump map. The SLVT share
rose to 10.3% of the cells with the new placement, against the plan's 20%
and the limit of 28%.

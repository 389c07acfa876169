Run 5: static IR drop
=====================

The full sign-off of the first complete layout (``full1``) failed the static
drop limit of 2.4% on both supplies::

    drop/VDD: 4.0156 % (at most 2.4), 28.1 mV at u_back_end.u_sa_table.g_bank[1].u_bank.u_macro (290.95, 154.368)
    drop/VSS: 4.1721 %, 29.2 mV at u_back_end.u_sa_table.g_bank[0].u_bank.u_macro

The block draws 70 mW, so each net carries 100 mA through its 12 bumps.

Cause
-----

Sign-off's solver reports only the M1 and macro pins, so we split the drop
by running its own script again on the ``full1`` database with one group of
layers made cheaper at a time. On VDD:

=================================== ========== ========== ================
Case                                Worst      Mean       SA bank 1
=================================== ========== ========== ================
as signed off                       28.1 mV    11.6 mV    28.1 mV
19 points along each bump's strap   24.2 mV    7.3 mV     22.4 mV
M8, M9 and V8 at 1/5                16.1 mV    3.1 mV     11.3 mV
M7, V6 and V7 at 1/4                22.0 mV    10.4 mV    22.0 mV
M5, M6, V4 and V5 at 1/4            25.0 mV    10.9 mV    25.0 mV
=================================== ========== ========== ================

The mesh (1.6 um straps at 25 um, about 6.3 ohm a square for each net) held
most of the mean drop, and the single strap under each bump added about
4 mV. A bump fed its strap at three points, and up to 10 mA ran along
3.3 um of M9 to the first M8 crossing. The M7 straps ran up to 12.5 um to
the next M8 strap of their net, which cost 8 to 13 mV at the SA banks and
the descriptor queue. VDD had no M8 strap above y = 174 um, where the
descriptor queue and the north macros stand. One VDD M5 strap over SA bank 1
missed the macro's M4 rails (264 PDN-0110 warnings), which left the bank on
three straps.

Fix
---

* M8 and M9 straps of 1.4 um at a 5 um pitch for each net, VDD and VSS
  2.5 um apart (28% of each layer for each net). M7 now reaches an M8 strap
  of its net within 2.5 um.
* A 16 um pad covers three straps of its net, and
  ``scripts/power_sources.py`` feeds each one at 11 points one strap width
  apart (33 points a bump, 396 a net).
* M5 straps at 2.7 um over the SA banks and the descriptor queue, offset
  so that the last one lands on the M4 rails. The PDN-0110 warnings on M4
  are gone.

Results
-------

The layout is ``build/afu_ir`` and the runs are ``build/signoff/ir_1``
(power, ir, grid, routing) and ``ir_1_shift`` (shift mode).

=============================== ================ ================
Figure                          full1            ir_1
=============================== ================ ================
drop/VDD                        4.02%, 28.1 mV   1.10%, 7.7 mV
drop/VSS                        4.17%, 29.2 mV   0.80%, 5.6 mV
total power                     70 mW            70.1 mW
grid                            pass             pass
routing (sign-off)              pass             pass, 6 of 6
global route overflow           4,911 tracks     3,525 tracks
=============================== ================ ================

The worst VDD point is now the descriptor queue in the north-west corner
(25.49, 185.66), the farthest macro from a VDD bump, and the worst VSS point
is beside SA bank 1 at the north edge (279.99, 196.29).

The overflow in the first column comes from the current flow on the old
grid (``build/afu``), because the two builds differ in their timing scripts
as well. M5 lost 0.5% of its global-route capacity and M7 none.

The shift-mode run (``-D workload=test=shift -D power_mode=shift``) had
passed its power step, but its drop was not yet in when this record was
written. Timing on the new placement was not compared with sign-off, and
``drc`` was not run on the new GDS.

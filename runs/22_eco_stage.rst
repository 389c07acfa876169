Run 22: the ECO stage on release 1.0's layout
=============================================

Build ``build/eco_case`` (``make eco-case``) and ``build/afu`` (``make eco``),
on the routed database of run 20, with the flow of commit dea6139 and the
ECO stage of commit a1051b0, on 4 threads. Sign-off run ``eco_case`` (``--only
slack,electrical``, ``-D layout=build/eco_case/eco_layout``).

On the database as released the stage found nothing to repair, and
``eco.def`` and ``eco.v`` came out byte for byte equal to ``final.def`` and
``final.v``. That run took 4.5 minutes and 17.1 GB.

To see a repair, ``tests/cases/eco_break.tcl`` breaks a copy. Four cells on
the worst func path at SS go to their RVT twins (setup -26.9 ps, 67 failing
ends), and the two hold buffers of the worst FF hold path come out (-12.0 ps
at FF). The ECO sized five cells and added one hold buffer:

.. code-block:: text

   eco: 1 cells added, 5 resized, 0 moved, 0 removed
   eco: 8 nets routed again, 1 other nets with changed wires
   eco check: 1 cells added, 5 resized, 0 others moved, 0 removed, of 110256 cells without fill
   eco check: PASS

============ ========================= =========================
Scene        Broken copy, setup / hold After the ECO
============ ========================= =========================
func SS      -26.9 / -2.6 ps           +9.8 / +24.7 ps
func FF      +216.5 / -12.0 ps         +216.5 / +4.5 ps
func TT      +154.3 / -8.3 ps          +162.8 / +15.4 ps
capture FF   +1,567.7 / -0.7 ps        +1,567.7 / +15.8 ps
============ ========================= =========================

The other net whose wires changed is ing_tvalid, which the router moved while
it routed a neighbor, and the report names it. The router left no violation.
Sign-off's slack and electrical checks pass on the mended copy, with setup
+12.7 ps and hold +4.5 ps, in 19.5 minutes. The check in ``make eco-case``
fails, as it must, on a copy of ``eco.def`` with one other cell moved by ten
sites.

A hold margin of 0 padded 338 ends for the one that missed, so the stage
repairs hold with a margin of -0.1 ps, and an end can in principle finish up
to 0.1 ps short. The case took 7 minutes and 17.2 GB, and the kernel stopped
the stage twice for memory when other runs grew, so it needs about 20 GB free.
It is not in CI, since it needs a routed layout. Not exercised: the list of
removed cells, limits with scan_en free (the stage holds it by case
analysis), a router stop on a pin without access (DRT-1231), and a layout
with spare cells.

Run 25: the 1.1 layout with room for wires and delay cells for hold
=====================================================================

Build ``build/afu`` of commit eab8e95, 8 threads, from synthesis to the
final files: the ECO stage between routing and the final files, the kit's
delay cells for hold repair, FIFO channels of 16 um and a placement density
of 0.40.

Congestion
----------

The global route of run 24 went 4,850 tracks over the adjusted capacity. Its
map (``make congestion-picture`` on that build) put 3,400 of the 4,293
tracks that the report lists into x = 80 to 140 um, y = 60 to 140 um, under
the north-west FIFO pair, almost all horizontal (M4 and M6). The registers
there were afu_shift_head's window (579 of its 1,024 current and previous
flops), the set-up queue (387 of 1,100) and the FIFO's first lane register.
The placer had packed them to the target density of 0.62, while the core's
average at global placement was 0.32 and its south-west quarter stood
empty. The rest lay in the FIFO pin channels and at their mouths.

Each trial below changed one thing against the one before it and was judged
at the first global route after the tree (tracks over the adjusted capacity,
then the tightest gcell) and by setup at SS after the tree. The trial
builds were removed afterwards.

============================================ ============ ========= ============
Trial                                        Global route Tightest  Setup, tree
============================================ ============ ========= ============
run 24: channels 10 um, density 0.62         4,850        112%      +18.8 ps
density 0.45                                 3,702        109%      +29.3 ps
density 0.40                                 2,010        112%      +21.8 ps
density 0.40, channels 16 um (run 25)        721          109%      +18.7 ps
as run 25, placer given the router's layers  1,037        106%      n/a
and 25% adjustment
as run 25, density 0.35                      483          110%      +11.2 ps
as run 25, density 0.30                      440          105%      -7.6 ps
============================================ ============ ========= ============

The trials at density 0.45 and 0.40 on 10 um channels ran on 6 and 8
threads from run 24's floorplan, the last three on 4 to 6 threads. The
placer with the router's layer settings swelled cells against the smaller
capacity and spread the hot spot over 1.1% of the die instead of 0.5%, so it
was taken back. At a density of 0.30 what is left lies on the macros' pin
strips (``runs/congestion.png`` of that trial was not kept; the picture in
``runs/`` is run 25's), where each fakeram has about 520 pins on one 46.8 um
edge, but setup after the tree fell to -7.6 ps. Run 25 keeps 0.40.

.. image:: congestion.png
   :alt: Congestion map of run 25's first global route: excess tracks per 2 um bin over the die, with the macros outlined; a column of gcells at the west edge of the north-west FIFO channel's mouth and short streaks along the macros' pin edges
   :width: 453

Run 25's first global route: 721 tracks on 706 gcell edges over the adjusted
capacity, all with free raw tracks, tightest gcell 109%, 0.5% of the die
above 100%. After repair on the global routes it was 702 tracks on 695
edges. The map (the report lists 587 entries with 702 tracks, horizontal and
vertical together) has 222 tracks in x = 80 to 100 um, y = 120 to 140 um
and 120 below it, at the west edge of the north-west channel's mouth, where
129 of the 512 flops of the FIFO's first lane register stand. Detailed
routing ended with no violation.

Hold repair with delay cells
----------------------------

A trial on run 24's floorplan at density 0.45 (before the channels changed)
ran the ECO with a hold margin of 17 ps as a plain repair. It found 34 ends
under the margin and added 2,154 cells, because repair pads every end that
meets the margin narrowly, and the hold buffers rose to 15,018 (9.4% of the
cell area). The ECO's hold repair now runs with ``-hold_missed_only``.

At the clock tree stage of run 25's placement, hold repair took 7,150 cells
to the 20 ps margin with the delay cells HB1xp67 to HB4xp67 allowed. The same
placement with buffers only (a trial on 6 threads, stopped after the route
stage's global route) took 10,814 cells and stopped at +3.9 ps in capture
at FF. The final layout holds 10,990 hold cells, 7,530 HB1xp67, 2,069
HB2xp67, 906 HB3xp67, 613 HB4xp67 and 122 buffers, 726.3 um2 or 5.7% of the
cell area (run 24: 12,511 buffers, 7.9%).

Flow figures
------------

.. code-block:: text

   [INFO CTS-0901]  Latency 457.0 - 486.5 ps, skew 29.5 ps
   eco: before func_fast        227.7 0.0 15.0 0.0
   eco: after  func_fast        227.7 0.0 17.5 0.0
   eco: 6 cells added, 0 resized, 0 moved, 0 removed
   eco: 12 nets routed again, 0 other nets with changed wires
   scene func_slow      setup WNS     15.1 ps  TNS        0.0 ps  hold WNS     25.4 ps
   scene func_fast      setup WNS    228.0 ps  TNS        0.0 ps  hold WNS     12.0 ps
   scene shift_fast     setup WNS    903.8 ps  TNS        0.0 ps  hold WNS     17.5 ps
   final: 84482 cells, 12757 um2, utilization 53.6% with the macros
   final: SLVT 6442 cells (7.6%), 6.0% of cell area
   final: 10990 hold buffers, 726.3 um2 (5.7% of cell area)

The ECO timed three corners and saw FF hold at +15.0 ps before and +17.5 ps
after. The final report, with two corners, reads +12.0 ps in func and mbist
at FF, at the egress data outputs (egr_tdata[497]). A probe session on the
final database with its extracted wires read the same ends at +17.5 ps with
the slow, fast and typical corners loaded, and at +11.7 ps with the fast
corner alone, as sign-off times it. With the typical corner loaded, the
port budgets at FF read 5.8 ps better, so the ECO never saw the outputs
under its margin. Run 26 repeats the ECO with the two corners of the final
report.

Area by class (``make area-breakdown``): 91,550 standard cells with taps and
spares, 12,962.9 um2, 16.4% less than release 1.0's 15,505.4 um2 (run 24:
13,118.0, 15.4%). Flops take 6,186.0 um2, hold cells 726.3, timing repair
769.5 and the clock tree 278.2.

Project checks on the final files: floorplan (0 misses), placed cells
(83,438 against the new plan of 83,000, +0.5%), cell usage, spare cells,
scan chains (1,042 to 1,056 flops), scan flush (16 chains), reset x (0 of 32
signals unknown) and clock tree (every mode at SS and FF) pass.

``make eco-case`` on this layout stopped in its set-up script: the worst
min paths of func_fast end at egress output ports, which hold no hold
buffer for the case to remove (``eco case: FAIL, no cell left to change on
the worst min paths of func_fast``).

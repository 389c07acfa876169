Run 26: the ECO on the corners of the final report
===================================================

Build ``build/afu26``: a copy of run 25's ``build/afu`` up to ``route.odb``,
then the ECO stage and the final files of commit 755bc89 on 8 threads. The
only change is ``ECO_TIMING``: SS and FF, as ``final.tcl`` times them, in
place of SS, FF and TT (run 25's record gives the cause).

.. code-block:: text

   eco: before func_fast        228.0 0.0 12.0 0.0
   eco: before shift_fast       903.8 0.0 15.0 0.0
   eco: after  func_fast        228.0 0.0 17.2 0.0
   eco: after  shift_fast       903.8 0.0 17.5 0.0
   eco: 53 cells added, 12 resized, 0 moved, 0 removed
   eco: 121 nets routed again, 1 other nets with changed wires
   scene func_slow      setup WNS     15.1 ps  TNS        0.0 ps  hold WNS     25.4 ps
   scene func_fast      setup WNS    228.0 ps  TNS        0.0 ps  hold WNS     17.2 ps
   final: 84529 cells, 12759 um2, utilization 53.6% with the macros
   final: 11037 hold buffers, 729.0 um2 (5.7% of cell area)

With two corners the ECO saw the egress outputs where the final report sees
them, at +12.0 ps in func and mbist at FF. It added 53 HB1xp67 cells, sized
11 output port buffers from BUFx2 to HB1xp67 and one input port buffer from
BUFx3 to BUFx2, and moved no other cell. Setup at SS is unchanged at +15.1
ps. The routed nets and wires of every other net are those of run 25.

Sign-off's port budgets differ from the flow's: the full sign-off of run
25's layout (``build/signoff/run25``, before this ECO) read the worst FF
hold at +15.2 ps on a register path (``u_back_end.u_egress.out_side[3]`` to
``u_back_end.u_shift_head.current_q[333]/SI``), not at the outputs. Its
checks on run 25:

.. code-block:: text

   PASS  slack        90 of 90 items passed, 1638 s
   PASS  electrical   25 of 25 items passed, 1634 s
   PASS  power        4 of 4 items passed, 1223 s
   PASS  ir           2 of 2 items passed, 1683 s
   PASS  lvs          7 of 7 items passed, 186 s

   func SS setup +14.9 ps, func FF hold +15.2 ps, func TT hold +21.9 ps

The release run of this commit (run 27) rebuilds the layout from the RTL.
Its placed DEF is byte for byte the same as this build's.

Run 19: hold margin of 20 ps on the layout of run 18
====================================================

Runs: ``make final OUT_DIR=build/afu_hm20 HOLD_MARGIN=20 THREADS=4`` on a copy
of run 18's stages up to detailed placement (commit 6b5c8b6), so that the
clock tree, routing and final stages ran again, then ``signoff run ... -j 3
--only slack -D layout=build/afu_hm20`` into ``build/signoff/hm20``. The
thread count differs from the flow's 8, so this layout is a trial and cannot
be rebuilt by ``make``.

Cause
-----

Run 18 met hold at FF by +8.0 ps in shift and +8.7 ps in the func and mbist
modes, less than
the +9.6 ps of run 13 that the hand-off was meant to keep. Its worst hold
ends are scan inputs (SI) of flops next to each other in a chain, such as
``u_desc_queue.status_entries[13]`` and ``u_fifo.gen_lane[3].first_lane[101]``.
Hold repair works on global-route parasitics with a margin of 15 ps, and the
extracted wires of these short nets took about 5 ps of it.

Result
------

================================ ============== ==============
Figure                           Run 18 (15 ps) Run 19 (20 ps)
================================ ============== ==============
setup, func and mbist, SS        +30.8 ps       +37.0 ps
hold, func and mbist, FF         +8.7 ps        +16.6 ps
hold, shift and capture, FF      +8.0, +9.5 ps  +16.8 ps
hold buffers                     6,980 (3.7%)   8,322 (4.4%)
placed cells                     101,758        102,825
SLVT cells                       4.7%           6.4%
overflow, last global route      3,672          3,494
================================ ============== ==============

A margin of 20 ps keeps more than the +9.6 ps of run 13 and leaves setup as
it was, for 1,342 more hold buffers, within the 8% limit. Only the slack
check ran on this layout. The flow now uses 20 ps, and the layout of 8 threads
with it is run 20.

Run 14: hold margin of 15 ps
============================

Runs: ``make final OUT_DIR=build/afu_hm15 HOLD_MARGIN=15`` on a copy of run
13's build folder, so that synthesis to detailed placement were kept and the
clock tree, routing and final stages ran again, then ``signoff run ... -j 4
--only slack -D layout=build/afu_hm15`` into ``build/signoff/hm15``. Commit
4440930, whose layout scripts are those of run 13.

Cause
-----

Run 13 met hold by +9.6 ps at FF, the same in all four modes. A top level's
own parasitics take a few picoseconds of a block's hold margin, and the
hand-off should keep at least what run 13 had. Hold repair after the tree and
after global routing works to ``HOLD_MARGIN`` on the flow's estimate, which
read 1 ps below sign-off in run 13 (8.7 ps against 9.6).

Result
------

Only the margin changed. Sign-off slack in ps:

============================== ============= ============
Figure                         Run 13 (10)   Run 14 (15)
============================== ============= ============
setup, func and mbist, SS      +36.8         +33.3
hold, every mode, FF           +9.6          +11.8
hold, func, TT                 +14.5         +19.8
hold, func, SS                 +14.7         +21.2
hold buffers                   5,663         5,835
hold buffer area               3.1%          3.2%
placed cells                   99,582        99,829
============================== ============= ============

The flow's own final report read +10.2 ps at FF (capture) against +8.7 in
run 13. The worst FF hold is the same figure in every mode, so it sits on
paths that all modes time. The flow now uses 15 ps (``HOLD_MARGIN``). Only
the slack check was run on this layout.

Run 33: trial layouts of release 1.2
====================================

Ten builds (``build/t1`` to ``build/t10``) took the flow from release 1.1's
settings to release 1.2's, on 8 threads, each from the stage that changed.
Every trial after t1 has the port budgets of run 30. The flow's figures are
from ``final.tcl``, and three trials also had sign-off's ``slack`` check
(``signoff run --only slack``, with ``clocks`` and ``electrical`` on t3e).

=========== ================================================ ========== ========= ======= =========
Build       Change against the row before                    Setup SS   Hold FF   ECO     Sign-off
                                                                                  cells
=========== ================================================ ========== ========= ======= =========
t1          trees to 44 ps, port buffers, registers ahead    stopped    n/a       n/a     n/a
            of the mean on clock buffers (500 paths read)    in ECO
t2          budgets from the mean early and late arrival     +19.4      +17.3     7       n/a
t3          5,000 input paths read for clock buffers, hold   +4.1       +17.1     19      n/a
            repair keeps 40 ps of setup
t3e         t3 with the ECO's setup margin at 30 ps          +30.0      +17.0     1,214   +30.5 /
                                                                                          +16.2
t4          four bump rows and denser M6 (run 31), ECO at    +29.9      +15.2     18      n/a
            30 ps                                                       (capture)
t5          ECO setup margin 33 ps                           +33.2      +15.0     30      n/a
                                                                        (capture)
t7          ECO hold repair may take setup to 30 ps          +33.2      +15.0     30      +36.7 /
                                                                        (capture)         +13.6
t9          t7 with ECO hold repair down to 0 ps of setup    +22.0      +17.2     31      n/a
t10         buffer on the hold-path input nearest the end    +33.2      +17.2     31      see run 34
=========== ================================================ ========== ========= ======= =========

Slack in ps. ECO cells are those added and resized. Sign-off gives setup
at SS in func and mbist and hold at FF in every mode.

What the trials showed:

* The trees built to 44 ps at SS (``CLOCK_SLEW`` and ``CLOCK_TREE_SLEW``,
  50 ps before) gave a worst tree pin of 48.2 ps at SS in t2 and 48.4 ps in
  t3e (``make clock-tree`` on the flow's extraction), against 59.1 ps in
  release 1.1. The mean insertion at SS rose from about 461 to 505 ps.
* Setup after routing varies from one layout to the next by more than the
  aim's margin: the worst end was the ingress ready register at +19.4 ps in
  t2, and a length-patch register at +4.1 ps in t3, where routing's repair
  was taken back because it cost hold. The ECO with a setup margin of 30 ps
  closed t3 to +30.0 ps with 1,214 cells and 74 neighbours nudged by
  legalization. On the four-row layout (t4) it took 18 cells and left
  +29.9 ps, and a margin of 33 ps gave +33.2 ps in the flow and +36.7 ps in
  sign-off (t7).
* The clock buffers for registers ahead of the mean moved 67 registers in
  t3 (egress output and skid registers on egr_tready paths) and 3 in t4,
  where no ingress register was early any more.
* Hold at FF in capture stayed at +15.0 ps in the flow and read +13.6 ps in
  sign-off (t7), on ``u_back_end.u_len_patch.new_udp[10]`` from
  ``u_back_end.u_setup.head[254]``, a path between scan groups. Its net is
  the sum output of a full adder whose other input carries the register's
  setup path, and hold repair would not buffer it whatever setup margin it
  was given, up to t9, where it took another end's setup to +22.0 ps. The
  ECO now puts a BUFx2 on the first input pin back along the hold path whose
  setup slack is 40 ps over the margin, here the adder's hold-path input
  with 516 ps, which gave +17.2 ps with setup unchanged (t10).

The trial builds are not kept. The layout of t10 is the one that the
release run rebuilds from commit 0953e63 (run 34).

Run 38: flow and sign-off timers on one path
============================================

On release 1.3's layout (run 36, ``final.def`` SHA-256 14748269...) the
flow's final reading put the worst setup end at SS in the functional mode at
+22.1 ps, and sign-off put it at +30.2 ps. The hand-off's port margins also
sat 1.7 ps (stream_in hold at FF) and 5.1 ps (stream_out hold at SS) under
sign-off's. This run times those ends again in the flow's timer and sets each
figure beside sign-off's own. Sign-off's checks were not run again. Its
figures come from the reports of run 36 in
``build/signoff_seq_stop/afu`` (``timing/func/SS`` and ``FF``, and
``parasitics``).

The new target times the layout three times at each corner, in one session a
corner: on the flow's own extraction (``final.spef`` of the ECO stage), on
sign-off's ``SS.spef`` (the same file as its ``FF.spef``) with the port
budgets measured again, and on sign-off's parasitics once more with every
gate input timed alone. It reads the 941 ps constraints
(``constraints/func_1062.sdc``). For every end it sets its slack beside the
worst slack that sign-off lists for that end. Both corners
took 28 s on 4 threads, with 1.5 GB at the peak.

.. code-block:: text

   make correlate THREADS=4 CORRELATE_MODE=func_1062 \
       CORRELATE_DB=/var/cache/smaltite-afu/release8/build/afu_seq_stop/final.odb \
       CORRELATE_SPEF=/var/cache/smaltite-afu/release8/build/afu_seq_stop/final.spef \
       CORRELATE_RUN=/var/cache/smaltite-afu/release8/build/signoff_seq_stop/afu \
       CORRELATE_LOGS=/var/cache/smaltite-afu/correlation/run38 \
       CORRELATE_ENDS='min egr_tready min ing_tvalid min ing_tlast max egr_tkeep[14]'

   correlate: CRPR on in the flow's timer
   correlate: sign-off library asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib, own copy, 10 lines differ,
              first {when : "(ENA) + (!ENA * SE)";} {}
   correlate: wire capacitance 273.7 pF in the flow's extraction, 253.4 pF in sign-off's, 1.080 times;
              by net 1.113 median, 1.032 to 1.281 from 5% to 95% over 70346 nets
   correlate: flow: worst setup 22.1 ps, hold 34.9 ps, clk_core window 427.44 to 498.82 ps
   correlate: spef: worst setup 31.0 ps, hold 38.9 ps, clk_core window 425.64 to 496.89 ps
   correlate: single: worst setup 31.2 ps, hold 38.9 ps, clk_core window 425.64 to 496.89 ps
   correlate: stage max u_back_end.u_sa_table.forward_entry[120]$_DFF_P_/D _107760_/Y: +52.61, +51.65, +45.61 ps load 2.23, 2.08
   correlate: stage min egr_tready _077126_/Y: +16.53, +16.33, +21.00 ps load 0.58, 0.55

What each timer reads
---------------------

=========================== ================================== ==================================
Item                        Flow                               Sign-off
=========================== ================================== ==================================
constraints                 ``func_1062.sdc`` (941 ps)         ``func.sdc`` of commit d6b11af
derates                     0.95 and 1.05, fakerams 0.90       the same
                            and 1.10
CRPR                        on                                 on (4.9 ps on its worst end)
libraries                   the platform's files               the same, but its own copies of
                                                               the three SEQ files, whose clock
                                                               gates lack a ``when`` on the clock
                                                               arcs
parasitics                  the layout tool's extraction       its own extraction with the same
                                                               rules file and its own via
                                                               resistances
clk_core mean at SS,        427.44 and 498.82 ps, and 425.64   425.70 and 497.76 ps
early and late              and 496.89 ps on sign-off's SPEF
gate inputs on one signal   switching together                 each alone
                            (the tool's default)
=========================== ================================== ==================================

Sign-off drops the ``when`` so that a clock gate whose enable is held at 1
still passes its clock. It moves no delay here. The capture clock of
sign-off's worst end crosses a clock gate and reads 264.0 ps in both
timers.

Sign-off's worst end
--------------------

The worst setup end at SS in sign-off is the SA table's update gate enable,
``u_back_end.u_sa_table.u_update_gate.u_icg/ENA``, from
``u_back_end.u_setup.lookup_data``. Sign-off's column is from its
``setup.rpt``, which adds each wire to the gate after it, so a stage that
the flow splits is left blank there. Times are in ps, and loads in fF.

================================= ============= ============= ============= =============
Figure                            Flow          Sign-off's    Same, inputs  Sign-off
                                                parasitics    alone
================================= ============= ============= ============= =============
launch clock at lookup_data/CLK   504.9         504.8         504.8         505.7
u_clock_mux0 output slew, late    21.2          21.0          21.0          23.9
lookup_data/QN load, slew, delay  35.4, 111.6,  33.4, 106.0,  33.4, 106.0,  33.4, 106.0,
                                  72.5          70.5          70.5          70.6
rebuffer14511 delay, then its     13.7, 6.8     12.6, 7.7     12.6, 7.7
wire to rebuffer14512
data path, CLK to ENA             581.8         576.4         576.3         576.3
data arrival                      1086.7        1081.2        1081.1        1082.0
capture clock at u_icg/CLK        263.9         264.0         264.0         264.0
uncertainty                       30.0          30.0          30.0          30.0
CRPR credit                       5.0           4.9           4.9           4.9
setup of the clock gate           67.6          67.7          67.7          67.7
data required                     1112.3        1112.3        1112.3        1112.3
slack                             +25.5         +31.0         +31.2         +30.2
================================= ============= ============= ============= =============

The clock latencies and the CRPR credit agree to 0.1 ps on both
extractions. The 4.7 ps lie on the data path, which is 5.5 ps longer on the
flow's extraction. Every gate drives more load there and is slower, while
the wires between gates read a little faster (rebuffer14511 above). On
sign-off's parasitics the flow's timer reads 0.8 ps more slack than
sign-off. That residue comes from the launch clock, where the clock mux's
late output slew reads 21.0 ps against sign-off's 23.9 ps and the next
buffer 1 ps faster. It shows in the port budgets as well. On the same
parasitics the flow's mean early arrival is 0.06 ps from sign-off's, and its
mean late arrival 0.86 ps earlier.

The flow's worst end
--------------------

The flow's worst end, ``u_back_end.u_sa_table.forward_entry[120]`` D from
``forward_valid``, is at +43.9 ps in sign-off, 21.8 ps above the flow.
Sign-off's report holds the five worst paths of each group and leaves this
one out, so its column gives only the slack.

================================= ============= ============= ============= =============
Figure                            Flow          Sign-off's    Same, inputs  Sign-off
                                                parasitics    alone
================================= ============= ============= ============= =============
launch clock at forward_valid/CLK 475.9         474.4         474.4
forward_valid/QN load, slew,      13.9, 154.3,  13.0, 146.0,  13.0, 146.0,
delay                             113.8         109.9         109.9
_103979_ (AO32x1) load, slew,     12.2, 133.2,  11.5, 126.8,  11.5, 126.3,
delay                             78.8          75.9          75.9
_107760_ (AO332x1, A1 and B1 on   2.2, 32.7,    2.1, 31.7,    2.1, 31.7,
one net) load, slew, delay        52.6          51.7          45.6
data arrival                      1335.0        1317.1        1311.0
capture clock at CLK              427.2         425.3         425.3
CRPR credit                       37.6          37.6          37.6
setup                             18.7          18.9          18.9
data required                     1357.1        1355.0        1355.0
slack                             +22.1         +37.9         +44.0         +43.9
================================= ============= ============= ============= =============

Here both causes show. The extraction costs 15.8 ps of slack, which is
16.4 ps on the data path and 1.5 ps on the launch clock, less 2.1 ps that
the later capture clock gives back. The AO332 whose A1 and B1 share a net
costs another 6.0 ps when its inputs switch together.

Port checks
-----------

The hand-off's margins are timed on sign-off's own ``SS.spef`` and
``FF.spef``, so the extraction does not reach them. The worst stream_out
hold at SS is from ``egr_tready`` to ``u_back_end.u_egress.out_side[2]`` D.
Sign-off gives its slack and its budget only.

================================= ============= ============= ============= =============
Figure                            Flow          Hand-off      Same, inputs  Sign-off
                                                              alone
================================= ============= ============= ============= =============
input delay (mean early arrival)  427.4         425.6         425.6         425.7
_077126_ (AO32x1, A1 and A3 on    16.5          16.3          21.0
one net) delay
data arrival                      564.6         561.9         566.6
capture clock at CLK, late        502.0         498.7         498.7
uncertainty and hold              8.0, 11.4     8.0, 10.9     8.0, 9.6
data required                     521.4         517.6         516.3
slack                             +43.2         +44.3         +50.2         +49.4
================================= ============= ============= ============= =============

Timed together, the AO32's inputs give a faster edge, which is the
pessimistic side for hold. The 5.1 ps is that stage's 4.7 ps and its
sharper slew at the register (hold time 10.9 against 9.6 ps), less the
0.8 ps that the late capture clock reads early in the flow.

The 1.7 ps of stream_in hold at FF sets two paths side by side. The flow's
worst is ``ing_tlast`` to ``u_ingress.ready`` D at +23.2 ps, through an
AO331x2 with A1 and B1 on one net (13.3 ps together, 17.7 ps alone) and an
OA332x2 with A2 and A3 on one net (8.6 and 11.9 ps). Sign-off reads that
end at +31.8 ps, and the flow at +32.0 ps with its inputs alone. Sign-off's
worst on the interface is ``ing_tvalid`` to ``u_ingress.beat_first`` D at
+24.9 ps, which the flow reads at +25.2 ps.

Cause
-----

The flow's extraction gives the wires 8% more capacitance than sign-off's
in total, and 11% on the median net, from the same rules file. That slows
every loaded stage, and at SS it moves the mean clock arrivals that the port
budgets count from 1.7 ps (early) and 1.1 ps (late) later. The layout tool
also times the inputs of a gate that carry one signal as switching together,
where sign-off's timer takes each input alone. Derates, CRPR, the
constraints and the libraries agree, but for the ``when`` on the clock
gates, which moves no delay. With sign-off's parasitics and the inputs timed
alone the two timers agree within 1 ps on every path above.

Every end
---------

The flow's slack less sign-off's, in ps, over every end that both list, by
how far the reading puts the end from its own worst. A positive figure is a
flow reading above sign-off's.

=================== ======================= ======================= =======================
Reading             Setup at SS, within     Setup at SS, within     Hold at FF, within
                    150 ps: mean, 99%,      150 ps: most at a pin,  10 ps: mean, 99%,
                    most                    at a port               most
=================== ======================= ======================= =======================
flow                -9.2, +1.0, +11.5       +3.0, +11.5             +0.6, +2.4, +4.1
sign-off's SPEF     -0.4, +0.9, +1.1        +1.1, +1.1              -0.1, +0.2, +0.4
same, inputs alone  +0.7, +1.7, +3.8        +3.8, +2.5              +0.0, +0.2, +0.4
=================== ======================= ======================= =======================

The flow reads setup lower than sign-off at most ends (5,608 within 150 ps
of its worst, mean -9.2 ps). It reads higher at the egress outputs, by up
to 11.5 ps at ``egr_tkeep[9]``. There the budget gives 1.7 ps, and the long
wire to the port buffer reads faster on the flow's extraction (9.6 against
13.3 ps on ``egr_tkeep[14]``). At register and macro pins it reads at most
3.0 ps high. At FF the flow reads hold up to 4.1 ps high within 10 ps of its
worst (7,622 ends), and up to 9.0 ps high within 50 ps. The margins that
follow from these figures are derived in *Layout flow of afu*, section
"Timer correlation".

Not done
--------

* TT, and the memory test, shift and capture modes, were not compared.
* Sign-off's path reports cover only its five worst paths a group, so the
  flow's worst end and the port paths are set against sign-off's slack and
  budget alone.
* The 0.8 ps residue at the clock mux and the clock port was not traced
  further.
* The two extractions were compared by net capacitance, not layer by layer.
* A first comparison of every end took one path an end from a path
  search, which set reset paths under their ``set_max_delay`` against
  sign-off's register paths at the same D pins. The target reads each end's
  slack from the pin instead.
* No layout at 800 ps has a sign-off run yet, so the guards are release
  1.3's.

Run 36: release run of commit d6b11af, release 1.3
==================================================

Run: ``make signoff`` from a clean clone of commit d6b11af with an empty
build folder, on 8 threads and 8 sign-off jobs, from 07:21 to 09:37
(2 h 16 min, 21.5 GB at the peak). It built release 1.2 from the RTL, checked
its ``final.def`` against run 34's, synthesized the patched RTL, ran the ECO
of the sequence-number stop and streamed its GDS, then ran release 1.3's full
sign-off, the idle and shift variant runs, the hand-off views and every
project check on the ECO's layout.

Two release runs came before it. The first, of commit c34feec, was stopped
during release 1.2's clock tree stage, when sign-off's electrical check on
trial t16 found a slew over the limit that the ECO caused (fixed in f16e106,
run 35). The second, of f16e106, built both layouts but ran only two of the
sign-off steps, since the step list of release 1.3 was expanded before
``flow/handoff.mk`` had set it; it printed ``signoff: PASS, 2 steps`` and is
not a release run (fixed in d6b11af). Its ECO layout and this run's are the
same file.

.. code-block:: text

   release 1.2: final.def equals the release run's (run 34)
   seq stop: 236 cells added
   seq stop: 251 cells after repair
   seq stop: 643 nets routed again, 49 other nets with changed wires
   seq stop: after func_slow        setup 22.1 ps, hold 34.9 ps
   seq stop: after func_fast        setup 211.0 ps, hold 17.2 ps
   PASS  frozen       6 of 6 items passed, 297 s
   PASS  equiv        6 of 6 items passed, 655 s
   PASS  gatesim      24 of 24 items passed, 2009 s
           final/test=formats,then=seq_stop: passes from seed1, seed2, seed3, ones
   PASS  slack        90 of 90 items passed, 2751 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS afu_seq_stop: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record
   cell usage: pass SLVT cells               6.66% (limit 28%), 5521 of 82946 cells
   cell usage: pass hold buffer area         5.59% (limit 8%), 10079 cells named hold*, 707.9 um2
   cell usage: pass utilization             53.98% (limit 60%), cells, taps, spares and macros over the core
   cell usage: spares 1044 cells, 116.7 um2 (0.92% of the cell area)
   clock tree: func SS: slew 51.4 ps worst, at clkbuf_6_0_0__019260_/A; limit 60.0 ps; 0 pins over
   clock tree: func FF: slew 34.5 ps worst, at clkbuf_leaf_0__019291_/A; limit 60.0 ps; 0 pins over
   scan chains: 16 chains, 16843 flops, 1042 to 1056 flops a chain
   scan flush: PASS, 16 chains
   scan capture: PASS, 16 chains, 16843 flops
   placed cells: PASS, 82946 cells, -0.1% from the plan of 83000 (74700 to 91300)
   reset x: PASS
   idle power: PASS, idle at 4.7% of full load (limit 15%)
   shift IR: PASS, static drop 0.68% in the shift run (limit 3.0%)
   floorplan: PASS, 0 misses
   Worst hold between scan groups in capture at FF: +19.3 ps
   signoff: PASS, 15 steps

The ECO's ``final.def`` is the same file as that of trial t18 of run 35
(SHA-256 14748269...), from which ``runs/layout.png`` was drawn.

================================ ============== ==============
Figure                           Run 34 (1.2)   Run 36 (1.3)
================================ ============== ==============
setup, func and mbist, SS        +36.8 ps       +30.2 ps
hold, FF                         +16.2 ps       +16.2 ps
hold, TT and SS                  +27.2, +38.0   +27.2, +38.0
synthesized cells (sign-off)     61,588         61,966
cells added by the ECO           n/a            251
nets routed again by the ECO     n/a            692
placed cells                     82,695         82,946
standard cells with taps         12,959.8 um2   12,984.6 um2
standard-cell power, full load   63.9 mW        64.0 mW
die area                         57,947 um2     57,947 um2
hold cells                       5.6%           5.6%
SLVT cells                       6.5%           6.7%
static drop, full load           1.56%, 1.37%   1.56%, 1.37%
static drop, shift               0.68%, 0.55%   0.68%, 0.55%
idle against full load           4.7%           4.7%
clock tree slew, SS and FF       51.4, 34.5 ps  51.4, 34.5 ps
clock slew at registers, TT      34.1 ps        34.1 ps
port hold at FF, hand-off frame  +21.2 ps       +21.2 ps (egr\_)
================================ ============== ==============

Static drops are VDD, then VSS. The worst setup end at SS moved from the
ingress ready register (+36.8 ps, still there) to the SA table's update gate,
``u_back_end.u_sa_table.u_update_gate.u_icg/ENA``, from
``u_back_end.u_setup.lookup_data``, whose inverted output the ECO also loads
(+30.2 ps). The scan path from ``peek_entry[121]`` to ``scan_out[7]``, another
output that the ECO loads, reads +34.1 ps. Hold is release 1.2's to the
0.1 ps: the ECO's paths are long, and it adds no cell to a short one. The
static drop is release 1.2's to the 0.1 mV on both rails.

The ECO added 251 cells, with 15 of them buffers of its repair, and routed
643 nets again, and the router moved the wires of 49 more. It removed, moved
and resized none of release 1.2's cells, and only fill gave way. The area by
class (``make area-breakdown`` with this run's cell powers) gives 12,984.6
um2 and 64.04 mW, against 12,959.8 um2 and 63.95 mW in run 34. Only the
totals compare: the breakdown sorts cells by the synthesized netlist, which is
the patched RTL's here, so its classes move by more than the new cells (timing
repair from 744.1 to 810.4 um2, other logic from 3,949.3 to 3,799.0 um2). The
spare clusters are all unused.

The port margins in the hand-off frame and sign-off's worst slack on the
same ports:

.. code-block:: text

   Interface  Check    Flow  Sign-off Flow less sign-off
   stream_in  setup SS +36.5 +36.8    -0.2
   stream_in  hold FF  +23.2 +24.9    -1.7
   stream_out hold SS  +44.3 +49.4    -5.1
   stream_out hold FF  +21.2 +20.9    +0.3
   axi4_lite  hold FF  +37.1 +36.8    +0.3
   scan       setup SS +35.1 +34.1    +1.0
   scan       hold FF  +44.7 +44.3    +0.4

They are release 1.2's within 1 ps, and the two differences between the
flow and sign-off that run 34 left unexplained (1.7 and 5.1 ps) are the
same. The timing models agree with the routed block within 1.2 ps over the
14 sample ports. The ``make`` output repeats warnings that flow/seq_stop.mk
overrides recipes of flow/flow.mk for ``build/afu_seq_stop``: the sign-off
steps run with that folder as the output folder, and the ``-o`` flags of
``STEP_FLAGS`` keep make from remaking its layout, so the warnings change
nothing.

Nothing failed in this run. What was not run: the first form of the change
in layout, and a bench run that changes a format with KEEP_SEQ at a stop and
back (design review row 41).

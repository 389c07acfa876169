Run 12: slew inside the clock trees
===================================

Runs: trial layouts ``build/afu_ct1`` to ``build/afu_ct4`` from the placed
database of run 10, ``make cts`` and for ct4 ``make final gds``, and
``signoff run ... --only slack,electrical,clocks,parasitics -D
layout=build/afu_ct4`` into ``build/signoff/timing_ct4``. The flow of ct4 is
that of commit f9d412d less two comment edits. The audit is ``make
clock-tree`` with sign-off's SPEF of each layout.

Cause
-----

The project's audit reads the slew at every pin of the trees, at SS and FF
in each mode, against 60 ps. On run 10's layout (SPEF of the full sign-off
run ``full3``) 36 pins were over at SS, the worst 146.5 ps, and 19 at FF.
The nets behind them, read on run 9's layout:

=============================== ============ ======= ======= ============
Net                             Driver       Loads   Wire    Worst load
=============================== ============ ======= ======= ============
``clknet_0__020972_``           BUFx16f      7       375 um  133.0 ps
``clknet_2_2_0__020972_``       BUFx12f      9       313 um  142.2 ps
``clknet_2_0_0__020970_``       BUFx16f      5       236 um  74.3 ps
``clknet_leaf_1__020976_``      BUFx16f      3       223 um  88.9 ps
``clknet_3_0_0__020983_``       BUFx6f       3       183 um  95.3 ps
=============================== ============ ======= ======= ============

The first two are the root and a second-level net of group 1's tree. Of
their 16 loads, 9 were the macro clock buffers that ``cts.tcl`` placed
beside the macros, which added a long wire to each net. The others are
nets that the builder left long between its upper levels, since its
``-max_slew`` aims only at the registers' pins. On M4 and M5 (about
20 ohm and 0.18 fF a micron) 100 um of wire alone gives some 60 ps of slew
at SS. The clock muxes (AO22x2, the kit's strongest AO22) drove their root
buffers over up to 38 um, for 62 to 77 ps.

Fix
---

The builder gets ``-distance_between_buffers 60``. Each macro's clock now
comes through a chain of BUFx12f that starts at the chosen net's nearest
pin, with one buffer every 50 um, so a tree net gains one buffer input and
no long wire. A new pass, ``flow/clock_slew.tcl``, then puts a BUFx16f
beside each clock mux, grows every tree buffer whose net reads over 50 ps
at SS on placement parasitics, and splits the few nets whose driver is
already a BUFx16f and still 10% over. A split takes the macro clock buffers
first, and otherwise the farther half of the loads.

Trials on the way:

===== ======================================================= ==============================
Build Change                                                  Result (estimated wires)
===== ======================================================= ==============================
ct1   ``repair_clock_nets -max_wire_length 60`` after the     25 pins over, worst 129.7 ps.
      macro hook-up                                           It used BUFx2 and BUFx3 RVT,
                                                              and the macros' clocks came
                                                              up to 280 ps late. Dropped.
ct2   buffer distance, macro chains, buffer growth, root      8 nets over 50 ps, worst
      buffer moved beside its mux                             71 ps
ct3   a buffer beside each mux, far-half splits               no pin over 60 ps, group 3
                                                              skew 47.5 ps (79 in shift)
ct4   splits take macro buffers first                         no pin over 60 ps
===== ======================================================= ==============================

Results
-------

On ct4's routed layout with sign-off's SPEF, the worst tree pin is 55.6 ps
at SS (``clkbuf_leaf_33__020970_/A``) and 43.6 ps at FF, in every mode, and
no pin is over 60 ps. Register skew and insertion at SS in the functional
mode:

======= ================ ================ ================ ================
Group   Mean, run 10     Skew, run 10     Mean, ct4        Skew, ct4
======= ================ ================ ================ ================
0       446.4 ps         29.1 ps          482.6 ps         30.6 ps
1       455.9 ps         72.8 ps          490.4 ps         37.8 ps
2       455.2 ps         24.7 ps          474.2 ps         26.7 ps
3       459.7 ps         31.3 ps          483.7 ps         53.5 ps
3 (csr) 280.2 ps         6.5 ps           318.5 ps         5.7 ps
======= ================ ================ ================ ================

The trees are about 30 ps longer, from the mux buffers and the buffers
every 60 um. Group 1's skew halved. Group 3's grew, because one of its
second-level nets (``clknet_3_0_0__020974_``) was still at 59.7 ps after
its macro buffer left, and its farther two loads took a new buffer. The
flow's timing after routing was +28.3 ps setup at SS and +8.7 ps hold at
FF, with 99,582 cells. The sign-off run ``timing_ct4`` gave the SPEF for
the audit; its slack, electrical and clocks checks were stopped before they
reported, to leave the memory to the full sign-off of the layout of record.

Integration of smaltite-afu
===========================

smaltite-afu is one flat hard block, placed four times in the NIC, once per
200G port. It sits between the port's packet pipeline (ingress, west edge) and
its AES-GCM engine (egress, east edge), with the AXI4-Lite, test, clock and
reset pins on the south edge. Its ports and registers are specified in
*Interface of smaltite-afu*, and its floorplan and clocking in *Plan of
smaltite-afu*.

Clocks
------

============ ========== ============================================================
Pin          Frequency  Source
============ ========== ============================================================
clk_core     1.0625 GHz NIC PLL on the core tree
clk_csr      531.25 MHz The same PLL on the fabric's own tree. The block treats it
                        as asynchronous to clk_core and needs no phase relation.
clk_test0..3 100 MHz    Tester, asynchronous to both
============ ========== ============================================================

The block's tree is balanced from the clock pins, so the top level only
needs to deliver each clock to its pin. In capture mode the four test clocks
must arrive at their pins together, because any skew between them adds to the
hold paths between scan groups. Driving all four from one source over matched
routes is the simplest way.

Resets
------

Both resets are active low, asserted asynchronously and released inside the
block on their own clock. Each can be asserted alone at any time, with the
outcome given in *Interface of smaltite-afu*, section "Resets". The clock of
a domain must run while its reset is low, because the control flops reset
synchronously. rst_core_n must stay low for at least 16 clk_core cycles and
rst_csr_n for at least 8 clk_csr cycles.

At power-up, assert both resets, start both clocks, and release them in
either order once the minimum lengths have passed. SA programming and MBIST
need both domains out of reset. While the core is in reset, CSR accesses that
need the core return SLVERR.

The adjacent packet pipeline and the engine must be reset with rst_core_n, so
that they drop their partial packets together with the block.

Pins and budgets
----------------

Budgets are the outside share of the cycle, counted from the mean clock
arrival at the block's registers, and hold for both directions of a stream.

====== ================================= ================ =========================
Edge   Ports                             Layers           Budget
====== ================================= ================ =========================
West   ing\_ (603 pins)                  M4 and M6        376 ps
East   egr\_ (913 pins)                  M4 and M6        424 ps
South  csr\_                             M5               940 ps of clk_csr
South  scan\_                            M5               4 ns in shift and capture
South  clocks, resets                    M5
====== ================================= ================ =========================

Note that egr_tready is the tightest input. It drives about 1,800 flop enables
inside the block, so the engine must meet its 424 ps budget.

Power
-----

The block takes its supply from bumps on a 50 um grid over its own area, with
VDD and VSS alternating, through its M9 straps under each bump. M8 and M9 are
the block's power layers, and it routes signals on M1 to M7 only. The block's
static IR drop is checked against the whole of the specification's limit (3%
at 1.25 times full load, and 3% in shift). If the top level puts a grid of its
own between the bumps and the block's M9, that limit must be shared between
the two levels.

The macro power estimates used for IR are 3 mW per fakeram7_64x256, 5 mW per
fakeram_256x128 and 2 mW per fakeram7_128x64.

Test modes
----------

======= ========= ======= ==================================================
Mode    scan_mode scan_en Clocks
======= ========= ======= ==================================================
func    0         0       clk_core and clk_csr
shift   1         1       clk_test0..3 at 100 MHz, staggered by 0, 2.5, 5 and
                          7.5 ns
capture 1         0       clk_test0..3 pulsed together
mbist   0         0       clk_core and clk_csr, run started by a write to
                          MBIST_CONTROL
======= ========= ======= ==================================================

In scan mode the reset synchronizers are bypassed, so the reset pins act
directly and are driven by the tester. Chain *4g* to *4g* + 3 belongs to scan
group *g* and is clocked by clk_test\ *g*. The chains of one group must not be
joined with those of another at the top level.

Hand-off views
--------------

``make handoff`` writes the views for the top level into ``build/afu/handoff/``
from the final database. The layout views are copies of the final files, so a
later run of the flow leaves a hand-off unchanged until it is made again.

================================== ============ =============================================
View                               Format       Path below ``build/afu/handoff/``
================================== ============ =============================================
Routed database                    ODB, DEF     ``afu.odb``, ``afu.def``
Layout                             GDS          ``afu.gds``
Physical abstract                  LEF          ``afu.lef``
Scan-inserted netlist              Verilog      ``afu.v``
Parasitics, SS and FF corners      SPEF         ``afu_SS.spef``, ``afu_FF.spef``
Timing abstract, SS and FF corners Liberty      ``afu_SS.lib``, ``afu_FF.lib``
Constraints, one file per mode     SDC          ``afu_func.sdc``, ``afu_shift.sdc``,
                                                ``afu_capture.sdc``, ``afu_mbist.sdc``
Chain and group definitions        JSON         ``afu_scan_chains.json``
IR maps, full load and shift       PNG, CSV     ``ir/afu_full_NET.png``, ``ir/afu_shift_NET.png``,
                                                each with its ``NET.voltage.csv``
================================== ============ =============================================

The abstract blocks M1 to M9 over the whole block
(``write_abstract_lef -bloat_occupied_layers``), so the top level cannot route
across it. The supply pins are the block's M9 straps, which the bumps or the
top level's grid must land on.

The Liberty models describe cell ``afu`` in the functional mode. Each corner is
written in a session of its own, with only that corner's libraries loaded,
because with both loaded the fast model would get the slow clock-to-output and
hide hold misses at the top level. The models are written from
``constraints/func.sdc`` less its ``set_driving_cell`` line. The SDC is derived
at build time by ``scripts/model_sdc.py`` into ``build/afu/handoff_work/``.
With the driver left in, every arc would carry the clock port's BUFx4 (about
25 ps on ASAP7), and the top level would read hold that much too good. The
timer leaves exceptions with ``-to`` out of a model, so the arcs from the
resets to the handshake outputs are held to the clock budget instead of the
longer ``set_max_delay``.

The parasitics are sign-off's own extraction (``parasitics/SS.spef`` and
``FF.spef`` of the full run in ``build/signoff/afu``) when that run is newer
than the final DEF, and the flow's extraction otherwise. The target prints
which one it took. ASAP7's extraction rules hold a single model, so the two
files carry the same wires either way. The timing models are timed on these
files.

The SDC files are the constraints as the timer read them on the final
database, with the port budgets written against the reference register that
``at_mean_arrival`` picked. The chain file is described in *Project checks of
afu*, section "Scan chain definitions". It is checked as it is written.

Each IR map shows the static drop on one supply net, from sign-off's
``ir/NET.voltage.csv``: the full load from the full run and shift from the
``test=shift`` run in ``build/signoff/afu.shift``. A pixel is 0.5 um and shows
the worst pin inside it. The colour runs from blue at no drop to red at 21 mV
(3% of the 0.7 V supply), as on the bar along the foot, and the macros stay dark
grey. A run whose ``report.json`` gives another hash for the final DEF fails the
target, since its voltages belong to another layout. Each map covers its run's
window: the 800 back-to-back packets at full load and the 1,400 shift cycles.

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

The paths below build/ are entered in this table when the hand-off target of
the Makefile writes them.

================================== ============ ================================
View                               Format       Path
================================== ============ ================================
Routed database                    ODB
Layout                             GDS
Physical abstract                  LEF
Scan-inserted netlist              Verilog
Parasitics, SS and FF corners      SPEF
Timing abstract                    Liberty
Constraints, one file per mode     SDC
Chain and group definitions        text
IR maps, full load and shift       report
================================== ============ ================================

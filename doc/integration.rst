Integration of smaltite-afu
===========================

smaltite-afu is one flat hard block, placed once per port of the NIC. Release
2.0 runs at 1.25 GHz and serves a 400G port, and it also meets release 1.3's
1,062.5 MHz limits for a 200G port (see `Release 2.0 (1,250 MHz)`_). It sits between the port's packet pipeline (ingress, west edge) and
its AES-GCM engine (egress, east edge), with the AXI4-Lite, test, clock and
reset pins on the south edge. Its ports and registers are specified in
*Interface of smaltite-afu*, and its floorplan and clocking in *Plan of
smaltite-afu*. This page gives what the NIC top level needs on top of those.

Except in the section on release 2.0, the figures below come from the
release run of release 1.2, commit 59c2cd6, run 34 (flow build ``build/afu`` of a clean checkout, sign-off runs ``afu``
and ``afu.shift``), and release 1.3 changes them only as its section at the
end says. They come through the
hand-off views that ``make handoff`` writes from its final database. A later
layout will change them, so every table here is printed from a build by
``scripts/handoff_tables.py`` (see `Regenerating the figures`_). A figure
marked *est.* rests on the typical-only SRAM timing or on the specification's
macro power estimates.

Outline and keep-outs
---------------------

The block is 301.428 x 192.24 um (release 1.0: 315.63 x 201.15 um). Its rows and macros stay 5.13 um inside
that outline, and the pins sit on the outline itself, so the top level can
place its own cells right up to the block without a halo.

The LEF abstract blocks M1 to M9 over the whole outline. The top level must
route around the block on those layers and reach it only at its pins. V9 and
the Pad layer above M9 are left free. The only supply connections are the 24
bump pads in `Power`_, so no other bump of the top level may land on the
block.

Pins
----

Every signal pin is a short stub on the outline. The stream pins alternate
between M4 (84 x 24 nm) and M6 (70 x 32 nm), and the south pins are on M5
(24 x 84 nm). The pins follow the placement of the registers behind
them, not the bit order, so the neighbours must take each pin position from
the LEF.

===== ======= ===== ===== ===========================
Edge  Ports   Layer Pins  Span along the edge (um)
===== ======= ===== ===== ===========================
West  ing\_   M4    302   5.2 to 187.0
West  ing\_   M6    301   5.2 to 187.0
East  egr\_   M4    457   33.1 to 125.9
East  egr\_   M6    456   33.1 to 125.9
South scan\_  M5    34    5.2 to 63.4
South rst\_   M5    2     63.5 to 63.6
South clk\_   M5    6     63.7 to 64.1
South csr\_   M5    114   237.2 to 296.2
===== ======= ===== ===== ===========================

The engine should put its egr\_ pins within the same 93 um band of its own
west edge, so that the 913 wires between the two blocks run straight across
the channel.

Every output pin is driven by one BUFx4_ASAP7_75t_R, the cell that the
specification's limits give the outside as the driver of every input, so
both directions of a stream see the same strength. The constraints and the
timing models load each output with 4 fF. A top-level wire of a few tens of
microns between the blocks adds a few femtofarads, well inside the cell's
Liberty limit of 184 fF. The flow keeps these buffers as they are through
repair and the ECO, and pads hold on an output path ahead of the buffer, so
a top level that re-times the ports sees the same cell on every output.
This holds for all 970 outputs, the two constant ones (csr_bresp[0] and
csr_rresp[0]) too, whose buffer takes a tie cell. Each input pin drives one
buffer input inside the block.

Power
-----

The block takes VDD and VSS from 24 bumps over its own area, in 6 columns
(x = 25.13, 75.13, 125.13, 175.13, 225.13 and 275.13 um) and 4 rows
(y = 21.12, 71.12, 121.12 and 171.12 um). The pitch is 50 um both ways,
and VDD and VSS alternate like a chessboard with VDD at the lower left, so
the north-west bump is VSS and the north-east one VDD. Each pad is 16 um
square. The top level must place the block so that its 50 um bump array
falls on these points. Release 1.1 as tagged used 18 bumps in 3 rows
(y = 46.12, 96.12 and 146.12 um), and a top level built for that map must
change it.

The LEF gives the supply pins only under these pads. Under each pad lie three
M9 straps of the pad's net (1.4 um wide, running north to south) and three M8
straps beneath them (east to west), and each of them is a pin shape 16 um
long. That makes 36 shapes per net on each layer. The static drop was signed
off with the supply fed at exactly these points, so a bump that moves, or a
grid of the top level that feeds the straps elsewhere, needs a new IR run.
The block routes signals on M1 to M7 only, and M8 and M9 carry only its own
supply mesh.

The specification allows 3% of static drop at 1.25 times full load and 3% in
shift. At full load that is checked as 2.4%. The block's own drop takes the
share below, and the package, the bumps and any grid of the top level have to
fit in the rest. At 1.25 times full load the VDD drop inside the block is
1.25 x 10.9 = 13.6 mV of the 21 mV limit, which leaves 7.4 mV for everything
outside the block on that net, and the VSS drop 1.25 x 9.6 = 12.0 mV, which
leaves 9.0 mV. The worst VDD point is at the descriptor macro, whose power is
the specification's estimate, so a real macro view may move it either way.

========= === ============ ====== ===== ====================== =========
Load      Net Drop         Limit  Share Worst point (um)       Run
========= === ============ ====== ===== ====================== =========
Full load VDD 1.56% (est.) 2.4%   65%   descriptor macro,      run 34
              10.9 mV                   (25.49, 176.26)
Full load VSS 1.37% (est.) 2.4%   57%   clock buffer of SA     run 34
              9.6 mV                    bank 0, beside its
                                        macro,
                                        (261.04, 186.57)
Shift     VDD 0.68% (est.) 3%     23%   descriptor macro,      run 34,
              4.8 mV                    (25.49, 176.26)        shift
Shift     VSS 0.55% (est.) 3%     18%   SA bank 1 macro,       run 34,
              3.9 mV                    (275.94, 144.96)       shift
========= === ============ ====== ===== ====================== =========

The drop rests on the specification's macro power estimates of 3 mW per
fakeram7_64x256, 5 mW per fakeram_256x128 and 2 mW per fakeram7_128x64,
which sign-off takes from ``signoff/afu.limits.toml``, and the worst points
lie at or beside a macro. Each run's power is taken over its own window, which is the 800
back-to-back packets at full load and the 1,400 shift cycles in shift.

Clocks
------

The block's clock trees are built and balanced from its clock pins, so the
top level delivers each clock to its pin and balances its own registers
against the insertion delay below. The Liberty models carry the same delay as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on each clock pin, so
the top level's tree builder can see it. The figures are the clock arrival
at the registers, from the clock tree check of run 34 on the hand-off
parasitics (``clock_tree_MODE_CORNER.log``).

============ ============= ========= ====== ============== ===============
Clock        Frequency     Source    Corner Mean (ps)      Range (ps)
============ ============= ========= ====== ============== ===============
clk_core     1.0625 GHz    NIC PLL,  SS     496.9          404.0 to 532.5
                           core tree FF     290.9          231.6 to 312.7
clk_csr      531.25 MHz    same PLL, SS     399.9          344.2 to 402.9
                           fabric    FF     242.8          210.9 to 244.2
                           tree
clk_test0..3 100 MHz       tester    SS     492.7 to 510.9 404.6 to 541.4
                                     FF     284.9 to 302.7 232.3 to 318.0
============ ============= ========= ====== ============== ===============

The mean is that of the late arrivals, and the range runs from the earliest
early arrival to the latest late one. The eleven macros are left out. In the
functional mode their clock pins see 354.1 to 444.4 ps at SS and 216.4 to
265.6 ps at FF. clk_csr is asynchronous to clk_core inside the block, so the
two need no phase relation at the top level.

In capture all four test clocks pulse together, and a skew between their
pins adds to the hold paths between scan groups. With each pin timed as a
clock of its own, the worst hold slack from one group into another in capture
is +17.4 ps at FF (clk_test1 into clk_test0) and +49.9 ps at SS (clk_test0
into clk_test1). The four test clock pins must therefore arrive within 17 ps
of each other at FF. One source and matched routes to the four pins are the
simplest way to meet that.

Resets
------

Both resets are active low, asserted asynchronously and released inside the
block on their own clock. The clock of a domain must run while its reset is
low, because the control flops reset synchronously.

========== ====================== =============================================
Pin        Minimum length         What it clears
========== ====================== =============================================
rst_core_n 16 clk_core cycles     Every core-side control register, the packets
                                  inside the block and the MBIST result.
                                  ing_tready and egr_tvalid fall at once. The
                                  SA table keeps its contents.
rst_csr_n  8 clk_csr cycles       The AXI4-Lite slave and the access in
                                  progress. The csr\_ ready and valid outputs
                                  fall at once. The core-side registers keep
                                  their values.
========== ====================== =============================================

At power-up, assert both resets, start both clocks and release the resets in
either order once the minimum lengths have passed. The adjacent packet
pipeline and the engine must be reset with rst_core_n, so that they drop
their partial packets together with the block. The assertion reaches the
synchronizers within one clk_core period of the pin (941 ps), and the
handshake outputs follow it within one period plus their port budget. In scan
mode the synchronizers are bypassed, and the tester drives both reset pins
like any other input.

Port budgets and margins
------------------------

A budget is the outside share of the cycle, counted from the mean clock
arrival at the block's registers (about the clock pin plus the mean insertion
delay above), and it holds for both directions of a stream. The margin is the
block's worst slack on the ports of each interface against its budget, with
the hand-off SDC of the corner on the routed block and sign-off's parasitics
(``afu_func_SS.sdc`` for setup and hold at SS, ``afu_func_FF.sdc`` for hold
at FF).

========== ========================= ============= ======== ======== ========
Interface  Ports                     Budget        Setup SS Hold SS  Hold FF
========== ========================= ============= ======== ======== ========
Stream in  ing\_                     376 ps        +36.6    +69.3    +23.2
Stream out egr\_                     424 ps        +38.8    +44.1    +21.2
AXI4-Lite  csr\_                     940 ps of     +39.7    +94.4    +37.1
                                     clk_csr
Scan       scan_in, scan_out         470 ps in     +42.1    +96.2    +44.6
                                     func
========== ========================= ============= ======== ======== ========

Slack is in ps, from ``make handoff-compare`` on the views of run 34. No port
path behind these margins crosses a macro, so none rests on the typical-only
SRAM timing. At SS sign-off's worst path of the whole block starts at
ing_tuser_len[4] (+36.8 ps) and ends at the ingress ready register. The
packet pipeline and the engine must meet their budgets of 376 and 424 ps.

The same target sets these margins beside the worst slack that a sign-off
run gives on the same ports, in every check type. A port path is one that
starts at an input of the interface or ends at one of its outputs. Sign-off's
``sta.tsv`` keeps only the worst path into each end, so an input is seen
there only where its path is the worst one into some register. The figures
are left out when the run's ``report.json`` does not give the hash of this
``final.def``, or when a file is missing. For the full run of run 34:

========== ======== ====== ======== ==================
Interface  Check    Flow   Sign-off Flow less sign-off
========== ======== ====== ======== ==================
stream_in  setup SS +36.6  +36.8    -0.2
stream_in  hold SS  +69.3  +68.8    +0.5
stream_in  hold FF  +23.2  +24.9    -1.7
stream_out setup SS +38.8  +38.0    +0.8
stream_out hold SS  +44.1  +49.2    -5.1
stream_out hold FF  +21.2  +20.9    +0.3
axi4_lite  setup SS +39.7  +39.0    +0.7
axi4_lite  hold SS  +94.4  +93.6    +0.8
axi4_lite  hold FF  +37.1  +36.8    +0.3
scan       setup SS +42.1  +41.2    +0.9
scan       hold SS  +96.2  +95.4    +0.8
scan       hold FF  +44.6  +44.3    +0.3
========== ======== ====== ======== ==================

Ten of the twelve agree within 1 ps, and in the other two the hand-off frame
reads lower than sign-off. Hold at FF gives the smallest margin on the egr\_
ports, +21.2 ps, above the +15 ps that the top level is given. Each output
is driven by a BUFx4_ASAP7_75t_R (see `Pins`_), and the flow pads hold on an
output path ahead of that buffer. Sign-off reads the block's worst hold at FF
as +16.2 ps, on a scan link inside the block
(``u_back_end.u_len_crc.delay_side[142]`` to
``u_fifo.gen_lane[2].first_lane[62]``), the same in every mode. A top level
can lose a few picoseconds of these margins to its own parasitics, so it
must time hold at FF on the egr\_ pins with its own extraction.

Timing models
-------------

The Liberty models ``afu_SS.lib`` and ``afu_FF.lib`` describe cell ``afu`` in
the functional mode. Each is written in a session with only its own corner's
libraries loaded. With both loaded, the FF model would get the SS
clock-to-output delays and hide hold misses at the top level. They are
written from ``constraints/func.sdc`` without its ``set_driving_cell`` line,
which ``scripts/model_sdc.py`` drops at build time. With the driver left in,
every arc would carry the clock port's BUFx4 (about 25 ps on ASAP7), and the
top level would read hold that much too good.

The top level must derate the model like any other cell, at 0.95 early and
1.05 late. The model's setup and hold checks on its inputs already include
the block's derate, but its clock-to-output arcs do not. Without the derate
the outputs read 16 to 39 ps too good, on setup and on hold alike. The
exceptions with ``-to`` are left out of the model, so the arcs from the resets
to the handshake outputs are held to the clock budget instead of the longer
``set_max_delay``. csr_bresp[0] and csr_rresp[0] are tied low and have no arcs.
The models hold no test mode, so scan timing comes from the SDC alone.

We compared the models with the routed block once, on sample ports of each
interface (``make handoff-compare``). Both sides read the functional
constraints in the pin frame, with the port delays counted from the clock pin,
which is how the top level sees the block. That file is
``constraints/func.sdc`` as read in a session where the trees count as not
built, so every port delay is its plain budget, with the clocks propagated.
The routed side is ``final.odb`` with sign-off's
parasitics, and the model side is a one-cell top made of ``afu.lef``,
``afu_CORNER.lib`` and the same drivers and loads. Inputs read about one
insertion delay short at hold in this frame, and outputs at setup, because
the budgets' offset is left out on both sides.

========== ============ ======= ======= ======= ======= ========== =========
Interface  Port         Setup   Setup   Hold FF Hold FF Largest    Without
                        SS      SS      routed  model   difference derate
                        routed  model
========== ============ ======= ======= ======= ======= ========== =========
Stream in  ing_tvalid   +538.1  +538.2  -226.5  -226.6  +0.1       +0.1
Stream in  ing_tdata[0] +633.6  +633.6  -188.2  -188.3  -0.2       -0.2
Stream in  ing_tready   -316.9  -317.7  +339.3  +339.2  -0.8       +39.4
Stream out egr_tready   +537.4  +537.5  -230.5  -230.6  +0.1       +0.1
Stream out egr_tdata[0] -370.3  -371.5  +381.4  +381.3  -1.2       +39.3
Stream out egr_tvalid   -365.6  -366.7  +383.4  +383.4  -1.1       +39.2
AXI4-Lite  csr_awvalid  +810.8  +810.9  -162.4  -162.5  +0.1       +0.1
AXI4-Lite  csr_wdata[0] +927.9  +928.0  -143.5  -143.6  -0.2       -0.2
AXI4-Lite  csr_rdata[0] -270.7  -271.9  +495.1  +494.6  -1.2       +53.5
AXI4-Lite  csr_bvalid   -301.4  -301.9  +462.2  +462.0  -0.9       +55.5
Scan       scan_in[0]   +598.4  +598.5  -199.5  -199.6  -0.2       -0.2
Scan       scan_in[15]  +545.6  +545.8  -184.3  -184.5  +0.2       +0.2
Scan       scan_out[0]  -340.1  -340.9  +388.8  +388.8  -0.8       +36.1
Scan       scan_out[15] -364.7  -365.7  +391.3  +391.2  -1.0       +37.1
========== ============ ======= ======= ======= ======= ========== =========

Slack is in ps, from the comparison of run 34's views. A difference is the
model's slack less the routed one, the largest over setup and hold at SS and
FF. With the derate, the model is within 1.2 ps of the routed block on all
14 ports. Its largest difference is on the safe side on 10 of them and
optimistic on four, by at most 0.2 ps (ing_tvalid, egr_tready, csr_awvalid
and scan_in[15]). None of the sample paths crosses a macro.

Test
----

The block is tested through 16 scan chains in four groups. Group *g* holds
chains 4\ *g* to 4\ *g* + 3 and is clocked by clk_test\ *g*. The chains of
one group must not be joined with those of another at the top level. Chains
0, 1, 2, 8, 9, 10 and 15 invert and the others do not, as the chain file's
count of inversions gives.

===== ===== ========== =========== ============ =====
Chain Group Test clock Scan in     Scan out     Flops
===== ===== ========== =========== ============ =====
0-3   0     clk_test0  scan_in[0]  scan_out[0]  1,055, and 1,054
                       to [3]      to [3]       on chain 3
4-7   1     clk_test1  scan_in[4]  scan_out[4]  1,056
                       to [7]      to [7]
8-11  2     clk_test2  scan_in[8]  scan_out[8]  1,045, and 1,042
                       to [11]     to [11]      on chain 11
12-15 3     clk_test3  scan_in[12] scan_out[12] 1,056, and 1,055
                       to [15]     to [15]      on chain 15
===== ===== ========== =========== ============ =====

The tester enters test mode in this order:

1. Hold clk_core and clk_csr low. The test modes are timed with both at 0.
2. Set scan_mode to 1. The group muxes then select the test clocks, and the
   reset synchronizers are bypassed.
3. Set scan_en to 1 and shift. It takes 1,056 cycles to load every chain.
4. Set scan_en to 0 and give one pulse on all four test clocks together to
   capture.

scan_en also opens every clock gate. It is held by case analysis in both test
modes and not timed as a signal, so it must change only while the test
clocks are low.

============ ========================================= =========================
Mode         Test clocks (10 ns period, high 5 ns)     Pins
============ ========================================= =========================
Shift        clk_test\ *g* rises at 2.5\ *g* ns         scan_mode 1, scan_en 1
Capture      all four rise at 0 ns                     scan_mode 1, scan_en 0
============ ========================================= =========================

The shift stagger keeps each edge to about a quarter of the flops, which
spreads the shift current. Timed from the rising edge of a chain's own test
clock at its registers (the pin plus the insertion delay in `Clocks`_), the
tester may change scan_in from 0 to 4 ns after the edge, and scan_out is valid
from 6 ns after the edge until the next one. The other inputs and outputs
have a budget of 1 ns against clk_test0 in shift and 4 ns in capture.
``afu_scan_test.json`` gives these windows for each chain, read from the
shift and capture constraints in the pin frame (see `Timing models`_).

MBIST
-----

MBIST runs March C- on all eleven macros at once, on clk_core, and is
started and read through the CSRs:

1. Set CONTROL.INGRESS_CLOSE (0x004, bit 0) and wait until STATUS.QUIET
   (0x008, bit 0) reads 1.
2. Write 1 to MBIST_CONTROL (0x00C). The write returns SLVERR and starts
   nothing if the block is not quiet or a run is busy.
3. Poll STATUS until MBIST_DONE (bit 2) is set. A run takes about 2,600
   clk_core cycles (2.4 us), and MBIST_BUSY (bit 1) is set meanwhile.
4. Read MBIST_PASS (STATUS bit 3) and, on a fail, MBIST_FAIL (0x010). Its bits
   0 to 7 are the FIFO macros, 8 and 9 the SA banks and 10 the descriptor
   macro.
5. Write every SA entry that is in use again, since the run leaves all
   macros at zero, and clear INGRESS_CLOSE.

A core reset clears the result, and SA_COMMAND returns SLVERR while a run is
busy. MBIST passes on the final netlist in sign-off's gate simulation of run
27.

Spare cells
-----------

The layout carries clusters of spare cells for metal-only changes, one on each
point of a 30 um grid and more over the control logic (the SA table, the
descriptor queue, the packet set-up and the CSR units). They take 1% of the
standard-cell area, which makes 58 clusters on the layout of release 1.1
(1,044 cells, 116.7 um2 or 0.92% of the cell area, run 27). Each cluster holds these RVT cells:

=================== ===== ==================================================
Cell                Count What a change can build from it
=================== ===== ==================================================
NAND2x1, NOR2x1     2, 2  two-input gates, and AND or OR with an inverter
INVx1, INVx3        2, 1  inversions, and the select complement of the mux
BUFx2, BUFx4        1, 1  a buffer on a long or loaded net
AO22x1              1     a 2:1 mux (A1 and B1 the data, A2 the select, B2
                          its complement), since ASAP7 has no MUX2
AOI21x1, OAI21x1    1, 1  an enable or a clear on a gate output
AOI22x1, OAI22x1    1, 1  an inverting 2:1 mux, and its OR-AND form
DFFHQNx1            2     a register, without scan or reset, output QN
TIELOx1             1     the 0 on every input of the cluster
TIEHIx1             1     an open constant 1 for the change
=================== ===== ==================================================

Every input of a cluster is tied low through its TIELOx1 (net
``spare_N_low``), and every output is open. To use a cell, a change lifts its
inputs off that net, wires them to the new signals and takes the output to its
loads, all in metal. The spare flops have their clocks tied too. A flop that is
put into use must get its clock from a leaf net of the tree nearby. It then
lies outside the scan chains and needs its hold checked at FF. Cells are
never moved or swapped in such a change, so every spare stays RVT at the
drive it has.

The cells are named ``spare_N_KIND_K``, such as ``spare_12_nand2_1``, and
``afu_spares.csv`` lists each with its cell, the lower left corner of its
place in um, its orientation and its tie net. They are fixed in the layout,
so a change that uses them keeps the base layers as they are.

Release 2.0 (1,250 MHz)
-----------------------

Release 2.0 runs clk_core at 1.25 GHz (800 ps), so that one block serves a
400G port. *Interface of smaltite-afu* ("Rates and latency") lists the frames
that it carries at line rate. It takes release 1.3's place at the top level with
the same outline, pins and pin order, which sign-off's frozen check holds
against release 1.3's final DEF. For the top level:

* clk_core is 800 ps, with 30 ps of setup and 8 ps of hold uncertainty.
  clk_csr stays at 1,882 ps on the fabric's own tree.
* The stream budgets keep their share of the period: the packet pipeline
  gets 320 ps (ing\_, against 376 ps) and the engine 360 ps (egr\_, against
  424 ps), counted from the mean clock arrival as before. Both neighbours
  lose 56 and 64 ps of their own cycle, and the new budgets must be agreed
  at the top level. csr\_ keeps 940 ps of clk_csr.
* A reset assertion reaches the synchronizers within one clk_core period of
  the pin, now 800 ps.
* The outline (301.428 x 192.24 um), the pins, their layers and their order
  are release 1.3's. The LEF abstract is the same file as release 1.3's, byte for byte, and so are the 24 bump pads (run 41).
* The Liberty views, the netlist, the SPEF, the GDS and the SDC are new.
  The clock insertion at SS is 508 to 511 ps on average in each group (release
  1.3: 497 ps), with 45 to 55 ps of skew, and 296 to 302 ps at FF. The port
  margins in the hand-off frame are +42.2 ps (stream in) and +39.2 ps (stream
  out) for setup at SS, +22.9 and +24.3 ps for hold at FF, and the worst hold
  between scan groups in capture at FF is +20.4 ps (``make handoff-compare``,
  run 41).
* The spare cells are new: 32 small clusters on the 30 um grid and over the
  control units, and 33 large ones over the set-up unit and the SA table
  (``afu_spares.csv``). They are RVT and x1, so a change on the SA table's
  forward loop cannot be closed from them at 800 ps.
* At 400G line rate the block has 5% more packet starts than smallest
  packets. SA commands skip starts (one for a read, two for a write), so
  software must keep SA reads plus twice the SA writes at most 29.6 per us
  (*Interface of smaltite-afu*, "SA table access", measured in run 43).
  Through the AXI4-Lite port at 531.25 MHz only KEEP_SEQ writes can come
  that often, and they must be at least 36 clk_csr cycles apart. Above the
  budget the FIFO's slack fills and the ingress is held back until the
  commands ease.
* Release 2.0 also meets release 1.3's 1,062.5 MHz limits (run 41,
  ``afu.1062``): its setup at SS is +57.4 ps there (the AXI4-Lite outputs, whose
  clk_csr budget is the same in both grades), its hold at FF +18.1 ps, and the
  bench, coverage, mutants and gate simulation pass at 941 ps. So it can replace release 1.3 on the 200G
  ports too, with the same views.

The tables above this section are release 1.2's (run 34), for the views of
releases 1.2 and 1.3.

Release 2.0.1 is release 2.0's layout, signed off at 1,250 MHz (run 45). Its
hand-off views are written again by its release run from the same database,
and its LEF abstract, pins and bump pads are release 2.0's and release 1.3's.
What changes for the top level is what sign-off now measures at 800 ps: the
block draws 77.4 mW in its standard cells and 82.5 mW in its macros (est.) at
full load, and the static drop is 1.85% on VDD and 1.61% on VSS.

Release 2.1 keeps a returned FIFO row until the back end takes it (*Plan of
smaltite-afu*, "FIFO") and is laid out anew with the same flow, in release
1.3's outline, pins and pin order (sign-off's frozen check, run 47). For the
top level:

* No port or register changes. Transmit packets that grow by a beat leave at
  n + 1 cycles in a back-to-back stream, and an egr_tready stall of k cycles
  costs the packets behind it k cycles, so the engine sees fewer idle cycles
  between packets than with release 2.0. The rate rule and its two
  exceptions are in *Interface of smaltite-afu*, "Rates and latency".
* The Liberty views, the netlist, the SPEF, the GDS and the spare cells
  (72 clusters, 33 of them large, ``afu_spares.csv``) are new. The LEF abstract is written anew from the new database. Its outline, pins and pin order are release 1.3's (sign-off's frozen check), and it was not compared byte for byte with release 2.0's.
* The port margins in the hand-off frame are +33.6 and +21.1 ps for the stream inputs (setup at SS, hold at FF), +18.6 and +20.0 ps for the stream outputs, +38.7 and +42.5 ps for AXI4-Lite and +40.8 and +22.6 ps for scan, with +19.3 ps of hold between scan groups in capture at FF
  (``make handoff-compare``, run 47).
* At full load the standard cells draw 73.8 mW and the macros 82.2 mW
  (est.), with a static drop of 1.86% on VDD and 1.64% on VSS.
* Against release 1.3's 1,062.5 MHz limits (``afu.1062``) setup at SS is
  +37.6 ps (the AXI4-Lite outputs) and hold at FF +15.8 ps, and the bench,
  coverage, mutants and gate simulation pass at 941 ps.

Release 1.3 (the sequence-number stop)
--------------------------------------

Release 1.3 changes one rule of *Interface of smaltite-afu* ("Security
association entry"): a transmit packet that finds its entry at the last
number that its header can carry is bypassed and flagged, and the entry stays
there until software writes it without KEEP_SEQ. It is built as an ECO on
release 1.2's routed database (``flow/seq_stop.tcl``), with new cells in free
sites and every cell of release 1.2 in its place. For the top level:

* The outline, the LEF abstract (the same file), the pins and their order,
  the bump pads and the clock tree are release 1.2's.
* The Liberty views, the netlist, the SPEF and the GDS are new, since 251
  cells are added between the set-up unit and the SA table and 692 nets are
  routed again (run 36).
* No port or register changes. Software must rewrite an entry before it
  stops, or it sees its packets flagged and counted in ERROR_PACKETS, and it
  must change an entry's format only by a write without KEEP_SEQ.
* The ECO uses none of the spare clusters, so all 58 (1,044 cells) are left
  for the next change, as ``afu_spares.csv`` lists them.

The tables on this page are release 1.2's (run 34). Release 1.3's views
(run 36, ``make handoff`` on ``build/afu_seq_stop``) are the same files, and
its tables from ``scripts/handoff_tables.py`` differ from them only as
follows:

* The DEF, GDS, database and SPEF are 0.2 to 4% larger.
* Clock insertion moves by 0.3 ps at most.
* Port margins in the hand-off frame move by 0.2 ps at most, except setup at
  SS on the scan outputs, +35.1 ps against +42.1 ps, since the ECO loads
  the output of ``peek_entry[121]``, which drives ``scan_out[7]``.
* The worst hold between scan groups in capture at FF is +19.3 ps, against
  +17.4 ps.

Hand-off views
--------------

``make handoff`` writes the views into ``build/afu/handoff/`` from the final
database and checks them as it goes. The layout views are copies of the final
files, so a later run of the flow leaves a hand-off unchanged until it is made
again. Sizes are those of run 27.

===================== ======================== ========= ===================================
View                  Files                    Size      Use and origin
===================== ======================== ========= ===================================
Routed database       ``afu.odb``,             360.3 MB, Copies of ``final.odb`` and
                      ``afu.def``              181.5 MB  ``final.def``
Layout                ``afu.gds``              192.0 MB  ``final.gds``, streamed with the
                                                         PDK's cell layouts merged in
Netlist               ``afu.v``                41.1 MB   Scan-inserted netlist,
                                                         ``final.v``
Netlist with supplies ``afu_pg.v``             61.8 MB   For LVS at the top level. VDD and
                                                         VSS on every instance, macros,
                                                         taps and fill included
Physical abstract     ``afu.lef``              271.4 kB  Pins, supply pins under the bumps,
                                                         M1 to M9 blocked
Parasitics            ``afu_SS.spef``,         211.3 MB  Sign-off's extraction of the full
                      ``afu_FF.spef``          each      run
Timing abstract       ``afu_SS.lib``,          4.2 MB    Written one corner a session, from
                      ``afu_FF.lib``           each      the SDC without its driving cell
Constraints           ``afu_MODE_SS.sdc``,     0.50 to   func, shift, capture and mbist, as
                      ``afu_MODE_FF.sdc``      0.51 MB   the timer read them at each corner
                                               each
Chains and groups     ``afu_scan_chains.json`` 2.8 MB    Every chain, its pins, group, test
                                                         clock and flop order
Tester timing         ``afu_scan_test.json``   11.0 kB   Clocks, pin states and pin windows
                                                         of shift and capture, per chain
Spare cells           ``afu_spares.csv``       68.7 kB   Every spare cell, its place and tie
                                                         net (`Spare cells`_)
IR maps               ``ir/afu_full_NET.png``, 42 to     Static drop of sign-off's runs
                      ``ir/afu_shift_NET.png`` 93 kB,    ``afu`` and ``afu.shift``
                      and their voltage CSV    41.1 MB
===================== ======================== ========= ===================================

The GDS comes from ``flow/stream.py``, which reads the final DEF with the
platform's layer map and fills every cell from the PDK's GDS. It is written
without dates, so the same layout always streams to the same file.
``scripts/check_gds.py`` reads the file record by record and fails unless
``afu`` is the only top cell, every master of the DEF but the fakerams is
there with a layout, and every BGNLIB and BGNSTR record has a zero date. The three fakerams have no
layout in the PDK. The GDS names them in its references without defining
them, so the top level's merge must supply those cells or treat them as
black boxes.

``scripts/check_pg_netlist.py`` matches ``afu_pg.v`` with the DEF instance by
instance (841,102 in run 27, 11 of them macros) and fails on any instance
without both VDD and VSS.

The parasitics are sign-off's own extraction (``parasitics/SS.spef`` and
``FF.spef`` of the full run) when that run read this final DEF, as its
``report.json`` shows by the file's hash. Otherwise the flow's own extraction
of the final database is taken, and the target prints which one it used.
ASAP7's extraction rules hold a single RC model, so the SS and FF files carry
the same wires either way. The timing models are timed on these files.

The SDC files are the constraints as the timer read them on the final
database, one file for each mode and corner. Every port delay is written as a
number, the budget moved by the mean clock arrival of that corner, so the SS
files hold for setup and hold at SS and the FF files for hold at FF, and
neither is right at the other corner. Each corner is read in a session of its
own with that corner's SPEF read before the constraints, as sign-off reads
them. The files need nothing from the sign-off installation or the budget
procedures of ``constraints/``. ``flow/sdc_check.tcl`` proves that. It reads
all eight on the hand-off netlist in a session that has never loaded sign-off's
SDC procedures, and it fails on any mention of them or of the budget
procedures, any error or any constraint that matches nothing.

The chain file is described in *Project checks of the afu layout*, section
"Scan chain definitions", and is checked as it is written.
``scripts/scan_test.py`` derives the tester's file from it and from the shift
and capture SDC.

Each IR map shows the static drop on one supply net, from sign-off's
``ir/NET.voltage.csv``. A pixel is 0.5 um and shows the worst pin inside it.
The colour runs from blue at no drop to red at 21 mV (3% of the 0.7 V
supply), as on the bar along the foot, and the macros stay dark grey. A run
whose ``report.json`` gives another hash for the final DEF fails the target,
since its voltages belong to another layout.

Every hand-off check fails on its own bad input in ``make
check-scripts-fail`` (``handoff-checks-fail``, with its cases in
``tests/cases/``).

Regenerating the figures
------------------------

On a new layout, run ``make handoff`` and ``make handoff-compare`` after the
sign-off runs, and ``make clock-tree`` with ``CLOCK_SPEF`` on the hand-off
parasitics. ``make signoff`` runs all of these but the comparison. ``make
handoff-tables`` then prints every table of this page from the build, and the
comparison tables are also kept in
``build/afu/handoff_work/compare/tables.rst``. The comparison with sign-off
takes the full run, and ``COMPARE_REPORT`` can name the ``report.json`` of
another run of the same layout. ``make handoff-compare-signoff`` prints that
table again from the routed logs of the last comparison.

Not checked
-----------

* The fakerams have no layout and no device netlist, so the GDS and the LVS
  netlist carry them as empty cells, and their timing and power are
  estimates.
* The models cover the functional mode only. The mbist mode, which times the
  controller's paths into the macros, is not modelled, and neither are shift
  and capture.
* The comparison covers 14 sample ports, not every port.
* The capture skew of 19 ps between the test clock pins is the block's own
  hold slack. It was not run in a top level.
* Hold at FF on the egr\_ pins (+12.9 ps in the hand-off frame) has not been
  timed with a top level's parasitics.

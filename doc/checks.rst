Project checks of the afu layout
================================

afu has full scan in four groups. Group g holds byte lane g of every datapath
register and a share of the control registers, and every clk_csr register is
in group 3. Each group has four chains, so chain 4g+c runs from
``scan_in[4g+c]`` to ``scan_out[4g+c]`` and shifts on ``clk_test<g>``. The
test clocks are staggered by a quarter period. Sign-off measures timing,
power, IR drop and the layout, but it does not trace the chains or judge the
figures below, so we check those with short scripts of our own. Each script
prints its figures, ends with a line that says PASS or FAIL, and exits
non-zero on a FAIL. A missing database, report or figure is a FAIL.

Checks
------

Every check reads ``CHECK_DB`` (default ``build/afu/placed.odb``) or
``CHECK_NETLIST`` (default ``build/afu/placed.v``). Set them to the clock
tree or final files as those stages land. ``make project-checks`` runs the
eight that need only the layout. reset-x-rtl, reset-gates, egress-skid and
mbist-stuck-bit need only the sources and run in ``make ci``.

================== ======================================== =================================
Target             Judges                                   Limit
================== ======================================== =================================
scan-chains        chain lengths, groups and last flops     2% from shortest to longest chain
cell-usage         SLVT cells by count and by area          28% of standard cells
                   hold repair buffers (``hold*``)          8% of standard-cell area
                   cells, taps and macros over the core     ``UTILIZATION_MAX`` (60%)
clock-tree         slew at every clock tree pin, in each    ``set_max_transition
                   mode at the SS and FF corners            -clock_path`` of the mode's SDC,
                                                            else 60 ps
idle-power         standard-cell power with no traffic      15% of the workload's
shift-ir           static drop of the shift power run       3% of the supply
scan-flush         a flush through all 16 chains            no mismatch
scan-capture       shift, capture and shift again, with     every flop at its shifted value,
                   scan_en switched between test clock      captured changes in every group,
                   pulses                                   unload equal to the capture
spare-cells        spare inputs on their own tie cells,     every spare
                   outputs open and placement fixed, with
                   the list in ``spares.csv``
placed-cells       standard cells, without macros, taps,    83,000 plus or minus 10%
                   end caps, fill, decap and spares
reset-x            control outputs and macro enables after  no X or Z
                   reset, from an all-X start (netlist);
                   ``reset-x-rtl`` runs it on the RTL
reset-gates        gate enables and gated registers in      root gates open, stage gates
                   every core reset, every gate in shift    closed, registers at zero;
                   (RTL)                                    every gate open in shift
egress-skid        afu_egress alone under every             no beat lost, repeated or
                   12-cycle egr_tready pattern and random   changed, and one beat a cycle
                   ones (RTL)                               while egr_tready is high
egress-rate-test   egress cycles per packet back to back,   n + 1 cycles for n input beats,
                   frames at 200G line rate, egr_tready     no frame held back, a stall of k
                   stalls of k = 1 to 4 cycles (RTL, 941    cycles costs k; every packet as
                   ps; ``egress-rate-test-fail``: the FIFO  the model predicts
                   of before 56d8f23)
sram-models        write, overwrite, hold and a write with  no mismatch
                   ``ce_in`` low, on the three macro models
mbist-stuck-bit    +test=mbist on the RTL with one bit of   the bench fails on the MBIST
                   the descriptor macro stuck at 0          status alone, MBIST_FAIL 0x400
eco-case           the ECO stage on a copy of the final     no other cell moved, every scene
                   layout that misses setup and hold        met after the ECO
================== ======================================== =================================

Standard cells exclude macros, taps, fill and decap. The SLVT share is
held to 28% by count and by area alike, because the leakage budget is
written as a share of cells.

Scan chain definitions
----------------------

``make scan-chains`` writes ``build/afu/scan_chains.json`` from the database
and then checks it. The writer follows each chain from its ``scan_in`` port
through SI and QN, and through any buffers and inverters that repair added,
to its ``scan_out`` port. It also traces every flop's clock pin back to the
test clock ports. The file is the hand-off view of the chains:

=============== ===========================================================
Key             Contents
=============== ===========================================================
``scan_flops``  number of scan flops in the database
``problems``    chains that fork, stop or loop, as the writer found them
``chains``      one entry a chain, in index order
``chain``       index 0 to 15
``group``       scan group, index / 4
``scan_in``     input port, for example ``scan_in[5]``
``scan_out``    output port that the chain reaches, empty if none
``test_clock``  ``clk_test<group>``
``length``      number of flops
``inversions``  QN outputs and inverters from ``scan_in`` to ``scan_out``
``flops``       flops from ``scan_in`` to ``scan_out``, each with its
                ``name``, ``master``, the ``test_clocks`` that reach its
                clock pin and the clock ``muxes`` they pass
=============== ===========================================================

The checker fails a chain that has a flop clocked by another group's test
clock or by no clock mux, a flop on two chains, a scan flop on no chain, or a
last flop that is a synchronizer's first stage (``*.sync_stage1*`` or
``*reset_stage1*``). Such a flop would make the crossings check fail after
layout.

Clock tree
----------

``make clock-tree`` runs each mode (func, shift, capture, mbist) at the SS and
FF corners with propagated clocks. It prints the insertion delay and skew of
each scan group's registers, on the clock that the mode gives them, and of
its macros on a separate line, since the tree may clock the macros early or
late on purpose. In func and mbist the clk_csr registers of group 3 are shown
apart from its clk_core registers. The latency counts from the clock's rising
edge at its port, so the staggered shift clocks compare directly.

The slew is read at every pin of the tree, from the clock ports through
buffers, inverters, muxes and clock gates to the clock pins of registers and
macros. Parasitics are estimated from the placement with clock wires on M5
unless ``CLOCK_SPEF`` names extracted files (``CORNER`` in the name stands for
SS or FF). A database without a tree fails with its own message.

Placed cells
------------

``make placed-cells`` counts the standard cells of a database or DEF by the
LEF class of each master, leaving out macros, taps, end caps, fill and decap.
On run 13 it gives 99,582, the same as sign-off's placed_cells. The plan and
the band (``PLACED_CELLS_PLAN``, ``PLACED_CELLS_BAND``) are derived in *Plan of
smaltite-afu*, "Planned size" for release 1.0 (100,000) and "Planned size
of release 1.1" for the present RTL (83,000). The plan is for the routed
layout, so the figure that counts is the one on ``final.odb`` or
``final.def``. A placed database has no clock trees or hold buffers yet: in
run 13 it held 92,611 cells against 99,582 routed, and in run 25 70,787
against 83,438.

The spare cells are counted on a line of their own and left out of the figure,
because the plan is for the design's own logic. Sign-off's placed_cells counts
them with the rest, so its figure is higher by the number of spares (1,314 on
the placed database of commit dea6139 with the spares added).

Spare cells
-----------

``make spare-cells`` takes every instance named ``spare_*`` and fails unless
each input hangs on a net driven by a spare tie cell, no output reaches a cell
or port outside the spares, and every spare is FIRM or LOCKED. A database
without spares fails too. It prints the count of each cell and the share of
the standard-cell area, and writes the list to ``SPARES_LIST`` (default
``build/afu/spares.csv``). The hand-off writes ``afu_spares.csv`` through
the same check on ``final.odb``.

The clusters are counted by size, which tells the grid's small clusters from
the large ones over the set-up unit and the SA table. Two more columns count
the spares of each cell that lie within ``SPARE_REACH`` (30 um) of a named
cell of ``u_back_end.u_setup`` and of ``u_back_end.u_sa_table``, measured
centre to centre along x and y. These columns are reported only, and the
counts that a change needs are set in *Plan of smaltite-afu*, "Spare cells of
release 2.0".

Power and IR
------------

The idle ratio compares the standard-cell power (``power_mw`` less
``macro_power_mw`` and ``pad_power_mw``) of two sign-off runs, the workload
run in ``build/signoff/afu`` and a run on ``test=idle`` in
``build/signoff/afu.idle``. The shift IR check reads ``ir_drop_pct`` of a
run on ``test=shift`` in shift mode (``build/signoff/afu.shift``). The
variant runs are started by ``make idle-power-run`` and ``make shift-ir-run``,
which pass ``-D workload=...`` and ``-D power_mode=...``. ``signoff/afu.toml``
sets both under ``[vars]`` (``test=workload`` and ``func``), and ``[power]``
reads its ``workload`` and ``mode`` from them.

Each run is measured over its own window, whose ends are figures that the
bench prints. The workload window is the 800 back-to-back packets
(``load_start_ns`` to ``load_end_ns``), the idle window the 2,000 quiet
cycles (``idle_start_ns`` to ``idle_end_ns``) and the shift window the 1,400
shift cycles (``shift_start_ns`` to ``shift_end_ns``). They reach
``[power] from_ns`` and ``to_ns`` through the vars ``power_from`` and
``power_to``. Averaged over the whole runs, reset and SA set-up diluted the
full load to under a third of its peak (run 11).

Scan flush
----------

``make scan-flush`` simulates the netlist four-state with the PDK's RVT cell
models, read in place. It writes small wrappers for the LVT and SLVT names and
for the tap cell into ``build/afu/scan_flush``, along with the chain lengths
and inversions traced from the netlist itself. The testbench
(``tests/scan_flush/scan_flush_tb.sv``) holds ``scan_mode`` and ``scan_en``
at 1, runs the four staggered test clocks at 10 ns, and drives a random bit
into every ``scan_in`` on each falling edge of its group's clock. After
rising edge n, ``scan_out`` of a chain of L flops must show the bit driven
before edge n - L + 1, inverted once for every inversion on the chain. Every
chain is checked for 200 shifts beyond the longest chain.

Scan capture
------------

``make scan-capture`` runs a load, one capture and an unload on the netlist,
with the cell models and wrappers of the scan flush. Besides the chain
lengths, ``scripts/netlist_chains.py --flops`` writes an include that names
every scan flop in chain order, with the inversions from ``scan_in`` to its
SI and the number of clock gates between its clock pin and the clock mux
(none, a root gate, or a root and a stage gate). The include also has a task
that fills every macro word and read output with random data, because the
macros are not on the chains and the read registers would otherwise capture
X. The functional
inputs hold random values, the resets are released and scan_mode is 1.

A tester cycle is 10 ns. In a shift cycle the four test clocks rise at 0,
2.5, 5 and 7.5 ns and stay high for 5 ns, and in the capture cycle all four
pulse together at 0 ns. The run goes as follows:

#. The load shifts random bits into all 16 chains for as many cycles as the
   longest chain has flops.
#. scan_en falls ``SCAN_EN_FALL`` ps after the start of the last load cycle,
   by default 15,000, which is 5 ns into the cycle after it. That cycle has no
   rising edge.
#. At the end of that cycle the QN of every scan flop is read by its
   hierarchical name and compared with the bit that the load put there.
   Every flop must hold it.
#. After the macros are filled, one capture cycle runs. The captured QN of
   every flop is recorded, and each group must have flops that changed and
   none that are unknown.
#. scan_en rises 5 ns into the next cycle, again with no edge in it, and the
   unload shifts for as many cycles as the longest chain. Each bit on
   ``scan_out`` must equal the recorded state of its flop, through the
   inversions after its QN.

The load line of each group splits the flops that are off by their clock
gates and counts those that hold the value of the shift before, which is
what a flop that missed the last edge shows. On ``final.v`` of release 1.1
the run passes in about 10 s:

========= ======= ========= =========== ============ ================
Group     Flops   Ungated   Root gate   Stage gate   Changed by the
                            only                     capture
========= ======= ========= =========== ============ ================
0         4,219   130       218         3,871        1,146
1         4,224   404       489         3,331        1,143
2         4,177   207       468         3,502        1,179
3         4,223   320       399         3,504        1,349
========= ======= ========= =========== ============ ================

With ``SCAN_EN_FALL=4000``, scan_en falls between the pulses of groups 1 and
2 in the last load cycle, the case of row 29 of *Design review of
smaltite-afu*. Groups 0 and 1 still load correctly. Groups 2 and 3 have 2,228
and 2,264 flops off their shifted value, about half of every class:

========= ============== ============= ============== ==================
Group     Ungated        Root gate     Stage gate     At the value of
                         only                         the shift before
========= ============== ============= ============== ==================
2         101 of 207     245 of 468    1,882 of       1,564 of 2,228
                                       3,502
3         164 of 320     241 of 399    1,859 of       1,461 of 2,264
                                       3,504
========= ============== ============= ============== ==================

The ungated flops fail as often as the gated ones. Their SE pins see scan_en
low at the 5 and 7.5 ns edges, so they take their functional data in place of
the chain's. The gates add the flops that miss the edge, which is why more of
the wrong flops hold the value of the shift before than the half that chance
would give. Either way the load is lost, so the rule of *Plan of
smaltite-afu*, section "Scan", that scan_en changes only in a tester cycle
with no test clock pulse, covers the SE pins as well as the gates.

The run needs a netlist of a full layout, so it runs in ``make signoff`` on
``final.v``. ``make check-scripts-fail`` runs it on
``tests/cases/scan_capture_small.v``, four flops a chain with an ungated flop
whose D is its SI inverted, a flop under an open root gate that toggles on
capture, and two under a closed stage gate. That netlist must pass with the
default timing and fail with ``SCAN_EN_FALL=4000``.

MBIST with a stuck bit
----------------------

+test=mbist checks only that every macro passes, so a compare that never
fails would pass it too (*Plan of smaltite-afu*, section "MBIST"). ``make
mbist-stuck-bit`` runs the locked testbench's +test=mbist on the RTL with
``tests/cases/fakeram7_128x64_stuck_bit.v`` in place of the descriptor
macro's model. In the copy, bit 63 of word 5 always reads 0. That bit is
reserved in the descriptor and always written 0, so no packet can show the
fault, and only the memory test, which writes ones, can find it.

The target passes only if the bench fails with exactly its two MBIST errors:
STATUS without MBIST_PASS after the run, and MBIST_FAIL reading 0x400, the
bit of the descriptor macro (``MBIST_STUCK_FAIL``). On the RTL of release 1.1
it prints, in under a second:

.. code-block:: text

   BENCH ERROR at 6117.741 ns: STATUS 00000004 after the run, expected done, pass and not busy
   BENCH ERROR at 6138.443 ns: register 0010 reads 00000400, expected 00000000
   BENCH FAIL: 2 errors in test mbist
   mbist stuck bit: PASS, the bench fails on the MBIST status alone, MBIST_FAIL 00000400

With the unmodified model the bench passes and the target fails, which
``make check-scripts-fail`` requires. ``MBIST_STUCK_MACRO`` and
``MBIST_STUCK_MODEL`` choose another model. The SA and FIFO models are each
shared by several macros, so a stuck bit in one of them fails every macro of
that kind.

Four-state reset
----------------

``make reset-x`` starts the netlist with every flop and macro output unknown
and checks that the block leaves reset with defined control outputs. It uses
the PDK's cell models and the wrappers of the scan flush. ``make
reset-x-rtl`` runs the same testbench (``tests/reset_x/reset_x_tb.sv``) on
the RTL, with the cell models for the gates and muxes that the RTL
instantiates. Both clocks run from time zero. rst_core_n is held low for 16
clk_core cycles and rst_csr_n for 8 clk_csr cycles, the specification's
minimum lengths, and each is then released in mid-cycle. The inputs stay idle
and defined, with scan_mode and scan_en at 0 and the egress and AXI4-Lite
sinks ready.

After its release, each domain is sampled on every falling edge of its clock
for 3,000 clk_core or 1,500 clk_csr cycles, and any X or Z fails:

========= ================================================================
Clock     Signals
========= ================================================================
clk_core  ing_tready, egr_tvalid, egr_tlast, and ``ce_in`` and ``we_in``
          of all 11 macros
clk_csr   csr_awready, csr_wready, csr_bvalid, csr_bresp, csr_arready,
          csr_rvalid, csr_rresp
========= ================================================================

The macro pins are read by a probe bound into each fakeram model, so the same
testbench serves both the RTL and the netlist. The run also fails if it finds
fewer than 11 macros, or if egr_tdata is already defined before the first
clock edge, which would mean that the simulation did not start from X.

On the RTL of run 13 the check failed. Three outputs stayed unknown until the
first transfer that loaded them: egr_tlast (``out_side.last`` of afu_egress,
loaded with each egress beat) and csr_bresp and csr_rresp (``answer_error``
of afu_csr_bridge, loaded with each answer). The specification gives the
egress outputs no meaning while egr_tvalid is low, and AXI4-Lite reads a
response only with its valid, but a neighbour simulated at gate level would
still see the X. Both registers now have a reset. The runs below are at
commit 4440930 (before the fix) and at the commit that added the resets:

============================================= ============ =====================
Run                                           RTL          Result
============================================= ============ =====================
``make reset-x-rtl``                          4440930      FAIL, egr_tlast,
                                                           csr_bresp, csr_rresp
                                                           unknown from cycle 1
``make reset-x`` on ``final.v`` of run 13     4440930      FAIL, the same three
``make reset-x-rtl``                          with resets  PASS, 0 of 32 signals
                                                           unknown (0.4 s)
The run-13 netlist with                       4440930      FAIL, csr_bvalid
``tests/cases/reset_x_unreset_bvalid.sed``                 unknown from cycle 2
============================================= ============ =====================

The sed script ties the D pin of ``u_csr.bvalid`` to its own QN on a copy of
the netlist, so that the flop keeps its start value. It needs a netlist of a
full layout, so it is not one of the bad inputs below.

Clock gates in a core reset and in shift
----------------------------------------

Every functional root gate is forced open during a core reset by
``reset_active``, a register of the synchronized reset on the ungated clock.
Without it a gate that is closed when the reset comes keeps the reset from
the flops behind it. The main testbench passes with or without this term,
because no gated register holds visible state when its gate closes
(*Design review of smaltite-afu*, row 15). ``make reset-gates`` therefore
runs the testbench on the RTL with the checkers of
``tests/reset_gates/reset_gate_checks.sv`` bound into it. Sign-off refuses a
bench that binds into the design, so these runs are not in ``design.json``.

Below the root gates, 53 stage gates load the wide datapath registers of the
units (*Plan of smaltite-afu*, section "Stage gates"), 4 more the egress skid
entry and 15 the stages of afu_len_crc. Only registers
without a reset sit behind them, so they need not open in a core reset. Their
enables are made of control registers that the reset clears, so they close
soon after the reset asserts, and a stage gate that stays open in a reset
reads a port or a register without one. In shift, scan_en opens every gate,
root or stage, and a gate that kept an edge from its flops would cut the
chains through them.

One checker is bound into every gate and one into each of the 8 units, 92 in
all. Each prints how many edges or releases it judged, and a run fails unless
all 92 print a number above zero, so a bind that misses its target cannot
pass unseen. A gate checker tells a root gate from a stage gate by its
instance name, since the root gates are the ``u_clock_gate_*`` instances of
afu itself.

The runs are reset_core, reset_both and shift, each of which also begins with
the power-up reset. In every core reset the checkers require that:

* the enable of each of the 12 root gates is 1 at every clock edge from the
  second edge after rst_n falls up to the release edge (the first edge is
  left out because ``reset_active`` is a register);
* the enable of each stage gate is 0 at every clock edge from the third edge
  after rst_n falls up to the release edge (the FIFO read gates take a
  register of the macro enables, which clears one edge after the rest);
* the control registers of the gated domains are zero 10 ps after rst_n
  rises.

In the shift run every gate's output must be high 10 ps after each rising
edge at its input while scan_en is 1, and every gate must have been judged
there at least once.

================ ================ ===============================================
Domain           Unit             Registers
================ ================ ===============================================
front            afu_parser       s1_valid, s2_valid, want_second, second_ready,
                                  desc_push
fifo             afu_fifo         first_valid, first_last, write_row, read_row,
                                  holding and reading of each bank,
                                  second_valid, room
fifo             afu_desc_queue   staged_valid, write_ptr, read_ptr, in_flight,
                                  head_valid, next_valid, status_write_ptr,
                                  status_read_ptr, room
fifo             afu_sa_table     pending_valid, forward_valid, peek_request,
                                  read_kind_1, read_kind_2, peek_dirty,
                                  peek_entry_valid, cmd_served, cmd_starts,
                                  cmd_state, cmd_age
back             afu_packet_setup lookup_wait, lookup_data, outstanding, stage_f,
                                  queue_write, queue_read, queue_count,
                                  slot_next, slot_base, error_hold, slot_valid
back             afu_shift_head   fresh, shift_valid, out_valid
back             afu_len_crc      aligned_valid, partial_valid, delay_valid
back             afu_egress       out_valid, skid_valid, adv
================ ================ ===============================================

These are all the registers with a reset in the gated domains. At commit
4440930 the three runs pass, in 2 s together. On a copy of the RTL without the
forced-open term (``tests/cases/gates_not_forced_open.patch``) all three fail.
A gate error is one edge of one gate. In each run 168 of them come from the
power-up reset, where the enables of the copy are unknown, and the rest from
the later core resets:

=========== ============ ================
Run         Gate errors  Register errors
=========== ============ ================
reset_core  1,120        0
reset_both  9,620        253
shift       348          4
=========== ============ ================

The register errors come from six of the eight units (all but afu_parser and
afu_len_crc). Their pointers, room flags and flags such as ``fresh`` and
``adv`` keep their idle values through a reset that finds their gates closed.
reset_core alone finds none, as row 15 of the review predicts.

The stage gate checks have two bad inputs of their own, each a one-line
change in ``afu_fifo``. Neither changes the function, so the testbench alone
passes both. On the RTL that brought the stage gates they fail as below, with
no register errors:

=================================== =========== ============ ==============
Case                                reset_core  reset_both   shift
=================================== =========== ============ ==============
``stage_gate_test_enable_low``      passes      passes       5,601 errors
                                                             (4 gates)
``stage_gate_open_in_reset``        1,056       6,104        264 errors
                                    errors      errors       (8 gates)
=================================== =========== ============ ==============

Egress skid buffer
------------------

The main testbench drives egr_tready high at random in 60% to 100% of the
cycles, holds it low for 12 cycles in a burst, and holds it low for a few
hundred cycles with packets waiting in the mbist run. It never toggles
egr_tready on every cycle. ``make egress-skid`` therefore runs afu_egress on
its own (``tests/egress_skid/egress_skid_tb.sv``) against a source that
stands for the last pipeline stage. The source moves on at every edge with
adv high and holds its beat otherwise, and it drives random packet fields on
every beat but the first.

Each egr_tready pattern runs three times, with a source that always has a
beat and with 30% and 80% gaps. The patterns are always high, high every
second cycle from either phase, stalls of 3 to 200 cycles, every 12-bit
pattern once, and random at 10%, 50% and 90%. The run fails if a beat leaves
that was not pushed in that place, if a held beat changes before it is
accepted, or if any pushed beat is left after the drain. With the full
source it also fails on every cycle with egr_tready high and no beat offered.

On the one-entry skid the run passes in under a second, with 66,729 beats
pushed and accepted and none of the 89,603 cycles with egr_tready high left
idle. ``make check-scripts-fail`` runs it on two copies of the RTL:

================================= ============================================
Copy                              Result
================================= ============================================
``egress_skid_overrun.patch``     adv set for a capacity of three as with two
                                  skid entries. The first wrong beat comes
                                  when egr_tready is high every second cycle
                                  (beat 302), and ``skid_free`` fails
``egress_skid_early_stall.patch`` adv low whenever the output register is
                                  full. 10,209 cycles with egr_tready high
                                  pass no beat
================================= ============================================

Egress rate
-----------

``make egress-rate-test`` runs ``tests/egress_rate/egress_rate_tb.sv`` on the
patched bench sources at 941/1,882 ps, one simulation a case and four at a
time, with no CSR traffic after the SA entries are written. Every packet that
leaves is checked beat by beat against the reference model, and the packet
counters must agree at the end. A mismatch, a time-out or a missing result
line gives no verdict, which fails. The block's ports, clocks, resets, CSR
tasks and packet builder are included from ``tests/common/afu_harness.svh``,
which ``tests/sa_rate/sa_rate_tb.sv`` includes as well.

=========== ================================================================
Case        Measures
=========== ================================================================
grow        transmit packets of 108, 236 and 364 bytes (n = 2, 4 and 6 beats,
            leaving as 3, 5 and 7) back to back on a format 1 entry, 48 a
            stream: egress cycles from one packet's first beat to the next,
            leaving out the first six, at most n + 1
shapes      the same for streams that do not grow (transmit, 2 to 8 beats),
            the smallest transmit packet (1 beat), receive packets of 2 to 8
            beats, and a mixed stream bounded in total
line70,     4,000 transmit frames of 70 or 72 bytes (IPv6, one VLAN) or 68
line72,     bytes (IPv4 IHL 7), format 4, each offered at its 200G slot; a
line68      frame taken more than one cycle after it was due is held back,
            and none may be
stall       smallest transmit packets waiting, egr_tready low for k = 1 to 4
            cycles eight times each, then one cycle in eight: no cycle with
            egr_tready high and packets waiting may pass no beat
=========== ================================================================

On the RTL every stream leaves at n + 1 cycles or fewer (3, 5 and 7 for
grow), no frame is held back, and each stall costs k cycles (2,625 beats in
2,625 cycles with egr_tready high at one cycle in eight). The six runs take
about 5 s. ``make egress-rate-test-fail`` runs the same on a copy with
``tests/cases/fifo_drop_unready_row.patch``, the FIFO of before 56d8f23, and
passes only if grow and the three line cases fail on their figures: 4, 6 and
8 cycles per packet, 2,777, 1,613 and 3,178 frames held back, and stalls of
odd k costing k + 1 (2,251 beats in 2,625 cycles).

Equivalence
-----------

``make build/afu/equivalence.ok`` proves the netlist after global placement
(``global.v``, with its scan flops and stitched chains) equal to the RTL. CI
runs it in ``make ci-place``. The scan outputs are left out of both designs
and ``scan_en`` is held low, so the chains themselves are left to the scan
flush. Every other output and every pin of the 11 macros is compared, 3,462
bits in all.

An x in the RTL is taken strictly. The netlist must agree with the RTL for
every value that the x could hold, so an x that can reach an output or a
macro pin fails the proof. Registers without a reset are a separate matter,
because the RTL may power up in whichever state matches the netlist.

The RTL gives no x that reaches a compare point. The shifters read their
windows through zero bytes past the end, 16 bytes for copy B and the sequence
number in ``afu_shift_head`` and 80 bytes for the tag in ``afu_shift_tail``.
Every offset that the 7-bit and 8-bit fields can hold therefore reads a
defined byte. The only x left in the reference are the hold arms of if/else
chains in clocked blocks. A register never loads them, because its enable is
off whenever they are chosen.

The check used to accept any netlist value wherever the RTL gave x. We
dropped that because it hides real differences. For example, a netlist that
reads a wrong byte past the end of a window would pass against RTL that
leaves those bytes as x. ``make equivalence-x-case`` shows this on the placed
netlist. It writes the reference from a copy of the RTL whose tag window is
padded with x again (``tests/cases/equivalence_x_tag.sed``), and it passes
only if the old setting accepts the netlist and the strict check does not.
The strict run finds no relation between the registers and gives up without a
trace after 16 to 20 minutes, so the case is not part of CI.

We also put the x where a trace would be short, on the release 1.0 RTL and
its placed netlist (run 20's ``global.v``). The strict job still gave no
answer in every case, even with the reset named in the job, so none of them
replaced the tag window case.

=================================== ================== ================================
Reference                           x as don't care    Strict x
=================================== ================== ================================
as written (commit 4440930)         equivalent         equivalent
tag window padded with x (4440930)  equivalent         no proof (exit 2), 16 to 20 min
tlast reset to x (4f8cefe)          equivalent         no answer, stopped at
                                                       13 min
ing_tready x in reset (4f8cefe)     equivalent         no proof (exit 2), 20 min
same, reset held 4 cycles in the    not run            no proof (exit 2), 17 min
job (4f8cefe)
csr_bresp[0], a constant 0 at the   equivalent         no proof (exit 2), 15 min
port, as x (755bc89, run 26's
``global.v``)
=================================== ================== ================================

The last case has no register between the x and the port, and the strict job
still ends with "no relation between the registers was found"
(``tests/cases/equivalence_x_bresp.sed``, ``make equivalence-x-case
X_CASE_FILE=afu_csr.sv X_CASE_SED=tests/cases/equivalence_x_bresp.sed``). So
the strict job of this design stops before it looks at the x at all: it finds
no register relation with the golden's x free, wherever the x stands, and no
placement of the x gives a counterexample (exit 1).

In the last two the tool reports that its runs made paired registers differ
but no port showed it, and that 232 golden registers stayed unknown. The x
at ing_tready is in the reference (a mux with an x arm), so the search, not
the case, is what fails to end.

Gate conversions
----------------

Release 1.1 put the wide registers of seven units on stage clock gates in
place of their hold muxes, one unit per commit. ``make
conversion-equivalence`` proves each unit after its commit equal to the same
unit at the parent commit, at the unit's ports and macro pins and register
by register.
Both versions come from git with ``git show``, so the check needs the full
history. Each takes afu_pkg, the unit and the modules it instantiates, with
the parameters that the block gives the unit. Each side is synthesized and
proved against its own RTL, and the two netlists are then compared with
every stage gate read as the enable of the flip-flops behind it and scan_en
held low. Every commit added a scan_en input to its unit, which the parent
lacks, and none changed a parameter.

Two commits also changed when a register loads, so those registers are not
equal cycle by cycle. Their child copy gets the register back as the parent
had it, from a sed script in ``tests/conversions``, and the proof covers the
other gates of the unit. Without the copy both proofs end in a difference.

======= ================= ============================================ ===============================
Commit  Unit              Register                                     Copy
======= ================= ============================================ ===============================
ba75f4f afu_fifo          the 8 read registers of the macro wrappers,  ``fifo_read_clocks.sed``, read
                          now loaded only in the cycle after an        registers on the group clocks
                          access of their bank or in a memory test
3ba5208 afu_packet_setup  the parameter-queue head, now loaded only    ``setup_head_every_cycle.sed``,
                          on a new entry or a pop                      head loaded in every cycle
======= ================= ============================================ ===============================

The testbench covers these registers. Every FIFO row reaches the egress
through a read register, and the scoreboard compares every egress beat of the
12 runs of ``make function`` with the model. The mbist run reads the macros
through the same registers during a memory test. The head carries the
parameters of every packet, so the same scoreboard judges it, with packets
back to back in +test=workload, SA accesses around packet starts in
+test=sa_collision and core resets with packets in flight in +test=reset_core
and +test=reset_both. ``make reset-gates`` checks the read gates and
the head gate closed in every core reset and open in shift. Sign-off's
mutants are chosen by sign-off and are not aimed at these registers.

The egress skid (07c8a9f) is not a gate conversion alone. It keeps one skid
entry in place of two, and adv falls at an occupancy of two instead of
three. Its proof must end in a difference, and the first one is at adv. The
skid is covered by ``make egress-skid`` (see `Egress skid buffer`_) and the
testbench.

The results below were taken on 4 threads. The compare points are those of
the netlist comparison, and the time covers the two syntheses and all three
proofs.

======= ================= ===================================== ============== =====
Commit  Unit              Result                                Compare points Time
======= ================= ===================================== ============== =====
ba75f4f afu_fifo          equivalent, read registers as before  8,892          7 s
fa2603d afu_len_patch     equivalent                            2,144          6 s
d200524 afu_shift_head    equivalent                            8,161          18 s
3ba5208 afu_packet_setup  equivalent, head as before            3,455          8 s
beaaeba afu_sa_table      equivalent                            2,089          4 s
115c184 afu_parser        equivalent                            682            4 s
180303c afu_desc_queue    equivalent                            861            4 s
07c8a9f afu_egress        differs at adv, as expected           6,545          7 s
======= ================= ===================================== ============== =====

Release 2.0 changed five units for the 800 ps clock, each keeping every
register and its next-state function, and the same target proves them. Their
parents already have the stage gates, so scan_en is tied low on both sides
where the unit has it, and afu_ingress has none. The SA table's update window
changes two units and the ports between them, so it is proved on afu_back_end
with its eight clock inputs.

======= ================= ===================================== ============== =====
Commit  Unit              Change                                Compare points Time
======= ================= ===================================== ============== =====
bf511ef afu_back_end      update gate opened on registered      24,639         68 s
                          state, selects by lookup_data
fbafd81 afu_sa_table      MBIST compare reduced first           2,098          6 s
fbafd81 afu_fifo          MBIST compare, empty flag             8,944          11 s
fbafd81 afu_desc_queue    MBIST compare, status valid           870            6 s
a5367c6 afu_len_patch     checksum and length adders            2,156          4 s
edcb714 afu_ingress       length decode and framing step        1,652          3 s
======= ================= ===================================== ============== =====

Every one of them is equivalent register by register.

The proof does not see glitches on the gated clocks, and it holds scan_en
low, so shift is left to ``make reset-gates`` and the scan flush. A bad
input (``tests/cases/conversion_head_no_pop.sed``) opens the descriptor
queue's head gate on a load only. Each netlist still matches its
own RTL, and the comparison ends in a difference at desc_head[12] (exit 1),
which ``make conversion-equivalence-case`` requires. An unproved comparison
(exit 2) fails both targets.

ECO stage
---------

``make eco-case`` tests the ECO stage (*Layout flow of afu*, section "ECO")
on a copy of the final layout that misses timing. The copy is made in
``build/eco_case`` by ``tests/cases/eco_break.tcl``, which times
``final.odb`` on its own extraction and then changes one cell a round on the
worst paths of func:

* at SS, a cell is swapped to its RVT twin until setup misses by more than
  20 ps (``ECO_CASE_SETUP_MISS``);
* at FF, a hold buffer is removed until hold misses by more than 10 ps
  (``ECO_CASE_HOLD_MISS``).

A twin has the same layout as the cell, so the swaps keep every wire. The
nets that a removed buffer leaves are routed again in the same session, so
the copy has no open net. ``make eco`` then runs on the copy, and
``scripts/check_eco.py`` compares the copy's DEF with ``eco.def``. It fails
if:

* a cell that is neither new nor resized moved or turned, or a cell is gone
  (fill is left out);
* the cells that the DEF files show as added or resized are not those of
  ``eco.json``, or the report leaves out a net whose connections or wires
  changed;
* the copy met timing, so that the case tests nothing, or a scene still
  misses setup or hold after the ECO, or a limit is broken;
* the router's violation report is missing or not empty.

Last, ``tests/cases/eco_move_cell.py`` moves one other cell of ``eco.def`` by
ten sites, and the target fails unless the check fails on that copy. The
case needs a routed layout and 17 GB, so it is not part of ``make ci``.
``make eco-layout OUT_DIR=build/eco_case ECO_DB=build/eco_case/broken.odb``
then gives sign-off the mended copy.

On the release 1.0 database (run 20), with the flow of the commit that added
the stage, the copy missed setup at SS after four swaps and hold at FF after
two buffers were removed. The ECO sized four cells down and one to another
Vt, added one hold buffer (BUFx4), moved no other cell and routed 8 nets
again. The router also moved the wires of one other net (``ing_tvalid``)
aside, which the report names. Slack in ps, setup and hold, with the
unchanged scenes left out:

=============== ================= =================
Scene           Copy              After the ECO
=============== ================= =================
func SS         -26.9 / -2.6      9.8 / 24.7
func FF         216.5 / -12.0     216.5 / 4.5
func TT         154.3 / -8.3      162.8 / 15.4
capture SS      1232.2 / 18.6     1232.2 / 22.0
capture FF      1567.7 / -0.7     1567.7 / 15.8
capture TT      1448.0 / 7.4      1448.0 / 26.1
=============== ================= =================

mbist reads as func. The whole case took 7.0 minutes with 4 threads (5.7 in
an earlier run on a quieter machine) and 17.2 GB at its peak. The check
passed, and it failed on the copy with ``_085626_`` moved from x = 84,618 to
85,158 DBU ("1 cells that are neither new nor resized moved"). Sign-off's
slack and electrical checks passed on the mended copy, with 12.7 ps of setup
slack and 4.5 ps of hold slack, in 19 minutes at ``-j 4``
(``build/signoff/eco_case``).

Sign-off
--------

``make signoff`` builds the layout from the sources to ``final.gds`` and
writes the bump feed points again from ``placed.def``, whose mesh is the
final one. It then runs the steps below on the final files, side by side
where neither reads the other's results and memory allows (the flow's README,
"Release run", gives the order and the budget). A step that fails does not
stop any other, and the table at the end gives each step's result, wall time
and peak memory and names every step that failed.

================== ==============================================================
Step               Runs
================== ==============================================================
signoff-full       ``signoff run signoff/afu_1250.toml -j 8 --record`` into
                   ``build/signoff/afu``
idle-power-run     the whole sign-off run ``afu_1250-idle``, with power taken on
                   ``test=idle``, into ``build/signoff/afu.idle``
shift-ir-run       the whole sign-off run ``afu_1250-shift``, with power and IR
                   taken on ``test=shift`` in shift mode, into
                   ``build/signoff/afu.shift``
signoff-1062       release 1.3's limits and the function checks at 941 ps, into
                   ``build/signoff/afu.1062``
handoff            the views for the top level (*Integration of smaltite-afu*)
handoff-compare    the timing models against the routed block
scan-chains        on ``final.odb``
cell-usage         on ``final.odb``
placed-cells       on ``final.odb``
clock-tree         on ``final.odb``, with the hand-off's SPEF files
scan-flush         on ``final.v``
scan-capture       on ``final.v``
reset-x            on ``final.v``
mbist-stuck-bit    the memory test with a stuck bit, on the RTL
sa-rate-test       SA commands against 400G traffic, on the RTL (run 43)
idle-power         the full-load run (``POWER_REPORT``) against the idle run
shift-ir           the shift run
area-breakdown     ``final.def``, with the full run's cell powers
floorplan-check    ``scripts/check_floorplan.tcl`` on the placed database
================== ==============================================================

Bad inputs
----------

``make check-scripts-fail`` runs each check on a bad input from
``tests/cases`` and passes only if every one of them fails with a FAIL line.
The patches are applied to a copy of ``rtl/`` in the build folder.
The power readers must also pass the good reports in ``tests/cases`` (``*_good.json``).
The conversion case passes instead when its bad input ends in a difference
(see `Gate conversions`_).

================================= ============================================
Case                              Fault
================================= ============================================
``scan_chains_bad.json``          one chain 4% longer, a group 1 flop on a
                                  group 2 chain, a chain ending on ``sync_stage1``
``cell_usage_bad.def``            30% SLVT cells, hold buffers at 38% of the
                                  area, 67% utilization
``clock_tree_bad.def`` and .sdc   one buffer driving 120 flops, 742 ps of slew
``power_idle_high.json``          idle at 22% of the workload
``power_idle_not_run.json``       power and IR not run
``power_shift_high.json``         3.4% drop in shift
``scan_flush_bad.v``              a flop of chain 6 on the clock of group 2
``scan_capture_small.v`` with     scan_en falling at 4 ns into the last load
``SCAN_EN_FALL=4000``             cycle of a small netlist, which passes with
                                  the default timing
``tb/sram/fakeram7_128x64.v``     the unmodified descriptor macro model, on
                                  which the bench of mbist-stuck-bit passes
``sram_model_or_write.v``         a fakeram_256x128 model that ORs each write
                                  into the old word, as the kit's model does
``ir_other_layout/report.json``   a sign-off run that read another DEF, for
                                  the hand-off's IR maps
``spare_cells_bad.def``           a spare input on a logic net, a spare
                                  output read by logic, a spare flop clocked
                                  from ``clk_core`` and left unfixed, and a
                                  TIEHIx1 that ties logic
``placed_cells_bad.def``          8 standard cells among 15 components, run
                                  against a plan of 15 cells, so a count that
                                  took in its taps, fill or macro would pass
``reset_x_bad.v``                 a cut-down netlist whose csr_bvalid flop has
                                  no reset
``reset_x_bvalid_unreset.patch``  the RTL with csr_bvalid out of the reset
``gates_not_forced_open.patch``   the RTL without the forced-open term of the
                                  root gate enables
``stage_gate_test_enable_low``    the RTL with the test enable of the FIFO's
                                  first-half gates tied low
``stage_gate_open_in_reset``      the RTL with the FIFO read gates held open
``conversion_head_no_pop.sed``    the descriptor queue of commit 180303c with
                                  its head gate opened by a load only
================================= ============================================

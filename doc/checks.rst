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
five that need only the layout.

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
placed-cells       standard cells, without macros, taps,    100,000 plus or minus 10%
                   end caps, fill and decap
sram-models        write, overwrite, hold and a write with  no mismatch
                   ``ce_in`` low, on the three macro models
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
smaltite-afu*, "Planned size". The plan is for the routed layout, so the
figure that counts is the one on ``final.odb`` or ``final.def``. A placed
database has no clock trees or hold buffers yet, and in run 13 it held 92,611
cells against 99,582 routed.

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

Sign-off
--------

``make signoff`` builds the layout from the sources to ``final.gds`` and
writes the bump feed points again from ``final.def``. It then runs the steps
below in this order on the final files. A step that fails does not stop the
ones after it, and the last line names every step that failed. The full run
takes about an hour with four jobs, and the variant runs, the power checks and
the hand-off read its results.

================== ==============================================================
Step               Runs
================== ==============================================================
signoff-full       ``signoff run signoff/afu.toml -j 4 --record`` into ``build/signoff/afu``
idle-power-run     the power check on ``test=idle`` into ``build/signoff/afu.idle``
shift-ir-run       power and IR on ``test=shift`` in shift mode, into
                   ``build/signoff/afu.shift``
handoff            the views for the top level (*Integration of smaltite-afu*)
scan-chains        on ``final.odb``
cell-usage         on ``final.odb``
clock-tree         on ``final.odb``, with the hand-off's SPEF files
scan-flush         on ``final.v``
idle-power         the full run against the idle run
shift-ir           the shift run
floorplan-check    ``scripts/check_floorplan.tcl`` on ``final.odb``
================== ==============================================================

Bad inputs
----------

``make check-scripts-fail`` runs each check on a bad input from
``tests/cases`` and passes only if every one of them fails with a FAIL line.
The power readers must also pass the good reports in ``tests/cases`` (``*_good.json``).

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
``sram_model_or_write.v``         a fakeram_256x128 model that ORs each write
                                  into the old word, as the kit's model does
``ir_other_layout/report.json``   a sign-off run that read another DEF, for
                                  the hand-off's IR maps
``placed_cells_bad.def``          8 standard cells among 15 components, run
                                  against a plan of 15 cells, so a count that
                                  took in its taps, fill or macro would pass
================================= ============================================

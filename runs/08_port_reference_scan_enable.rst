Run 8: port reference on real wires, scan_en tree, one hold padding
===================================================================

Cause
-----

Sign-off of run 7 found two things that the flow had not seen.

The port budgets count from the register that ``at_mean_arrival`` picks as
nearest the mean clock arrival, and it picks that register when the SDC is
read. ``final.tcl`` and ``route.tcl`` read the SDC right after the database,
before any wire was estimated or extracted, so the pick was made on wires
of no length. In ``final.tcl`` of run 7 it arrived at 431.9 ps at SS
(late), and sign-off's pick on its own extraction
(``u_back_end.u_shift_head.current[28]``) at 462.7 ps. Every port path read
31 ps better in the flow than at sign-off:

::

    flow   u_ingress.beat_len_error D    +21.7 ps
    signoff                               -5.1 ps (func SS)

The scan_en tree broke the slew limit at 36 pins. ``net280`` from
``rebuffer280`` (BUFx2) fed eleven flops beside it and the SE pins of
``u_clock_gate_fifo0`` to ``fifo2``. At placement the three gates stood
within 5 um of the buffer. The clock tree builder moved them to
(86, 99), (157, 128) and (108, 95), and the net grew to 45 fF of wire
(466 ps at ``u_clock_gate_fifo1.u_icg/SE``). scan_en is held by case
analysis in every mode, so no repair_design call saw the net. With the case
analysis taken off, the flow's own report showed the same 36 pins.

Fix
---

* ``route.tcl`` reads the SDC files again after ``estimate_parasitics
  -global_routing``, and ``final.tcl`` after ``extract_parasitics``.
* ``repair.tcl`` and the repair on global routes run ``repair_design``
  with scan_en set free. ``route.tcl`` reads the files again after it, which
  puts back the case analysis of each mode.
* ``final.tcl`` reports the limits a second time with scan_en free.
* The second hold pass after the limits uses a margin of -1 ps, which mends
  misses only. With 10 ps it had padded 1,373 narrow ends a second time.

Results
-------

On the global routes the new reference showed mbist SS at -44.1 ps before
repair (-37.0 ps in run 7), and the repair closed it. The limits pass found
19 slew misses with scan_en free and added 25 buffers on 20 nets. The
second hold pass found nothing and padded nothing. Detailed routing ended
with 0 violations.

=============== ========= ========= ========= =========
Scene (ps)      Setup     Setup     Hold      Hold
                run 7     run 8     run 7     run 8
=============== ========= ========= ========= =========
func SS         21.7      17.5      21.4      23.2
func FF         218.1     222.6     6.2       5.3
mbist SS        21.7      17.5      21.4      23.2
mbist FF        218.1     222.6     6.2       5.3
shift SS        585.4     556.0     21.4      23.2
shift FF        954.6     957.1     8.9       5.1
capture SS      1228.9    1229.8    21.4      23.2
capture FF      1557.4    1552.5    8.9       6.7
=============== ========= ========= ========= =========

The worst setup end is now inside the block
(``u_back_end.u_len_patch.sum_part[6]`` D, +17.5 ps), and the worst hold
end is ``u_ingress.gen_lane[0].data[57]`` D in func at FF (+5.3 ps). No
slew, capacitance or fanout miss was reported, with scan_en held or free.

=========================== ==================== ====================
Figure                      Run 7                Run 8
=========================== ==================== ====================
Cells (no fill or taps)     102,844              100,848
Cell area                   15,379 um2           15,158 um2
Utilization with macros     52.9%                52.5%
SLVT                        5,636 (5.5%)         3,222 (3.2%)
Hold buffers                9,515, 782 um2       7,388, 596 um2
Router violations           0                    0
=========================== ==================== ====================

Place to ``final`` took 9 min 42 s (cts 2 min 52 s, route 3 min 41 s, final
2 min 58 s with eight scenes), while a sign-off run shared the machine. The
GDS took 21 s.

Sign-off
--------

``signoff run signoff/afu.toml -D layout=build/afu_snap3 --only
slack,electrical,clocks,parasitics,corners -j 4 --out
build/signoff/timing_2`` took 27 minutes for the first four checks:

::

    PASS  electrical   25 of 25 items passed, 1608 s
    PASS  parasitics   3 of 3 items passed, 1613 s
    PASS  corners      17 of 17 items passed, 1617 s
    PASS  slack        90 of 90 items passed, 1618 s

============ ========= ========= ========= =========
Scene (ps)   Flow      Sign-off  Flow      Sign-off
             setup     setup     hold      hold
============ ========= ========= ========= =========
func SS      17.5      25.1      23.2      23.5
func FF      222.6     221.4     5.3       6.8
shift FF     957.1     966.3     5.1       6.8
capture FF   1552.5    1587.8    6.7       6.8
============ ========= ========= ========= =========

Port paths now read alike in both: the worst keeps 31 ps at sign-off
(``ing_tuser_len[4]`` to ``u_ingress.ready``), and the ingress data
registers 56 ps. Sign-off's worst hold end is
``u_back_end.u_sa_table.cmd_served`` SI at 6.8 ps. Run 7's sign-off had
failed electrical on the scan_en tree (33 pins at SS) and slack on
``beat_len_error`` (-5.1 ps). No violation was left for an ECO stage.

Run 7's ``timing_1`` ended after 85 minutes with the clocks check failed
on port skew, which this run does not change (same chains, same tree
settings):

::

    fail port_skew/func/SS/clk_core: 0.094049 ns (at most 0.04705),
        u_fifo.gen_lane[3].first_lane[63]$_DFFE_PP_/CLK at 0.524, mean 0.4299;
        4 of 3322 port registers over

``first_lane[63]`` heads the chain from ``scan_in[15]``, and the chain
heads and tails count as port registers. ``core_ends`` only asks for a
clk_core flop, and some of them sit on late gated branches beside the FIFO
macros. Each chain end must also be a flop whose clock lies within 47 ps of
the mean, which only the built tree tells, so the end links are to be
chosen again after the clock tree.

Not checked: the clocks check of ``timing_2`` was still running at the time
of writing (its audits took 20 to 30 minutes a mode). The equivalence of the new netlist and ``make
ci-place`` were not run. Hold repair still pads the ingress data registers
behind their enable mux rather than on the port buffers. The 30 ps of setup
that it must leave keeps those paths met.

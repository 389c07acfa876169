Run 10: scan chain ends chosen by clock arrival
===============================================

Cause
-----

Every scan port counts its tester budget from the mean clock arrival, so
the first flop of a chain (after ``scan_in``) and the last one (before
``scan_out``) are port registers. Sign-off's clocks check holds each port
register within 5% of the period of the mean at every corner, which is
47 ps for clk_core. On run 7 four chain ends missed that, the worst being
``u_fifo.gen_lane[3].first_lane[63]`` at 524 ps against a mean of 430 ps at
SS.

``place.tcl`` cuts the chains from a snake over the placement, before any
clock tree exists, so it knows nothing of arrival. ``core_ends`` keeps
clk_csr flops off the ends but otherwise takes whatever flop the snake puts
there, and near the FIFO macros that is often a flop on a late gated
branch. On the layout of ``build/afu_final`` the estimate in ``cts.tcl``
put the old ends up to 50.2 ps from the mean (chain 7, first flop).

Fix
---

``cts.tcl`` now sources ``flow/chain_ends.tcl`` right after it reads the
constraints against the built trees, before any repair. For each of the 16
chains it walks the links from ``scan_in`` through buffers and inverters,
as ``scripts/scan_chains.tcl`` does, and reads each flop's clock arrival in
``mbist_slow`` (midway between early and late, as the SDC takes it). The
mean is ``mean_clock_arrival clk_core`` from the sign-off SDC helper, so it
is formed over the same registers as the reference of ``at_mean_arrival``.

The new first and last flop are chosen from the chain's own flops that
have a clk_core arrival, which keeps ``core_ends``'s rule against clk_csr
flops. The last one must not be the first stage of a synchronizer. The
cost is the offset from the mean plus 0.01 ps for every micron from the
port's buffer. Most chains hold hundreds of flops within a picosecond of
the mean, so the distance term only picks the nearest of them.

The two flops are moved out of their places and the order is otherwise
kept. Every net that fed an SI stays with the flop before it, so only the
links around the moved flops and at the ends change, and every chain keeps
its length. The setup and hold repair in ``cts.tcl`` then times the new
links like any other.

From ``build/afu_chain/cts.log``:

::

    scan chains: clk_core arrives at 432.4 ps on average in mbist_slow
    scan chain 6: last u_csr_regs.resp_rdata\[8\]$_DFFE_PP_ 0.0 ps off the mean (was 50.0), 43 um from scan_out
    scan chain 7: first u_csr_regs.sa_data\[1\]\[24\]$_DFFE_PP_ 0.0 ps off the mean (was 50.2), 162 um from scan_in

Every new end was within 2.7 ps of the mean at this point. The new first
flops lie 13 to 189 um from their ``scan_in`` buffer.

Results
-------

The run went from synthesis to GDS in ``build/afu_chain``. Its placement
is the same as that of ``build/afu_final`` (``placed.def`` has the same
hash), so the two compare directly. ``make scan-chains`` on ``final.odb``
passed, with 1,157 to 1,165 flops a chain as before, and ``make
scan-flush`` on ``final.v`` passed on all 16 chains with no mismatch.

The spread was measured on each ``final.odb`` in a separate session for
each mode, with that mode's SDC, extracted wires and both corners. A port
register is taken here as a register whose D or SI is reached from an input
port other than the clocks, resets, ``scan_en`` and ``scan_mode``, or that
starts a path to an output port. That gives 3,818 registers (3,815 after),
somewhat more than the 3,322 that sign-off counted. Offsets are from the
mean of the register's own clock, in ps:

=============== ========= ========= ========= ========= =========
Scene           Limit     Chain end Chain end Any port  Any port
                          before    after     before    after
=============== ========= ========= ========= ========= =========
func SS         47.1      +39.0     +17.9     +39.0     -23.7
func FF         47.1      -10.3     -13.3     +21.0     +21.0
shift SS        500       +39.9     +15.8     +39.9     -25.3
shift FF        500       +11.8     -13.5     +19.9     +19.9
capture SS      500       +49.7     +42.6     +49.7     +42.6
capture FF      500       +18.9     -18.3     +37.1     +37.1
=============== ========= ========= ========= ========= =========

Before, the worst chain end at func SS was chain 6's last flop
(``u_back_end.u_sa_table.g_bank[0].u_bank.rdata[47]``), and it was also
the worst port register of the design. After, the worst chain end at func
SS is chain 13's last flop (``u_fifo.gen_lane[3].second_lane[82]``). The
ends drift by up to 18 ps between the estimate in ``cts.tcl`` and the
extracted wires, because the routed clock nets differ from their estimate.
At FF the ends are a few picoseconds worse, because they are chosen at SS.
In capture one clock times all four groups, and group 3 arrives about
35 ps after the others, so its ends sit off that mean by design. The test
modes allow 500 ps. The mbist mode, measured after the change only, gave
the same figures as func.

Slack on extracted wires at the end of ``final.tcl`` (ps):

============ ========= ========= ========= =========
Scene        Setup     Setup     Hold      Hold
             before    after     before    after
============ ========= ========= ========= =========
func SS      10.2      32.4      26.4      26.4
func FF      190.8     223.6     8.6       8.3
mbist SS     10.2      32.4      26.4      26.4
mbist FF     190.8     223.6     8.6       8.3
shift SS     575.2     552.4     26.4      26.6
shift FF     935.0     926.9     8.6       8.3
capture SS   1288.5    1260.4    26.4      26.6
capture FF   1588.7    1558.2    8.6       8.3
============ ========= ========= ========= =========

No slew, capacitance or fanout limit is broken, with scan_en held or free,
and detailed routing ended with 0 violations. The setup figures move
because the repair runs on different links, not because of the ends
themselves.

=========================== ==================== ====================
Figure                      Before               After
=========================== ==================== ====================
Cells (no fill or taps)     99,970               99,758
Cell area                   15,106 um2           15,091 um2
SLVT                        3,765 (3.8%)         2,688 (2.7%)
Hold buffers                6,260, 518 um2       5,970, 498 um2
=========================== ==================== ====================

Full sign-off
-------------

A full run on this layout (``signoff run signoff/afu.toml -D
layout=build/afu_chain -j 8 --record`` into ``build/signoff/full3``) passed
lock, size, structure, design, equiv, bench, coverage, grid, rtl, gatesim,
power, placement, crossings, lvs, drc, mutants, macros, ir, parasitics,
electrical, corners and slack. After about 55 minutes the kernel's memory
limit ended its main process, while the clocks check's four audits ran
beside the full run of run 13 and its two power runs.
The clocks, routing, sdc, constrained, exceptions, goals, faults and record
checks did not report, so this layout has no verdict and wrote no record.
Its SPEF served the clock-tree audit of run 12.

Not checked
-----------

Sign-off's clocks check did not finish on this layout, so the port figures
above are the flow's own measurement and not sign-off's.

Run 6: scan chains end on clk_core flops
========================================

The layout that run 5 judged (``build/snap1``) missed setup in the memory
test mode by 91 ps at ``u_csr.state[1]`` SI. That flop is clocked by clk_csr and stood first in
its chain, so ``scan_in`` reached it with an input delay that counts from
the clk_core mean arrival (about 450 ps of tree), and the crossing's
``set_max_delay 941 -ignore_clock_latency`` then compared that with 941 ps.
``place.tcl`` now moves a clk_core flop to both ends of every chain
(``core_ends``), so that no scan port meets a clk_csr flop.

The run went from synthesis to ``final`` in 6 min 7 s on 8 threads. The RTL
in the work tree had changed since that layout (``skid_data``,
``skid_keep`` and ``skid_mask`` in ``afu_egress.sv`` and the parameter queue
in ``afu_packet_setup.sv`` became packed arrays), so synthesis ran again
and gave 83,008 cells instead of 84,963. The placement is therefore new as
well, and the two runs compare only roughly.

Results
-------

The path-delay group no longer holds a scan port. Its worst end is now
``u_back_end.u_sa_table.cmd_state[0]`` D at +148 ps. ``make scan-chains`` on
the final database of run 7 (same ``place.tcl``) found no chain that starts
or ends on a flop behind ``u_clock_mux_csr``. The clk_csr flops of group 3
lie inside chains 12 to 14.

Slack at the end of ``final`` (ps):

============ ============= ============= ============= =============
Scene        Setup snap1   Setup run 6   Hold snap1    Hold run 6
============ ============= ============= ============= =============
mbist SS     -91.4         24.5          27.4          24.7
mbist FF     130.3         230.1         10.7          10.1
shift SS     430.1         566.6         27.2          22.6
shift FF     875.5         968.9         10.7          7.9
capture SS   1195.0        1333.6        0.5           24.7
capture FF   1517.4        1579.9        2.8           8.0
============ ============= ============= ============= =============

The 0.5 ps of capture hold at SS was the same ``scan_in`` into
``u_csr.state[1]`` SI, and it went with the chain change. There was no max
slew, capacitance or fanout violation in this run.

=========================== ==================== ====================
Figure                      snap1                Run 6
=========================== ==================== ====================
Cells (no fill or taps)     99,318               102,103
Cell area                   15,007 um2           15,229 um2
Utilization with macros     52.3%                52.6%
SLVT                        4,550 (4.6%)         3,961 (3.9%)
Hold buffers                7,779, 645 um2       10,500, 879 um2
=========================== ==================== ====================

The ingress data registers still carried their hold buffers behind the
enable mux, on the net that the late ``ing_tvalid`` path also takes. Setup
there was +64 ps in this run, against -23 ps in snap1, which only reflects a
different placement (see run 7).

Not checked: sign-off, and the equivalence of the new netlist.

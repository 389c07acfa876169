Run 11: power over each run's own window
========================================

Run: at commit 8e390f8, on the layout of run 10 (``build/afu_chain``,
commit abc5d47), ``signoff run signoff/afu.toml --only power`` into
``build/signoff/load3``, ``make idle-power-run SIGNOFF_DEFINES="-D
layout=build/afu_chain"`` into ``idle3``, and ``--only power,ir`` into
``ir3``.

Cause
-----

Run 9 measured idle power at 40.7% of full load. Both figures were
averages over a whole bench run. The workload run spends most of its time
in reset, SA table set-up, single packets and SA reads between packets, and only 1.5 us
of its 11.4 us in the 800 back-to-back packets, so its "full load" was
mostly idle. The idle run, for its part, counted the reset, the SA set-up
and eight packets ahead of its 2,000 quiet cycles, which is where the back
end's 2.2 mW of flop power in run 9 came from.

Fix
---

The bench prints the edges of each run's busy or quiet phase as figures
(``load_start_ns``/``load_end_ns`` around the 800 packets,
``idle_start_ns``/``idle_end_ns`` around the quiet cycles,
``shift_start_ns``/``shift_end_ns`` around the 1,400 shift cycles). The
sign-off configuration passes them to ``[power] from_ns`` and ``to_ns``
through the vars ``power_from`` and ``power_to``, with the full-load
window as the default, and the idle and shift variant targets set their
own. The IR check reads the same window, so the static drop is now taken
at the peak load and not at the run's average.

Results
-------

================================ ============= ============= =============
Figure                           Whole runs    Windows       Windows
                                 (run 9)       (run 11)      (sign-off run)
================================ ============= ============= =============
Full load, standard cells        22.6 mW       77.8 mW       load3
Full load, all (macros included) 70.1 mW       148.9 mW      load3
Idle, standard cells             9.2 mW        2.9 mW        idle3
Idle against full load           40.7%         3.7%          load3, idle3
Static drop VDD at full load     1.10%         1.94%         ir3
Static drop VSS at full load     0.83%         1.51%         ir3
================================ ============= ============= =============

In the idle window the standard cells draw 1.40 mW in the clock tree
above the root gates and in the ungated leaves, 0.72 mW in the ingress
register's flops, 0.54 mW in the clk_csr domain's flops (CSR bridge and
registers) and 0.17 mW in logic. The gated back end and FIFO draw under
0.01 mW. At full load the back end's flops take 23.8 mW, the logic
32.0 mW and the tree 13.2 mW.

The drop at peak load is nearer the limit of 2.4% than before, with 0.46
points left on VDD. The worst point is at the descriptor queue's macro
(``u_desc_queue.u_sram.u_macro``), whose power is the specification's
estimate. The shift run was not repeated on this layout.

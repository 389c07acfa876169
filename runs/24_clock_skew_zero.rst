Run 24: no skew on purpose in the clock tree
============================================

Build ``build/afu`` of run 23, redone from the clock tree stage with
``CLOCK_SKEW=0`` on 6 threads. Nothing else changed.

In run 23 the tree builder reported that it keeps 75 ps back for what cells
and routing add to a tree with skew on purpose, so a limit of 30 ps (or 10,
tried in between, which gave the same tree) never bound it. It spent skew on
timing, and the tree came out 110 ps later than release 1.0's. A limit of 0
asks for no skew on purpose.

.. code-block:: text

   run 23  [INFO CTS-0901]  Latency 567.3 - 595.4 ps, skew 28.0 ps
   run 24  [INFO CTS-0901]  Latency 458.7 - 486.4 ps, skew 27.7 ps

============================== ============== ============== ==============
Figure                         Run 20 (1.0)   Run 23         Run 24
============================== ============== ============== ==============
setup, func SS (flow)          +35.6 ps       +14.1 ps       +20.1 ps
hold, func FF (flow)           +16.4 ps       +9.2 ps        +12.7 ps
hold buffers                   8,322, 4.4%    16,093, 9.9%   12,511, 7.9%
placed cells, without spares   102,825        87,289         83,097
standard cells with taps       15,505.4 um2   13,465.9 um2   13,118.0 um2
less than release 1.0                         13.2%          15.4%
global route overflow          3,494 tracks   4,807 tracks   4,850 tracks
============================== ============== ============== ==============

``make cell-usage`` now passes, with hold buffers at 7.91% of cell area
against the limit of 8%. The tree's skew stayed near 28 ps, so the rest of
the extra hold buffers come from the direct register copies and the scan
chains between gate subtrees (run 23). FF hold is still short of the +15 ps
that the integration notes give the top level, the area saving is 15.4%
against the aim of 20%, and ``make placed-cells`` still fails against release
1.0's band. No sign-off run was made on this layout. ``CLOCK_SKEW`` is 0 in
the flow from this run on.

Sign-off on this layout
-----------------------

Sign-off run ``trial24`` (``--only slack,electrical,power,ir``, 8 jobs, bump
feed points written from this layout's ``final.def``, 18 bumps) took 21
minutes:

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 686 s
   PASS  slack        90 of 90 items passed, 688 s
   PASS  power        4 of 4 items passed, 877 s
   PASS  ir           2 of 2 items passed, 1273 s
   drop/VDD  1.5361 % (at most 2.4), 10.8 mV at u_desc_queue.u_sram.u_macro (25.49, 176.256)
   drop/VSS  2.0406 % (at most 2.4), 14.3 mV at u_desc_queue.u_sram.u_macro (25.49, 175.872)

Setup is +20.8 ps and FF hold +12.9 ps in sign-off. Standard-cell power at
full load, summed from sign-off's cell powers over the workload window, is
63.2 mW against release 1.0's 78.8 mW, with clock power at 10.3 mW. The
static drop of the smaller die stays inside its limit with the M8 and M9
mesh unchanged, 2.04% on VSS against 1.93% in release 1.0, so the margin
falls from 0.47 to 0.36 points. Its worst point is again at a macro whose
power is the specification's estimate. The other checks were not run.

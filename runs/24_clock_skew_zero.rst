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

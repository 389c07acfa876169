Run 39: layout trials at 800 ps
===============================

These trials lay the block out at 800 ps from the RTL, each with the whole
flow on 4 or 8 threads, and read the routed layout with ``make endpoints``
(the flow's timer at SS, func and mbist, on the flow's extraction). They are
judged at the end of the flow because the ECO stage works on the routed
wires. None of them is a release run.

================ =========================================== ======== ======== ======== ========
Trial            RTL and settings                            Placed   Tree     Routed   Final
================ =========================================== ======== ======== ======== ========
g1 (run 37)      release 1.3's RTL, commit a50e338           -57.7    -88.6    -90.1    -53.3
g2               SA update window, MBIST compare and empty   -41.0    -64.9    -77.8    -63.3
                 flags (commit fbafd81's RTL)
g3               as g2, with the large spare clusters and    -34.8    -43.4    stopped  n/a
                 a setup margin of 40 ps in every repair
g4               as g2, with the spare clusters, the ingress +13.0    +2.8     +1.1     +38.4
                 and length patch changes (commit 2e7af87)
                 and the ECO margins of run 38
g5               as g4, with release 1.3's pins (commit      -17.5    +10.9    +0.7     +37.9
                 3e7e266)
================ =========================================== ======== ======== ======== ========

The slacks are the worst setup at SS in ps, with ideal clocks at placement.
The final column is after the ECO and the final extraction.

g2
--

With the update gate opened on registered state, the MBIST compare reduced
first and the FIFO's empty flag without a subtractor, the routed layout had
13 failing ends against g1's 65, and 542 under 39 ps:

::

   endpoints func_slow: 13 failing, WNS -63.3 ps, TNS -250.4 ps
   u_ingress               5   -205.4  -63.3   ing_tuser_len[3] -> ready, idle, length error, state
   u_back_end.u_len_patch  7    -40.2  -13.0   u_fifo.second_valid -> sum_part
   u_back_end.u_setup      1     -4.7   -4.7   forward_index[5] -> bypass_f

================================ ===== ========= ==================================
Ends under 39 ps                 Ends  Worst ps  From
================================ ===== ========= ==================================
egress output register           438   +0.3      egr_tready
scan and egress outputs          20    +6.3      chain ends, egress registers
head shifter                     15    +17.0
root gate enables                6     +20.1     FIFO and back-end state
SA table                         3     +21.3
CRC                              2     +36.5
================================ ===== ========= ==================================

The pending and forward registers of the SA table are no longer among them:
the write-back decision now selects their load at the D pins, whose clock
arrives about 200 ps after the update gate's, and the entry select no longer
waits for the pop. The bypass register, which reads the forward match and
the stop term, is the only end of the set-up unit left.

The routed layout has 85,970 cells, 12,941 um2 of standard cells, 10.1% SLVT
cells (7.8% of the cell area) and hold buffers at 5.8% of the cell area. Hold
at FF is +17.6 ps after the ECO, and the first global route is 628 tracks
over the adjusted capacity, with no DRC after detailed routing.

The ECO stage was tried with the margins of run 38 (39 ps of setup): it
added 154 cells and resized 21, and left every setup end as it was.
Repair at the ECO only mends ends near its margin, so the RTL had to close
the rest.

The egress output register takes egr_tready as the select of about 990 hold
multiplexers. The input is launched at the mean late clock arrival (532 ps)
plus its 360 ps budget and captured at the register's early arrival, so the
tree's OCV takes about 50 ps of the 410 ps left inside, and the fanout tree
takes about 275 ps of the rest. Its ends sit at about 0 ps in the flow.

g3
--

A setup margin of 40 ps in the repairs of placement, the tree and routing
took the worst end at placement from -41.0 to -34.8 ps, but the total from
-111 to -389 ps, and at the tree stage the total from -377 to -658 ps. The
repair aims at ends that cannot reach the margin (the egress register's 990
ends of egr_tready) and takes fewer steps on the rest. The trial was stopped
by lack of memory in routing, and the margin was not kept.

g4 and g5
---------

With the ingress and length patch changes in (afu_ingress, afu_len_patch), no
end failed at placement, and the ECO took every setup end at SS to within
1 ps of its margin of 39 ps. Hold at FF is +20.1 ps in both.

g4 let the pin placer order the pins, as every layout before release 2.0 did.
It had moved 1,539 of the 1,672 signal pins from where release 1.3 has them,
because the placer orders them anew for each netlist, and sign-off's frozen
check would have failed. g5 puts every pin on release 1.3's place, layer and
size (``PIN_DEF``). Placement then read 30 ps worse, since the pins no longer
follow the new registers, but routing and the ECO closed it:

================================ ============ ============
Figure                           g4           g5
================================ ============ ============
Setup at SS after the ECO        +38.4 ps     +37.9 ps
Hold at FF after the ECO         +20.1 ps     +20.1 ps
Cells                            86,569       86,503
Standard cells with taps         13,022 um2   13,002 um2
SLVT                             10.6%        10.7%
Hold buffers (area)              5.7%         5.4%
First global route, over         613 tracks   827 tracks
capacity
================================ ============ ============

The release run lays out commit d24d4a1, which adds two SLVT flops for the
request synchronizer to g5 (run 42), and is recorded as run 41.

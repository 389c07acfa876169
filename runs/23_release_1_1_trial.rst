Run 23: first layout of the 1.1 RTL on the smaller outline
==========================================================

Build ``build/afu`` of a clone of commit 5bd7088 (the 1.1 RTL, frozen at
009482e) with the core set to 291.168 x 181.98 um (*Plan of smaltite-afu*,
"RTL freeze of release 1.1"), flow to ``final`` on 4 threads. No sign-off
run was made on it. A first attempt stopped in the clock tree stage, where
the chain-end script met a CKINVDCx14 that repair had put on scan_in[2]; the
tracers now follow clock inverters (commit d1a49b7).

The layout routes with no violation and meets setup, but it misses the
hold-buffer limit and the hold margin that the integration notes give the
top level. Its standard cells take 13.2% less area than release 1.0's, not
the 20% aimed at.

============================== ==================== ==================
Figure                         Release 1.0 (run 20) Run 23
============================== ==================== ==================
die                            63,489 um2           57,947 um2
synthesized cells              83,603               61,599
placed cells, with spares      102,825              88,315
standard cells with taps       15,505.4 um2         13,465.9 um2
setup, func SS (flow)          +35.6 ps             +14.1 ps
hold, func FF (flow)           +16.4 ps             +9.2 ps
hold buffers                   8,322, 4.4%          16,093, 9.9%
clock tree skew, clk_core      7.4 ps               28.0 ps
clock tree latency             475 to 482 ps        567 to 595 ps
global route overflow          3,494 tracks         4,807 tracks
spare cells                    none                 57 clusters, 1,026
============================== ==================== ==================

``make area-breakdown`` on ``final.def`` gives flops 6,184.9 um2, hold
muxes 358.5 (2,269.1 in 1.0), inverters behind flops 359.3 (583.1), other
logic 3,947.9, repair 655.7, clock tree 315.4 (229.5) and hold buffers
1,310.2 (672.7). Without the added hold buffers the saving would be 17.3%.

Where the hold buffers went
---------------------------

The table counts hold buffers by the unit and pin of the flop they feed
(a script run on both final databases, not committed).

===================== ============== ==============
Sink                  Run 20         Run 23
===================== ============== ==============
afu_len_crc, D        407            1,407
afu_shift_head, D     201            1,069
afu_packet_setup, D   981            1,136
afu_desc_queue, D     104            400
afu_ingress, D        1,435          99
scan inputs (SI), all about 2,700    about 4,400
===================== ============== ==============

Two causes show. The stage gates add one level to the tree, and the builder
balanced the gated branches to 28 ps rather than 7.4 ps, with 90 ps more
latency. Stages that copy a register into the next with no logic between
them (the CRC delay line, which also stores the complement of the stage
before, and the shifter window) lost the hold mux that used to sit in that
path. The scan chains, stitched by location, now cross between the subtrees
of many gates, which adds buffers on SI. A rerun of the tree with
``CLOCK_SKEW=10`` gave the same tree, since the builder reports that 28 ps
passes its bound, so that setting is not the lever.

The global route ended 4,531 gcell edges over the adjusted capacity (4,807
tracks), again on the horizontal layers M4 (2,189) and M6 (1,465), with the
tightest gcell at 114% near (102.6, 150.5) um, and no edge over its raw
tracks. Not run on this layout: sign-off, static drop (the smaller die gets
18 bumps against 24), the project checks other than cell usage and placed
cells (which fail, 87,289 standard cells against the band of 90,000 to
110,000 that is still release 1.0's).

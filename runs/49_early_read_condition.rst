Run 49: when a packet reads its SA entry early
==============================================

*Interface of smaltite-afu* ("Rates and latency") gave the first exception
to the *n* + 1 rule for a packet that enters an empty block. The SA table
takes the early read whenever its quiet term holds as the first beat comes
in: the set-up has no packet outstanding, the descriptor queue and the FIFO
are empty, and MBIST is not running. That holds from the cycle in which the
back end issues the last beat slot of the packet before, which is up to eight
cycles before that packet's last egress beat. This run measures the
condition at the ports on the RTL, and the documents are corrected. No RTL,
test or layout changed.

The back end issues a packet's max(*d*, *m*, 2) beat slots one a cycle,
slot 0 eight cycles ahead of the first egress beat (*Plan of smaltite-afu*,
"First-beat latency" and "FIFO"). With *d* the beats of the declared length
after clamping and *m* the egress beats of the packet before, whose first
egress beat is in cycle *e*, the last slot goes out in cycle
*e* + max(*d*, *m*, 2) - 9. A packet whose first beat is taken in that cycle
or later reads its entry early.

The probe
---------

A scratch testbench, built from ``tests/egress_rate``'s harness with every
packet checked beat by beat against the reference model, on the RTL of
commit 50c2000 (release 2.1's RTL) with the bench sources of ``make
bench-sources``. egr_tready stays high, and the probe marks each packet that
took the early read by the set-up's peek_take at its pop. Cycles below are
counted from the handshake of a packet's first beat.

Sweep. Packet o enters an empty block, and two 64-byte transmit packets q and
p (one beat in, two out, SA entry of format 1) follow back to back. q is
offered an even number of cycles after o's acceptance, from 2 to o's taken
beats + 40, or right behind o's last beat where that is later. 16 kinds of
o, 1,551 packets:

====================== ==================== ================= ============== ============
Packet o               Beats taken,         First and last    Bound          q reads
                       declared, out        egress beat of o  e+max(d,m,2)-9 early from
====================== ==================== ================= ============== ============
tx 64                  1, 1, 2              15, 16            8              8
rx 108                 2, 2, 2              15, 16            8              8
tx 180                 3, 3, 4              15, 18            10             10
tx 300                 5, 5, 6              15, 20            12             12
rx 300                 5, 5, 5              15, 19            11             12
tx 300, format 4       5, 5, 6              15, 20            12             12
rx 300, format 4       5, 5, 5              15, 19            11             12
tx 1,500               24, 24, 25           15, 39            31             32
rx 1,500               24, 24, 24           15, 38            30             30
tx 9,216               144, 144, 145        15, 159           151            152
rx 9,216               144, 144, 144        15, 158           150            150
bypass 300             5, 5, 5              15, 19            11             12
rx 227, late tlast +5  9, 4, 4              15, 18            10             10
tx 311, late tlast +1  6, 5, 6              15, 20            12             12
tx 600, early tlast    10 (2 sent), 10, 10  15, 24            16             16
rx 600, early tlast    10 (3 sent), 10, 10  15, 24            16             16
====================== ==================== ================= ============== ============

Where the bound is odd, q's first beat can only be taken in the next start
cycle. Every q taken at or after the bound read early and left 15 cycles
after its acceptance, with p 4 cycles behind it. Every q taken before left
after 17 cycles, with p 2 cycles behind it. For the 64-byte o, q accepted in
cycles 8 to 16 read early while o was still inside, and the pair (q, p) took
4 cycles where the rule as written before allowed 2. A receive packet of 227
declared bytes with five beats past a late ing_tlast, followed at its first
start (cycle 10) by a transmit packet of 311 declared bytes with one beat
past, gave that packet an early read and the pair behind it 8 cycles, against
7 for *n* = 6 (a separate run of three such triples, each with another packet
behind).

Random runs: 20,000 packets each, 60% of 64 to 300 bytes (110 on receive),
32% up to 1,600 and 8% up to 9,216, on SA entries of formats 1 to 4. Before
each packet the ingress idles for no cycle (40%), 1 to 24 cycles (45%) or 25
to 160 cycles (15%). Framing errors pad an early ing_tlast after 1 to 20
beats or run 1 to 6 beats past a late one, and bypassed packets use an entry
of format 0. The prediction for each packet is its handshake cycle
against *e* + max(*d*, *m*, 2) - 9 of the packet before.

==== ====================== ======== =============== ====== ============== ======= ===================
Seed Mix                    clk_core SA commands     Early  Early with the Mis-    Pair after an early
                            (ps)     apart (clk_csr) reads  packet before  matches read, beyond *n*
==== ====================== ======== =============== ====== ============== ======= ===================
1    well framed            941                      9,875  3,364          0       2 to 3
2    15% errors, 10% bypass 941                      10,094 3,364          0       0 to 3
3    as 2                   941                      9,821  3,286          0       0 to 3
4    30% errors             800                      9,877  3,367          0       0 to 3
5    as 2                   941      1 to 6          9,877  3,269          0       0 to 5
6    as 2                   800      1 to 3          9,868  3,398          0       0 to 5
7    well framed            941      1 to 12         9,744  3,220          0       2 to 5
==== ====================== ======== =============== ====== ============== ======= ===================

Errors are early or late ing_tlast, bypass packets use an entry of format 0,
and SA commands (reads and writes on entries other than the packets') leave
the stated clk_csr cycles between one command's end and the next one's
start. "Early with the packet before" counts the early reads taken while the
packet before was still inside. Every run checked every packet with no error,
and every early read left its first beat 15 cycles after the acceptance.
Without SA traffic no pair after an early read took more than *n* + 3
cycles. With SA traffic some took up to *n* + 5, within what the rule's
paragraph on the skips of SA accesses allows; the probe did not tie each of
them to an access.

Run 48 marked early-read packets the same way, by peek_take at the pop. Its
streams were separated by pauses of 0 to 40 cycles, and 1,644 of its 7,856
early reads (counted again from its logs for this record) came while the
packet before was still inside. Its pairs after an early read therefore
already held this case, and its figures stand. Only its record's sentence
that the first packet into an empty block reads early named the case too
narrowly.

Documents
---------

* *Interface of smaltite-afu*, "Rates and latency": the first exception
  gives the condition at the ports, once. "SA table access" refers to it,
  and says that the bench sweeps the SA access cases with a packet that
  enters an empty block.
* *Plan of smaltite-afu*: "First-beat latency" gives the quiet term as the
  cause and refers to the interface. "FIFO" says that the back end's slots
  count the input beats that the FIFO keeps (the declared length's).
* README and design review row 65.

Not run
-------

The probe is not committed and not in CI. It ran on the RTL only, kept
egr_tready high, and never closed the ingress or ran MBIST. Under stalls of
egr_tready the cycle form does not apply; the condition in the back end's
terms follows from its cause but was not run. The header comment of
``afu_sa_table`` still names only the early read of a packet entering an
empty block. It is left for the next RTL change, since this change touches
no RTL.

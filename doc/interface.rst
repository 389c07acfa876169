Interface of smaltite-afu
=========================

smaltite-afu sits between the adjacent packet pipeline of one port and that
port's AES-GCM engine. Release 2.0 runs at 1.25 GHz for a 400G port (see "Rates
and latency" for the frames it carries at line rate), and up to release 1.3 the
block ran at 1.0625 GHz for a 200G port. Transmit and receive packets arrive
interleaved on one 512-bit AXI4-Stream. The block inserts (transmit) or strips (receive) the
security header and the 16-byte tag, moves the packet so that the first
encrypted byte starts a 16-byte lane, patches the length fields, rewrites the
invariant CRC and hands each beat to the engine with a two-bit mask per byte.

Everything a testbench needs to predict the egress stream and the register
reads is on this page. Byte offsets count from 0, multi-byte header fields are
in network order (most significant byte first), and "beat" means one transfer
of 64 bytes.

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

=============== ===== ================================================================
Port            Dir   Description
=============== ===== ================================================================
clk_core        in    Core clock, 1.25 GHz (800 ps); 1.0625 GHz (941 ps) up to release 1.3
clk_csr         in    AXI4-Lite clock, 531.25 MHz (1882 ps), asynchronous to clk_core
clk_test0..3    in    Test clocks, 100 MHz, one per scan group
rst_core_n      in    Core reset, active low, asserted asynchronously
rst_csr_n       in    AXI4-Lite reset, active low, asserted asynchronously
=============== ===== ================================================================

Ingress stream (clk_core)
~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ============================================================
Port                Dir   Description
=================== ===== ============================================================
ing_tdata[511:0]    in    Byte *i* of the beat is ing_tdata[8i+7:8i]; byte 0 is first
ing_tkeep[63:0]     in    Not used: the declared length frames the packet
ing_tlast           in    Last beat of the packet as the sender sees it
ing_tvalid          in    Beat valid
ing_tready          out   Beat accepted when ing_tvalid and ing_tready are both high
ing_tuser_dir       in    0 transmit, 1 receive; read on the first beat only
ing_tuser_len[13:0] in    Declared packet length in bytes, CRC trailer included;
                          read on the first beat only
ing_tuser_sa[8:0]   in    Security association index; read on the first beat only
=================== ===== ============================================================

Egress stream (clk_core)
~~~~~~~~~~~~~~~~~~~~~~~~

====================== ===== ==========================================================
Port                   Dir   Description
====================== ===== ==========================================================
egr_tdata[511:0]       out   Byte *i* of the beat is egr_tdata[8i+7:8i]
egr_tkeep[63:0]        out   Low for the leading null bytes and past the packet's end
egr_tlast              out   Last beat of the packet
egr_tvalid             out   Beat valid; held with its data until accepted
egr_tready             in    Beat accepted when egr_tvalid and egr_tready are both high
egr_tuser_mask[127:0]  out   Two bits per byte, byte *i* at [2i+1:2i]; codes below
egr_tuser_sa[8:0]      out   The packet's SA index; the same on every beat of a packet
egr_tuser_dir          out   The packet's direction; the same on every beat
egr_tuser_seq[63:0]    out   Sequence number of the packet; the same on every beat
egr_tuser_format[2:0]  out   Header format 1 to 4, or 0 for a bypassed packet
egr_tuser_tag[127:0]   out   Receive tag on the last beat, byte *i* at [8i+7:8i];
                             zero on other beats and on transmit packets
egr_tuser_error        out   Set on the last beat of a packet with a length error or
                             a bypassed one; zero on other beats
====================== ===== ==========================================================

While egr_tvalid is low the other egress outputs carry no meaning.

AXI4-Lite (clk_csr)
~~~~~~~~~~~~~~~~~~~

The slave follows AXI4-Lite with a 16-bit byte address and 32-bit data. The
ports are csr_awaddr[15:0], csr_awvalid, csr_awready, csr_wdata[31:0],
csr_wstrb[3:0], csr_wvalid, csr_wready, csr_bresp[1:0], csr_bvalid,
csr_bready, csr_araddr[15:0], csr_arvalid, csr_arready, csr_rdata[31:0],
csr_rresp[1:0], csr_rvalid and csr_rready. Only OKAY (00) and SLVERR (10) are
returned. The slave handles one access at a time. When a write (address and
data both present) and a read are waiting in the same cycle, the write is taken
first.

Test
~~~~

================= ===== ==============================================================
Port              Dir   Description
================= ===== ==============================================================
scan_mode         in    1 selects the test clocks and bypasses the reset synchronizers
scan_en           in    Shift enable; also opens every clock gate
scan_in[15:0]     in    Chain inputs, four chains per scan group (chain 4g to 4g+3)
scan_out[15:0]    out   Chain outputs
================= ===== ==============================================================

In functional use scan_mode and scan_en are held low.

Packet format
-------------

Both directions carry the same layers. The parser accepts:

* Ethernet: destination, source, EtherType at offset 12.
* Up to two VLAN tags (TPID 0x8100 or 0x88A8), each 4 bytes, so the layer 3
  header starts at l3 = 14, 18 or 22.
* IPv4 (EtherType 0x0800): version 4, IHL of 5 to 15, protocol 17, and neither
  the MF flag nor a fragment offset. Its header is 4 x IHL bytes.
* IPv6 (EtherType 0x86DD): version 6 and next header 17, with no extension
  headers. Its header is 40 bytes.
* UDP, 8 bytes, at l4.

The insertion point is ins = l4 + 8, at most 90. Every packet ends in a 4-byte
CRC trailer that the block rewrites.

Security header
~~~~~~~~~~~~~~~

The header is 8 x format bytes long (format 1 to 4 gives 8, 16, 24 or 32
bytes). Its layout is the same in both directions.

======== =========================================================
Bytes    Content
======== =========================================================
0        format in bits [2:0], bits [7:3] zero
1        SA index bit 8 in bit 0, other bits zero
2        SA index bits [7:0]
3        zero
4 to 7   format 1: sequence number bits [31:0]
4 to 11  formats 2 to 4: sequence number bits [63:0]
rest     zero
======== =========================================================

Transmit packets get a header built from the SA entry. On receive, byte 0 and
the SA index in bytes 1 and 2 must agree with the SA entry and the sideband
index. The reserved bits are not checked.

Security association entry
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the 512 entries is 128 bits.

=========== ================================================================
Bits        Field
=========== ================================================================
[2:0]       format: 0 invalid, 1 to 4 valid, 5 to 7 invalid
[7:3]       reserved, stored and read back
[15:8]      tag length in bytes; only 16 is valid
[63:16]     reserved, stored and read back
[127:64]    transmit sequence number: the next one to be used
=========== ================================================================

An entry is valid when its format is 1 to 4 and its tag length is 16. Every
transmit packet on a valid entry takes the entry's sequence number and leaves
the entry holding that number plus one. Receive packets never change the
table.

From release 1.3 an entry's last number is all ones in the bits that its
header carries: bits [31:0] for format 1 (0x0000_0000_FFFF_FFFF,
0x0000_0001_FFFF_FFFF and so on) and bits [63:0] for formats 2 to 4. The last
number is never sent, so a header number never repeats by wrapping. A transmit
packet that finds its entry at the last number is bypassed and flagged as on
an invalid entry, takes no number and leaves the entry as it is. The entry
stays stopped until a write without KEEP_SEQ gives it a new number. Which
number is last follows the entry's format at the time of the packet, so a
write with KEEP_SEQ that changes the format can stop or release an entry.
Software must change a format only by a write without KEEP_SEQ, because a
format 1 header would otherwise carry a number that it carried before (for
example after a move from format 1 to format 3 at 0xFFFF_FFFF and back).
Up to release 1.2 a format 1 header wrapped from 0xFFFF_FFFF to 0 and the
entry went on, and formats 2 to 4 wrapped modulo 2^64.

Framing by the declared length
------------------------------

The declared length frames the packet. A length over 9,216 is taken as 9,216
and one under 64 as 64, and both are length errors. The packet then has
n = ceil(len / 64) input beats.

* If ing_tlast comes on beat *n*, the packet is well framed.
* If ing_tlast comes earlier, the block pads the packet to *n* beats with zero
  bytes (ing_tready is low while it pads) and flags a length error.
* If ing_tlast has not come by beat *n*, the block accepts and drops the
  following beats up to and including the one with ing_tlast, and flags a
  length error.

A length error leaves the packet's processing unchanged and only sets
egr_tuser_error on its last beat. Bytes of the last input beat past the
declared length after clamping are ignored, so a packet declared under 64
bytes keeps its input bytes up to 63.

Parse failure
~~~~~~~~~~~~~

A packet is bypassed when any of these holds:

* the layers do not match the list above, or a third VLAN tag follows two;
* the SA entry is invalid;
* transmit: the SA entry holds its last sequence number (from release 1.3);
* transmit: len < ins + 4;
* receive: len < ins + H + 20, where H is the header length of the SA's format,
  or header byte 0 or the header's SA index disagrees with the entry's format
  or the sideband index.

The smallest secured receive packet is therefore ins + H + 20 bytes, which is
70 for Ethernet, IPv4 without options and UDP with an 8-byte header. The
64-byte minimum length is the smallest secured size on transmit only, where
the same layers need just ins + 4 = 46 bytes.

A bypassed packet leaves exactly as it came in (the first *len* bytes, CRC
included, no null bytes), with every mask code 00, egr_tuser_format 0,
egr_tuser_seq 0, egr_tuser_tag 0 and egr_tuser_error set on its last beat. It
takes no sequence number.

Egress packet
-------------

Let H be the header length and len the declared length after clamping. The
packet is moved by P leading null bytes so that its first encrypted byte starts
a 16-byte lane:

* transmit: P = (16 - (ins + H) mod 16) mod 16
* receive: P = (16 - ins mod 16) mod 16

Because ins is even and H is a multiple of 8, P is even and lies between 0
and 14.

Transmit layout, by egress byte position:

=============================== =================================================
Positions                       Content
=============================== =================================================
0 to P-1                        null (tkeep low)
P to P+ins-1                    input bytes 0 to ins-1, lengths patched
P+ins to P+ins+H-1              security header
P+ins+H to E-1                  input bytes ins to len-5 (the payload)
E to E+15                       tag slot, zero bytes, filled by the engine
E+16 to E+19                    invariant CRC
=============================== =================================================

with E = P + H + len - 4, so the egress packet ends at L = E + 20.

Receive layout:

=============================== =================================================
Positions                       Content
=============================== =================================================
0 to P-1                        null (tkeep low)
P to P+ins-1                    input bytes 0 to ins-1, lengths patched
P+ins to E-1                    input bytes ins+H to len-21 (the payload)
E to E+3                        invariant CRC
=============================== =================================================

with E = P + len - H - 20 and L = E + 4. Input bytes len-20 to len-5 are the
tag, which leaves on egr_tuser_tag of the last beat with input byte len-20 in
bits [7:0]. The received header's sequence number (bits [31:0] only for format
1) leaves on egr_tuser_seq.

The egress packet has ceil(L / 64) beats. A transmit packet grows by at most
14 + 32 + 16 = 62 bytes, so it has at most one beat more than it came in with.
A receive packet shrinks by at least 16 + 8 - 14 = 10 bytes and never has
more.

Length patching
~~~~~~~~~~~~~~~

With D = H + 16 on transmit and D = -(H + 16) on receive, all fields modulo
2^16:

* IPv4 total length (l3 + 2) gains D, and the header checksum (l3 + 10)
  becomes ~(~C +' ~M +' M'), where +' is ones'-complement addition, C the old
  checksum, M the old and M' the new total length (RFC 1624, equation 3);
* IPv6 payload length (l3 + 4) gains D;
* UDP length (l4 + 4) gains D, and the UDP checksum (l4 + 6) becomes zero,
  since the payload changes in the engine after this block.

Mask codes
~~~~~~~~~~

===== ==================================================================
Code  Meaning
===== ==================================================================
00    bypass: neither encrypted nor authenticated
01    authenticate only
10    encrypt and authenticate
11    tag slot (transmit only)
===== ==================================================================

Every byte of the Ethernet header and VLAN tags is bypass, because routers on
the way rewrite addresses and tags. In the layer 3 and 4 headers, the fields
that change on the way or are patched here are bypass and the rest are
authenticate-only:

=========== ================================================================
Header      Bypass bytes (offsets within the header)
=========== ================================================================
IPv4        1 (DSCP, ECN), 2 and 3 (total length), 8 (TTL), 10 and 11
            (checksum); options are authenticate-only
IPv6        0 to 3 (version, traffic class, flow label), 4 and 5 (payload
            length), 7 (hop limit)
UDP         4 and 5 (length), 6 and 7 (checksum)
=========== ================================================================

The security header is bypass, the payload is 10, the transmit tag slot is 11,
and the CRC trailer, the null bytes and bytes past the end are 00.

The engine packs the authenticate-only bytes of a packet, in packet order,
into 16-byte blocks before it hashes them. The number of null bytes differs
between the two ends of a link (a 42-byte header with an 8-byte security
header gets 14 on transmit and 6 on receive), so the authenticated bytes do
not sit in the same lanes at both ends, and only packing makes the two tags
agree. The encrypted bytes start a lane at both ends.

Invariant CRC
~~~~~~~~~~~~~

The CRC is the Ethernet CRC-32 (reflected polynomial 0xEDB88320, initial value
0xFFFFFFFF, final XOR 0xFFFFFFFF) over egress positions P to L-5. Each byte
whose mask code is 01 enters as it is, and every other byte enters as 0xFF.
The result is written least significant byte first at positions L-4 to L-1.

Replacing the encrypted bytes, the tag slot and the mutable fields by a
constant keeps the CRC valid after the engine has encrypted or decrypted the
payload and written the tag, in both directions, and after routers rewrite
the layer 2 header. The CRC of the input packet is not checked.

Rates and latency
-----------------

The ingress accepts one beat a cycle inside a packet. A packet may start at
most every second cycle, and only while the FIFO has room for a packet of the
largest size (144 beats) and the descriptor queue has an entry. A packet's
first beat is taken only in every second cycle of a free-running phase, which a
core reset restarts, so while the ingress waits for a start ing_tready is low in
the other cycles. Each later beat of a packet is taken in a cycle of the parity
of its index, so after a gap in ing_tvalid inside a packet the next beat may
wait one cycle.

A packet of *n* input beats leaves within *n* + 1 egress cycles while
egr_tready is high, counted from its first egress beat to the next packet's
first egress beat in a back-to-back stream. Here *n* counts every beat that
the ingress takes for the packet, so the zero beats that pad an early
ing_tlast and the beats dropped after a late one are included. There are two
exceptions:

* A packet reads its SA entry early ("SA table access") when, by the cycle
  in which its first beat is taken, the back end has issued the last beat
  slot of the packet before it. The back end issues a packet's
  max(*d*, *m*, 2) beat slots one a cycle, the first eight cycles ahead of
  its first egress beat while egr_tready is high. Here *d* counts the beats
  of the packet's declared length after clamping (the zero beats of an early
  ing_tlast included, the beats dropped after a late one not), and *m* its
  egress beats. The condition therefore holds in an empty block, and, while
  egr_tready stays high from the first egress beat of the packet before (in
  cycle *e*), from cycle *e* + max(*d*, *m*, 2) - 9 on. When *d* is at most
  *m*, that is eight cycles before the last egress beat of the packet before,
  which may still be leaving. A packet that reads its entry early leaves two
  cycles ahead of the packets behind it, so the next packet's first beat may
  follow its own by up to *n* + 3 cycles.
* When packets begin to back up behind the packet set-up, the descriptor
  queue starts to keep descriptors in its macro, and one pair may then take
  *n* + 2 cycles. This happens at most once each time the queue starts to use
  its macro. It can happen again while the block stays busy, once the queue
  has drained to its output buffer and a backlog forms anew. The FIFO absorbs
  the lost cycle.

A waiting SA access makes the back end skip starts ("SA table access"), and
the pairs around it take longer by the cycles that the skips cost. While
packets wait in the FIFO, a stall of egr_tready for *k* cycles delays the
packets behind it by exactly *k* cycles. With the block empty, the first beat
of a packet leaves at most 16 cycles after it was accepted, which is 12.8 ns
at 1.25 GHz.

At 1.25 GHz a 400G port is carried at line rate, except frames of 129 to 139
bytes and transmit frames under 100 bytes that grow from two beats to three. A
frame of *len* bytes (CRC included) arrives every (*len* + 20) / 40 cycles. A
transmit frame that grows from two beats to three needs three cycles, which
takes 100 bytes, and every frame of three input beats needs four cycles at the
ingress, which takes 140 bytes. The smallest frames (64 bytes, two beats on
transmit) arrive every 2.1 cycles, so the block has 5% more packet starts than
they need.

Registers
---------

Byte addresses; bits [1:0] of an address are ignored. A write updates only the
bytes whose strobe is set, except that a command register acts on the whole
word. Addresses not listed return SLVERR and read as 0. Bits that the table
does not list read as 0, and writes to them have no effect. After a core reset
every register but ID reads 0.

=========== ============== ===== =========================================================
Address     Name           Type  Description
=========== ============== ===== =========================================================
0x000       ID             RO    0x4146_5501
0x004       CONTROL        RW    bit 0 INGRESS_CLOSE: no new packet is accepted; reset 0
0x008       STATUS         RO    bit 0 QUIET, bit 1 MBIST_BUSY, bit 2 MBIST_DONE,
                                 bit 3 MBIST_PASS
0x00C       MBIST_CONTROL  WO    bit 0: start a run
0x010       MBIST_FAIL     RO    bits [10:0]: macro failed in the last run
0x020-0x02C SA_DATA0..3    RW    staging register, SA_DATA0 holds bits [31:0]
0x030       SA_COMMAND     WO    bits [8:0] index, bit 16 WRITE, bit 17 KEEP_SEQ
0x040       TX_PACKETS     RO    transmit packets that have left, modulo 2^32
0x044       RX_PACKETS     RO    receive packets that have left, modulo 2^32
0x048       ERROR_PACKETS  RO    packets that left with egr_tuser_error set
=========== ============== ===== =========================================================

A write to an RO register is answered with OKAY and changes nothing. The WO
registers MBIST_CONTROL and SA_COMMAND read as 0 with OKAY.

Setting INGRESS_CLOSE stops new packet starts from the clk_core cycle after the
write has reached the core, which is before its write response. A packet whose
first beat was accepted earlier is still taken in full. QUIET reads 1 while
INGRESS_CLOSE is set, but only once every packet inside the block has left,
that is, after the handshake of its last egress beat, and no dropped tail of a
packet is still being taken at the ingress.

The MBIST_FAIL bits are 0 to 7 for the FIFO macros, 8 and 9 for SA banks 0 and
1, and 10 for the descriptor macro. MBIST_PASS is set when the last run found
no fault. MBIST_FAIL and MBIST_PASS read 0 until a run has completed, so they
are 0 after a core reset and while a run is busy. MBIST_DONE is set when a run
ends, and cleared by a start and by a core reset.

The counters count on the handshake of a packet's last egress beat. They are
on the core side, so they keep counting through a clk_csr reset.

SA table access
~~~~~~~~~~~~~~~

A write to SA_COMMAND with WRITE clear reads entry *index* into SA_DATA. A
write with WRITE set writes SA_DATA to the entry in one macro write. With
KEEP_SEQ set the entry keeps its live sequence number instead of taking
bits [127:64] of SA_DATA. The live value includes every transmit packet that
has already read the entry, and a stopped entry stays stopped through a write
with KEEP_SEQ that keeps its format. A transmit packet on a stopped entry
still makes its write-back, with the number unchanged, so it meets a write as
any other transmit packet does. The write response comes after the entry has been
read or written.

An SA write and packet traffic on the same entry meet as follows:

* A packet that was accepted on the ingress after the write response sees the
  new entry. A packet whose last beat left before the write address was
  accepted saw the old one. For packets in between, either is correct.
* Sequence numbers on an entry never repeat or skip: each transmit packet
  that takes a number takes the previous one's number plus one, except that
  the first packet that sees a write without KEEP_SEQ takes the written
  number. A packet on a stopped entry takes none, and a written number that
  is itself a last number leaves the entry stopped.
* A packet that saw the old entry never writes its sequence back over the new
  one.

A waiting SA access takes the table at the latest after two more packet
starts. The back end then skips one start for a read and two for a write, and
the FIFO absorbs them. In a burst of back-to-back smallest packets a read
delays the last packet by 2 cycles and a write by 6 cycles, after which the
block runs at the full rate again (bench run test=csr_latency). From the
handshake of the write data to csr_bvalid, an SA access takes at most 40
clk_core cycles at the stated clock frequencies.

At 400G line rate with smallest packets the block has one spare start in 42
cycles at 1.25 GHz, about 29.8 million a second, and SA commands must fit in
it. Software must keep the sustained rate of SA reads plus twice the SA
writes (KEEP_SEQ writes included) at most 29.6 per microsecond. Bare SA reads
at least 18 clk_csr cycles apart and SA writes at least 36 clk_csr cycles
(68 ns) apart meet it. With clk_csr at 531.25 MHz the AXI4-Lite port itself
keeps reads, sequence polling, whole-entry writes and a rekey with polling
within that figure, because each also moves two or four words of SA_DATA. A
KEEP_SEQ write stages two words only, so software must space KEEP_SEQ writes
itself.
Above the budget the FIFO takes up about 46 skipped starts beyond the spare
ones, and then ing_tready is held low until the commands ease.

=============================== =========================== ===========================
Commands at 400G (clk_core      Ingress never held back     Ingress held back at
800 ps, clk_csr 1,882 ps)
=============================== =========================== ===========================
KEEP_SEQ writes                 14.76 per us (36 cycles)    15.18 per us (35 cycles)
SA_COMMAND reads alone          29.52 per us (18 cycles)    31.26 per us (17 cycles)
SA_COMMAND writes alone         14.76 per us (36 cycles)    15.18 per us (35 cycles)
Reads, polls, whole-entry       at any rate the port        not reached through the
writes, rekey with polling      carries (up to 16.9 per us) port
=============================== =========================== ===========================

The cycles in brackets are the command interval in clk_csr cycles, measured by
``make sa-rate-test`` with 100,000-cycle bursts (run 43).

A packet that reads its SA entry early (the first exception in "Rates and
latency" gives when) reads it while its header is parsed. This early read
takes the table ahead of a waiting SA access, which moves to a later read
slot. When an access reaches the core within a few cycles of such a packet,
the outcome is as follows. In every case the packet's first beat leaves
within the 16 cycles of "Rates and latency", and the access stays within its
40 cycles. The bench sweeps these cases with a packet that enters an empty
block.

=============================== ====================================== ===============================
Access                          On the packet's own SA                 On another SA
=============================== ====================================== ===============================
Read (WRITE clear)              The packet is unchanged. SA_DATA holds  Neither is affected.
                                the entry as it was before or after
                                the packet, so a transmit packet's
                                sequence number may or may not be
                                counted.
Write with KEEP_SEQ             The packet sees the old or the new     Neither is affected.
                                fields, with the same live number in
                                either case. Whether it is stopped
                                follows the format that it sees.
Write without KEEP_SEQ          The packet sees the old entry, or the  Neither is affected.
                                new one with the written sequence
                                number.
=============================== ====================================== ===============================

The writes follow the three rules above. For example, a transmit packet on
entry 5 that meets a write of entry 5 without KEEP_SEQ leaves either with the
old format and the old sequence number *s*, after which the entry holds the
written one, or with the new format and the written number, after which the
entry holds that number plus one.

MBIST
~~~~~

Writing 1 to MBIST_CONTROL bit 0 starts a March C- run over all eleven macros.
It is accepted (OKAY) only while QUIET is set and no run is busy. Otherwise the
write returns SLVERR and nothing starts. A write with bit 0 clear does nothing
and returns OKAY. A run takes about 2,600 clk_core cycles. Ingress stays closed
while it is busy, and SA_COMMAND returns SLVERR and does nothing. A run leaves
the packet counters unchanged. At the end every macro holds
zeros, so every SA entry reads as format 0 and its packets are bypassed and
flagged until the entry is written again. The FIFO and descriptor queue start
empty.

A start therefore never meets a packet inside the block. A start written while
the ingress is open is refused, even if the block is empty at that moment,
and a packet arriving then is handled as usual. While INGRESS_CLOSE is set, a
packet offered at the ingress waits with ing_tready low. INGRESS_CLOSE may be
cleared during a run, and the ingress then opens once the run has ended.

Resets
------

Each reset is asserted asynchronously and released inside the block on its own
clock. The minimum lengths are 16 cycles of clk_core for rst_core_n and 8
cycles of clk_csr for rst_csr_n. These cover the two-stage synchronizers, the
opening of the clock gates, the pipeline and the handshake between the clocks.

======================= ==================================================================
Event                   Outcome
======================= ==================================================================
rst_core_n asserted     ing_tready and egr_tvalid fall at once, with no clock edge.
                        Packets inside the block are lost. A transmit packet lost in
                        the reset may already have taken its sequence number, which
                        then never leaves the block. Registers return to their reset
                        values. The SA table keeps its contents. A CSR access that is
                        waiting, or that starts during the reset, returns SLVERR,
                        except near the release (see below).
rst_csr_n asserted      The csr\_ ready and valid outputs fall at once. An access in
                        progress is lost. Packets keep flowing with the last
                        configuration, and an SA access that had already reached the
                        core completes there. The registers keep their values.
Both asserted           As both rows above.
======================= ==================================================================

The csr side learns of a core reset through a synchronizer, two to four
clk_csr cycles late, so an access that finds the core in reset waits six
clk_csr cycles for it to end before it is refused. An access during a core
reset is therefore answered with SLVERR (a read returns 0) at most 10 clk_csr
cycles after its address handshake or after rst_core_n falls, whichever is
later, unless the reset ends within that wait. An access that starts in the
last few clk_csr cycles of a reset may then be served normally after the
release, and either outcome is correct there. An access that reached the core
before rst_core_n fell may have been carried out, and its answer is then OKAY
or SLVERR. After an SLVERR on an SA write, software reads the entry back
before writing it again.

The neighbours of the block are reset with rst_core_n: the adjacent packet
pipeline and the engine drop their partial packets together with it. After
either reset ends, the next access or packet is handled normally, including
one in the first cycle after the release.

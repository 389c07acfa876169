Plan of smaltite-afu
====================

smaltite-afu prepares the packets of one 200G port for its AES-GCM engine. The
NIC carries four instances, one per port. Transmit and receive packets come in
interleaved on one 512-bit stream. For each packet the block inserts (transmit)
or strips (receive) the security header and the 16-byte tag, moves the packet so
that the first encrypted byte starts a 16-byte lane, patches the length fields,
rewrites the invariant CRC and sends every beat to the engine with a two-bit
mask per byte. What is seen at the ports and registers is specified in
*Interface of smaltite-afu*, and this page describes the hardware behind it.

The block is one flat level in ASAP7 at 1.0625 GHz (941 ps) with 11 SRAM
macros. The specification estimated about 48,000 cells. The first synthesis
of the full RTL gave 83,295, and the corrected plan is about 83,000
synthesized and 100,000 placed cells (see `Planned size`_). It runs at one 64-byte beat per cycle, at
the packet rate that *Interface of smaltite-afu* gives in "Rates and latency".

Data flow
---------

Data moves from west to east. Beats enter on the west edge into the ingress
register, which frames each packet by its declared length. From there every
beat goes two ways at once. The raw beat is written into the elastic FIFO, and
the first two beats of each packet also go to the parser, which decodes the
layers and pushes one descriptor per packet into the descriptor queue.

The FIFO stores raw beats only. Every change of length happens after it, in the
back end, which pops a descriptor, reads the packet's security association
(SA), and rebuilds the packet from the FIFO's beats. The back end patches the
lengths, shifts the payload around the inserted or removed header, builds the
mask, opens or removes the tag slot, computes the CRC and drives the egress
register on the east edge. Because the FIFO sits ahead of all growth, it
absorbs both the extra beat of a transmit packet and any backpressure from the
engine, and the ingress never has to stall inside a packet.

The AXI4-Lite slave, the clock crossing and MBIST sit on the south side next to
the CSR and test pins.

Units
-----

Each module is in its own file under ``rtl/``. The clock domain is the one the
unit's registers use (see `Clocks`_). The register counts are those of the
first synthesis of the full RTL, which has 18,725 registers in all.

.. list-table::
   :header-rows: 1
   :widths: 18 10 52 20

   * - Module
     - Domain
     - Function
     - Registers
   * - afu_ingress
     - ungated
     - Input register, framing by the declared length (padding and dropping),
       ing_tready
     - 555
   * - afu_parser
     - front
     - Ethernet, VLAN, IPv4 or IPv6 and UDP within the first two beats.
       Finds the insertion point, and on receive reads the header's format
       and SA index. Pushes the descriptor.
     - 397
   * - afu_desc_queue
     - fifo
     - Descriptor queue in the 128x64 macro with a bypass register when
       empty, and a small flop queue of end status (length errors)
     - 324 and 1 macro
   * - afu_fifo
     - fifo
     - Pairs beats into 1024-bit rows, writes and reads the eight FIFO
       macros, unpacks, tracks free rows
     - 3,124 and 8 macros
   * - afu_back_end
     - back, fifo
     - Contains the units below, from packet set-up to the egress register
     -
   * - afu_packet_setup
     - back
     - Descriptor pop, SA read and write-back requests, every per-packet
       offset (P, H, shifts, field positions)
     - 1,758
   * - afu_sa_table
     - fifo
     - 512 x 128-bit SA table in two banks by index bit 0, one-cycle
       sequence forward, CSR access with its starvation rule
     - 843 and 2 macros
   * - afu_len_patch
     - back
     - Length fields and IPv4 checksum, patched in input byte positions
     - 560
   * - afu_shift_head
     - back
     - The only shifter. From a window of three input beats it moves the
       head by P and the payload by P + H (transmit) or P - H (receive),
       and its merge stage puts together each output beat with its header,
       mask, keep and trailer marks. The output beat count is set here.
     - 3,581
   * - afu_header_build
     - back
     - Transmit security header from the SA entry, in the merge stage
     - in afu_shift_head
   * - afu_mask
     - back
     - Two-bit code per byte, including the tag slot, in the merge stage
     - in afu_shift_head
   * - afu_shift_tail
     - back
     - Moves no data. Takes the receive tag from its input byte positions
       in the window into one aligned 128-bit block, and marks the CRC
       trailer positions of each output beat.
     - in afu_shift_head
   * - afu_len_crc
     - back
     - Invariant CRC-32 in its init-zero form over the covered bytes,
       right-aligned to end on a beat boundary. Each beat goes through one
       512-bit XOR matrix, summed from one 32-bit partial per lane. A
       three-stage delay line holds the beats until the CRC can be written
       into the trailer.
     - 4,134
   * - afu_egress
     - back
     - Output register and one-entry skid buffer, egr_tready
     - 2,814
   * - afu_csr
     - csr
     - AXI4-Lite slave, one access at a time, write before read
     - 12
   * - afu_csr_bridge
     - csr, ungated
     - Four-phase request and acknowledge between clk_csr and clk_core, data
       held while the request is up
     - 180
   * - afu_csr_regs
     - ungated
     - CONTROL, SA staging register, counters, SA command port, MBIST start
     - 276
   * - afu_mbist
     - ungated
     - March C- controller for the eleven macros, per-macro fail bits
     - 36
   * - wrappers
     -
     - afu_sram_64x256, afu_sram_256x128 and afu_sram_128x64 (each with its
       MBIST input mux, read register and compare), afu_clock_gate,
       afu_clock_mux, afu_sync, afu_reset_sync
     -

The implementation differs from the first plan in these places:

* The length and checksum patch was planned inside afu_len_crc, after both
  shifters. It is now its own module, afu_len_patch, and works in input byte
  positions ahead of the head shifter. Every patched field lies before the
  insertion point, where the head shifter moves bytes by P alone, so no output
  byte changes (see *Design review of smaltite-afu*). afu_len_crc keeps only
  the CRC.
* The back end's packet set-up is its own module, afu_packet_setup.
* The SA table is not a top-level unit. afu_sa_table sits inside
  afu_back_end, on the fifo clock with the other macros.
* The core-side registers are in afu_csr_regs. afu_csr is only the AXI4-Lite
  slave on clk_csr.
* The receive header fields and the receive tag are taken by position, not
  through the shifters. After the null bytes the received header starts on a
  lane boundary (P + ins is a multiple of 16), so its sequence number comes
  from a fixed place in the lane. The tag is input bytes len-20 to len-5, and
  it is taken in input byte positions as those beats pass.
* There is no second shifter. The head shifter already builds every output
  beat, tag slot and trailer included, so nothing moves after it and the beat
  count is set there. afu_shift_tail kept its name but only picks up the
  receive tag and marks the trailer, and it sits with afu_header_build and
  afu_mask in the head shifter's merge stage.
* The CRC runs in its init-zero form. The first four covered bytes are the
  Ethernet destination, which enter as 0xFF, so folding the 0xFFFFFFFF start
  value into them gives zeros. Leading zero bytes leave the state at zero, so
  the covered bytes can be moved up to end on a beat boundary and every beat
  takes the same 512-bit step. The CRC needs three register stages (aligned
  beat, lane partials, state) instead of the two planned, and the beats wait
  for it in a three-stage delay line.

Framing rules that size the hardware
------------------------------------

The byte layouts are in *Interface of smaltite-afu*, sections "Packet format"
and "Egress packet". These are the rules that set the size of the datapath.

An output beat is four 16-byte lanes, one AES block each. Inside a lane the
byte order is the AES state order, filled down the first column of the 4x4
state and then across the columns (background article on DES and AES
instruction extensions, section "New crypto on the block: AES"). The engine
takes each lane as one counter block, so the first encrypted byte of every
packet must start a lane. We reach that by putting P leading null bytes in
front of the packet.

The insertion point is ins = l4 + 8. It is always even, because l3 is 14, 18
or 22 and both IP header lengths are multiples of 4, and the header length H
is a multiple of 8. P tops up ins + H (transmit) or ins (receive) to a
multiple of 16, so P is even as well and at most 14. For example a 42-byte
header with an 8-byte security header gets 14 null bytes on transmit and 6 on
receive. The hardware carries P in four bits and would take 15.

A transmit packet grows by at most 14 + 32 + 16 = 62 bytes (null bytes,
largest header, tag). Since 62 is less than one beat, a packet of *n* input
beats leaves in at most *n* + 1 beats. A receive packet loses its header (at
least 8 bytes) and its tag (16) and gains at most 14 null bytes, so it shrinks
by at least 16 + 8 - 14 = 10 bytes and never has more beats than it came in
with.

The head shifter moves the payload by P + H on transmit (at most 14 + 32 = 46
bytes) and by P - H on receive (down to -32). It builds that move in one pass
from a window of three input beats (previous, current and next), sized for
-32 to +47 bytes. SHIFT_REACH (``afu_pkg``) stays at 64. It only bounds the
move in an assertion, so a reach of 32 gives the same netlist. A reach below
47 bytes would need the two-pass mode, which is not built, so the reach
cannot bring the cell count down. No packet takes a second pass.

Packets are 64 to 9,216 bytes, so the largest has 9,216 / 64 = 144 beats. A
packet that fails to parse is known within its first two beats and leaves
unchanged with an all-bypass mask. Length errors only set the error bit on
the last beat. No packet is dropped, and one bad length never misframes the
packets after it.

FIFO
----

The FIFO holds eight fakeram7_64x256 macros in two banks of four. Four macros
side by side make one 1024-bit row, which holds two beats. Each bank has 64
rows, so the FIFO has 128 rows or 256 beats.

Writes happen on even cycles and reads on odd cycles of a free-running phase
bit on the ungated clock. A 1024-bit write every second cycle is 512 bits a
cycle, exactly one beat a cycle in, and the reads give the same rate out. The
pair register collects two beats and writes them together. Each packet starts
a new row, so a packet with an odd beat count leaves the second half of its
last row unused, and a one-beat packet takes a whole row.

A new packet may start only while the FIFO has room for a 144-beat packet,
which is 72 rows. The room flag is sampled two cycles before a start reaches
the ingress, and up to two rows of earlier packets can be written in that
time, so the check asks for 72 + 2 = 74 free rows. The other 128 - 74 = 54
rows are the FIFO's working slack. They take engine backpressure and the
two-cycle skips of the SA table (see below). Since every packet takes at least
one row, at most 54 packets sit in the FIFO when a new one starts, and the
128-entry descriptor queue does not fill in practice. Its room check stays as
a safeguard.

Read data of every macro is registered directly, with no logic between the
macro and the flop. An access in cycle *c* gives registered data in cycle
*c* + 2.

A FIFO row stays in its bank's read registers until the back end takes it.
The head row and the row after it always sit in different banks, so both can
wait there: each phase-1 cycle the bank without the head fetches the row after
the head, and the head's bank fetches the head, or the row two on once its
head is taken. The read registers load only after a read, so a write to the
same bank leaves a waiting row alone. The head beat is therefore ready in
either phase, and a packet's first beat never waits for the read phase. The
back end's sequencer gives a packet max(*n* in, *n* out, 2) beat slots, where
*n* in counts the input beats that the FIFO keeps (those of the declared
length, with the padding of an early ing_tlast and without the beats dropped
after a late one) and *n* out the output beats, and issues the next
packet's slots right behind them whenever the set-up has its parameters. Each
row is read once. The rate that this gives at the ports, with its exceptions,
is in *Interface of smaltite-afu*, "Rates and latency", where the start rule
also rounds *n* in up to an even count.

Descriptor and SA slot schedules
--------------------------------

The descriptor macro and each SA bank follow the same phase bit as the FIFO.
Writes use phase 0 and reads phase 1. The back end starts a packet at most
every second cycle, so each packet gets exactly one SA read slot and one
write-back slot in its bank.

The descriptor queue passes a descriptor straight into its two-entry output
buffer while its macro side is empty. While the set-up holds four packets it
pops no descriptor, and once two descriptors wait in the buffer the next one
is staged, written to the macro in a phase-0 cycle and read back in a phase-1
cycle. It reaches the buffer's head about four cycles later than through the
bypass, so the head runs empty for one pop slot and the set-up issues one
empty slot. We lose that cycle once each time the queue starts to use its
macro. From then on the queue delivers a packet every two cycles from its
macro until the macro side has drained, and the FIFO takes the lost cycle as
one more waiting row. This is the second exception in *Interface of
smaltite-afu* ("Rates and latency").

The table below shows two transmit packets, k and k+1, started back to back
on the same bank. The read of k+1 comes before the write-back of k, so when
both use the same entry the macro would return a stale sequence number. The
forward register holds k's incremented sequence number and replaces k+1's read
data when the indices match. In that case the macro read is skipped and its
slot stays free. From release 1.3 a packet on a stopped entry (at the last
number that its header can carry) is bypassed but still makes its write-back,
with the number unchanged, so the forward register then holds the same number
and the next packet on the entry is stopped too.

===== ===== ===================================== ====================================
Cycle Phase Packet k                              Packet k+1
===== ===== ===================================== ====================================
t     1     SA read
t+1   0
t+2   1     read data registered, sequence + 1    SA read (skipped on a forward hit)
t+3   0     write-back                            
t+4   1                                           read data registered, or forward
t+5   0                                           write-back
===== ===== ===================================== ====================================

A CSR access to the table uses a free slot of its bank. A CSR write sends the
whole 128-bit staging register in one macro write. It either installs a new
sequence number or keeps the live one, including a pending write-back's, and it
cancels that entry's pending write-back and forward. The outcomes seen at the
ports are in *Interface of smaltite-afu*, section "SA table access".

Back-to-back transmit packets on one bank can use every slot of that bank. A
CSR request that has waited through two packet starts therefore takes the next
slot, and the back end skips one start. The skip costs two cycles, and the
FIFO absorbs them. Note that at the peak workload (back-to-back minimum-size
transmit packets, two egress beats each) the back end has no idle cycle, so
every skip stays in the FIFO as one more row until traffic eases. The 54 rows
of slack hold 54 such skips before the start rule holds a packet back at the
ingress.

First-beat latency
------------------

With the block empty, the first beat of a packet must leave within 16 cycles
of its acceptance, which is the specification's limit. The plan budgeted 13
pipeline cycles and three cycles of allowance for a late read slot and
margin. The bench measures 15 cycles (``FIGURE first_beat_latency`` of
+test=workload), and a cycle trace of one packet gives the steps below,
counted from the cycle in which the first beat is accepted (run record
*First-beat latency*).

======== ============================================== ======================
Cycle    Step                                           Unit
======== ============================================== ======================
0        first beat accepted, on an even cycle          afu_ingress
1        ingress register, early SA read issued         afu_ingress,
                                                        afu_sa_table
2        parser stage 1, FIFO row written               afu_parser, afu_fifo
3        parser stage 2, FIFO row read                  afu_parser, afu_fifo
4        descriptor pushed, early SA entry valid        afu_desc_queue,
                                                        afu_sa_table
5        descriptor popped, SA hit, FIFO row waits in   afu_packet_setup,
         the read registers                             afu_fifo
6        set-up offset stage                            afu_packet_setup
7        parameters valid, slot 0 issued                afu_packet_setup
8        slot registers                                 afu_shift_head
9        shifter window                                 afu_shift_head
10       shift                                          afu_shift_head
11       merge                                          afu_shift_head
12 to 14 CRC delay line                                 afu_len_crc
15       egress register, egr_tvalid                    afu_egress
======== ============================================== ======================

When the back end is idle, the SA read starts from the first beat's sideband
index while the parser works, so the entry is there when the descriptor is
popped. The FIFO row comes back in cycle 5 and waits in its bank's read
registers until slot 0 takes it in cycle 7 (see `FIFO`_). Only the head bank's
enable depends on the late take signal. Idle here is the quiet term of the
early read request in ``afu_sa_table``: the set-up has no packet outstanding,
the descriptor queue and the FIFO are empty, and MBIST is not running. That
holds in an empty block and also once the back end has issued the last beat
slot of the packet before, while that packet is still leaving. *Interface of
smaltite-afu* ("Rates and latency") gives the condition at the ports in its
first exception.

A packet whose first beat is taken before then goes through the normal lookup
in the read slot after its pop, and with the back end free its first beat
leaves in cycle 17. A packet that reads its entry early therefore leaves two
cycles ahead of the packets behind it, which is that first exception.

A CSR table command used to be able to take the early read's slot, and the
packet then waited for a normal lookup and left after 17 cycles. The early
read now has priority for the phase-1 slot. A waiting command takes the next
free slot, but not the one in which an early read returns, because its write
would then fall in the cycle of that packet's pop. The set-up side is held off
while a command write enters the pending register, so the pop would wait a
cycle. A command write to the packet's own SA refreshes the held early entry,
so the packet needs no second read. An MBIST start is refused unless QUIET is
set, so it never meets a packet inside the block.

The workload run sweeps an SA read, an SA write with KEEP_SEQ and a
whole-entry write over every arrival cycle from three before to three after
the early read, each to the packet's own SA and to another one. It covers both
clk_core parities by slipping clk_csr by one clk_core period. It then sends
spaced packets beside random CSR table traffic, after the full-load window so
that the power figures keep their meaning. The mbist run sweeps refused starts
in the same way, and holds a packet at the closed ingress over a whole run.
Each run fails on any packet from an empty block that leaves after more than
16 cycles.

========================== ================== ===============================
RTL                        first_beat_latency Packets over 16 cycles
========================== ================== ===============================
commit 4440930             17                 45 in the workload run
early read first           15                 none
========================== ================== ===============================

Both figures come from the workload run of the present bench, built and run
as sign-off's bench check does. The bench of commit 4440930, which had no SA
access near an early read, gave 15 on that commit's RTL.

Clocks
------

============ ========= =========================================== ===============
Clock        Period    Source                                      Uncertainty
============ ========= =========================================== ===============
clk_core     941 ps    NIC PLL, core tree                          30 ps setup,
                                                                   8 ps hold
clk_csr      1,882 ps  same PLL, fabric tree, asynchronous to      60 ps setup,
                       clk_core                                    8 ps hold
clk_test0..3 10 ns     tester, asynchronous                        none given
============ ========= =========================================== ===============

clk_core enters on the south edge. Its root feeds four group muxes
(afu_clock_mux), one per scan group, which select clk_test0 to clk_test3 when
scan_mode is 1. A fifth mux selects clk_test3 for the clk_csr registers. The
muxes sit together beside the test clock pins, so the test clocks reach them
over short stubs of equal length. The tree is built for clk_core through the
muxes, and the same group trees then carry the test clocks, balanced in every
mode.

Each group trunk feeds three root clock gates (afu_clock_gate), one for each
gated domain, which makes twelve gates. The ingress register, the phase bit,
the reset synchronizers and the core-side CSR logic stay on the ungated group
clocks. Below the back-end gates, afu_egress has one more gate in each group
for its skid entry (see `Port budgets`_), enabled by every beat that the back
end pushes.

====== ================= ============================================ ===========================
Domain Gated clock       Units                                        Enable (ORed)
====== ================= ============================================ ===========================
front  clk_front[3:0]    afu_parser                                   ingress beat valid, parser
                                                                      busy
fifo   clk_fifo[3:0]     afu_fifo, afu_desc_queue, afu_sa_table, all  ingress beat valid, parser
                         eleven macros                                busy, FIFO, descriptor
                                                                      and SA busy, MBIST active
back   clk_back[3:0]     rest of afu_back_end, afu_egress included    back end busy, descriptor
                                                                      valid, FIFO not empty
====== ================= ============================================ ===========================

Every enable is built from registered state and never from a port. Each gate
is placed at the root of its own domain's subtree, beside the registers that
make its enable. An enable then loses only the latency of that local subtree,
not the whole tree above the leaves. A gate near the clock root, fed from a
port with 376 ps of input delay, would miss setup by about 45 ps and lose the
first beat after an idle period. The test enable of every gate is scan_en.

Every root gate is also forced open while the core is in reset. A flop on
the ungated group 0 clock holds a registered copy of the synchronized core
reset (reset_active), and it is ORed into all twelve enables. We need this
because the control flops use a synchronous reset, and a gate that was closed
when the reset came would keep that reset from its flops. The stage gates
below the root gates, the skid gates of afu_egress among them, follow the
rule in `Stage gates`_ instead.

Crossings between clk_csr and clk_core go only through afu_csr_bridge. The
request and acknowledge pass through two-flop synchronizers (afu_sync), and
the data is held while the request is up. The data paths are bounded at one
clk_core period (941 ps) by set_max_delay.

Stage gates
~~~~~~~~~~~

The flops we map to have no enable pin, so every enabled register bit used
to take a hold mux in front, 13,654 of them at RTL freeze, with a buffer
tree on each enable (see `Cells by unit`_). The wide datapath registers now
load on a clock gate of their own instead. A stage gate is an
afu_clock_gate inside the unit that holds the stage, clocked from a group
clock clk[g] below the root gate. A stage that spans the byte lanes has one
gate per scan group, each loading its own group's lanes. A stage that lies
wholly in one group, such as the parser's stages or a parameter-queue entry,
has one gate on that group's clock (CTRL_GROUP, or the entry's group in
SETUP_QUEUE_GROUPS). A flop's scan group is the group of its clock, so every
flop behind a gate is in the gate's group. Its test enable is scan_en, as for
the root gates, so shift reaches every flop.

======================= ===================================== ======= ===============================
Unit                    Stage                                 Gates   Opened by
======================= ===================================== ======= ===============================
afu_parser              stage 1, stage 2, descriptor          3       first beat, s1_valid, fire
afu_parser              header window, one gate per lane      4       first beat (lanes 2 and 3),
                                                                      second beat (lanes 0 and 1)
afu_fifo                pair register, first and second half  8       phase and wr_valid,
                                                                      take_arrival
afu_fifo                read registers of each bank           8       a read of the bank in the
                                                                      cycle before, or MBIST active
afu_desc_queue          staging register, head, next entry    3       push that misses the bypass,
                                                                      load or pop, load behind the head
afu_sa_table            pending and forward, early entry,     3       write-back or command update,
                        command read data                             early read or refresh, read
                                                                      back
afu_packet_setup        descriptor, offset stage, head, slot  4       pop_now, stage_e, stage_f or
                                                                      queue_pop, issue
afu_packet_setup        parameter queue, one gate per entry   4       write of the entry
afu_len_patch           next-beat register and field values   4       move
afu_shift_head          window (current, previous, slot)      4       move
afu_shift_head          shift stage                           4       take
afu_shift_head          merge stage                           4       adv and shift_valid
total                                                         53
======================= ===================================== ======= ===============================

afu_egress adds four more for its skid entry, one per group, opened by every
pushed beat (see `Port budgets`_), which makes 57 gates below the root gates.
afu_len_crc brought 15 more with its narrow delay line at the freeze (commit
009482e), one a stage and scan group and three for its state and fields.

A stage's enable is built from registered state (adv is a register in
afu_egress, the valids are registers), never from a port. The gate sits
below the root gate near its own registers. Its enable must arrive earlier
than a D pin would need it by the latency of the small subtree below the gate,
plus the gate's own clock-to-output delay and the difference between its
setup and a flop's. An enable that read a port would see it later still, by
that same amount. Sign-off times every enable pin as a setup end at SS. The
enables with the longest cones (take_arrival, pop_now, the early-entry
refresh, and adv, which now reaches about two dozen gates) are read first on
a 1.1 layout.

A gated register copied straight from another one no longer passes the hold
mux's AO32, and a copy from an ungated register into one behind two gates
also sees the skew between the branches. Hold repair buffers these paths,
and the buffers count against the 8% limit and against the area saving.

One reset rule holds for every stage gate, the skid gates included. Only
registers without a reset sit behind a stage gate, and stage gates are not
forced open in a core reset. The control registers with a synchronous reset
stay on the group clock with their enables, so the forced-open root gates
bring them the reset. The stage-gate enables are built from those control
registers, so the gates close within three edges of the reset. ``make
reset-gates`` checks the rule (*Project checks of the afu layout*, section
"Clock gates in a core reset and in shift").

Two stages had no enable before. The FIFO read registers took the macro
output in every cycle, and the set-up's queue head reloaded from the queue
in every cycle. Both now load only when their value can change, so they hold
the same value whenever it is used. A macro's output changes only after an
access, and the head changes only with a new entry or a pop. Each
parameter-queue entry is written whole in the one cycle of its stage_f and
never again, so the head cannot keep a stale copy. The head keeps its old
contents through a core reset where release 1.0 reloaded entry 0. Neither is
valid then, and no slot is issued from it before the next entry loads it.

These stages keep their hold muxes:

* the ingress register, whose load reads ing_tvalid, the block's worst
  setup path;
* the egress output register, whose load reads egr_tready;
* registers narrower than 32 bits, and the 32-bit CSR response of
  afu_csr_regs, which loads once an access.

Scan
----

Scan groups are fixed in the RTL. Group *g* holds byte lane *g* (bytes 16\ *g*
to 16\ *g* + 15) of every datapath register, with the matching bits of every
per-byte vector. Control registers are shared out between the groups by each
module's CTRL_GROUP parameter, so that the four groups' register counts agree
within 1%. All clk_csr registers are in group 3 behind their own mux, and the
control registers are placed to offset them.

Each group has four chains, 16 in all (scan_in and scan_out bits 4\ *g* to
4\ *g* + 3), and the chains are balanced within 2%. No chain leaves its group.

The one-entry skid took 988 registers out of the block, more of them from
group 2, the egress control group, than from the others. At commit 07c8a9f
group 2 holds 4,191 registers against 4,452 to 4,484 in the others, and the placed chains run from 1,047 to 1,121
flops, so the floorplan check fails on the 2% balance. The control registers
must be shared out again before release 1.1, and every later change that
removes registers from one group needs the same count.

In shift mode the four test clocks are staggered by a quarter period, at 0,
2.5, 5 and 7.5 ns. Each edge then switches only about a quarter of the flops,
so the package never sees every flop switch on one edge. In capture mode
all four clocks pulse together, so paths between groups see the skew between
the group trees. Hold on those paths is checked at the fast corner, and the
balanced trees through the muxes keep that skew small.

scan_en is held by case analysis in both test modes (1 in shift, 0 in
capture) and is not timed as a signal. It reaches the test enable of every
root and stage gate and the SE pin of every flop. With the shift clocks
staggered, some group still has an edge to come at any point of a shift
cycle, so scan_en must change only in a tester cycle in which no test clock
pulses, between the last shift and the capture pulse and again after it.

Resets
------

rst_core_n and rst_csr_n each have their own synchronizer (afu_reset_sync),
asserted asynchronously and released synchronously on their own clock. In scan
mode the synchronizer is bypassed. Control flops after it use a synchronous
reset, and datapath flops have no reset.

The handshake outputs ing_tready and egr_tvalid, and the csr ready and valid
outputs, are also ANDed with their own domain's asynchronously asserted
reset. They fall as
soon as the reset is asserted, with no clock edge, so no transfer completes in
the first cycle of a reset. The outcome of each reset and the minimum lengths
are in *Interface of smaltite-afu*, section "Resets".

MBIST
-----

afu_mbist runs March C- on clk_core over addresses 0 to 255 for all eleven
macros at once. Each SRAM wrapper suppresses the accesses beyond its depth. The
ten operations per address of March C- give 10 x 256 = 2,560 accesses, and
with the two-cycle read latency a run takes about 2,600 cycles (2.4 us). A run
is started by a CSR write and only on a quiet pipeline. The MBIST mode times
the controller's paths through the wrapper muxes into the macros. Start
conditions and the state after a run are in *Interface of smaltite-afu*,
section "MBIST".

Each wrapper compares its own registered read data, one fail bit per macro.
The FIFO read registers now sit behind stage gates, and mbist_active opens
those gates in every cycle of a run, so the compare sees the same data in the
same cycle as in release 1.0. A gate that stayed shut would leave an earlier
word in the register, and the first read that expects the other value would
fail. Note that +test=mbist only checks that every macro passes, so a compare
that never fails would pass it as well.

Memories
--------

================ ================= ===== ============ ========= =================================
Use              Macro             Count Size (um)    Area      Organization
                                                      (um2)
================ ================= ===== ============ ========= =================================
elastic FIFO     fakeram7_64x256   8     33.25 x 46.8 12,449    two banks of four, 1024-bit rows,
                                                                256 beats
SA table         fakeram_256x128   2     16.72 x 84.0 2,809     bank by SA index bit 0
descriptor queue fakeram7_128x64   1     16.72 x 21.6 361       128 descriptors of 64 bits
total                              11                 15,619
================ ================= ===== ============ ========= =================================

The PDK ships no model for fakeram7_64x256 and fakeram7_128x64, and its
fakeram_256x128 model ORs each write into the old word and reads X while
idle. We therefore use our own models of all three (``tb/sram/``). The macro
read data comes 218 ps after the clock, or 240 ps with the 10% derate for a
typical-only view, and every input needs 50 ps of setup and hold. Timing
figures on macro paths rest on these typical-only views and are estimates.

Size
----

The first synthesis of the full RTL (commit c944f91, run record *First
synthesis and the shifter reach*) gave 83,295 cells and 18,725 registers,
against the 48,000 cells of the plan. Its standard cells take 12,184 um2,
against the 7,500 um2 estimated.

The registers explain most of it. The back-end units hold 13,690 of them (see
`Units`_), because the head shifter's three-beat window, its merge stage, the
CRC's aligned beat and three-stage delay line, the egress register and its two
skid entries are each a full beat of data with tkeep, mask and sideband. The
CRC adds its alignment shifter and its XOR matrix. The shifter
reach does not change the netlist (see `Framing rules that size the
hardware`_), so it cannot bring the count nearer 48,000.

Planned size
------------

We plan the block at about 83,000 synthesized and 100,000 placed cells. The
specification's 48,000 placed cells was an estimate, and these figures replace
it. They come from a synthesis of the frozen RTL (commit f79fa83) that keeps
the module hierarchy but still optimizes across module borders, and from the
layout of record (run 13). The hierarchical run gives the same 82,997 standard
cells, 18,598 registers and 11 macros as the flat synthesis of run 13, and
every cell in it belongs to a module. The counts below are standard cells, so
the macros are left out.

These are the figures of release 1.0. Release 1.1 synthesizes far fewer
cells, and its plan is derived again below, in the same way, from the
synthesis of the 1.1 freeze (see `Planned size of release 1.1`_).

Cells by unit
~~~~~~~~~~~~~

A wrapper is counted with the unit that holds it. afu_header_build, afu_mask
and afu_shift_tail are flattened into afu_shift_head, so their cells count
there. The cells of afu and afu_back_end themselves are almost all inverters at
the ports and at the units' borders.

========================================== ========= =========== ====== =====
Unit                                       Registers Other cells Cells  Share
========================================== ========= =========== ====== =====
afu_shift_head                             3,581     18,737      22,318 26.9%
afu_len_crc                                4,132     14,365      18,497 22.3%
afu_egress                                 2,814     8,000       10,814 13.0%
afu_fifo                                   3,124     6,035       9,159  11.0%
afu_packet_setup                           1,758     4,484       6,242  7.5%
afu_len_patch                              560       2,660       3,220  3.9%
afu_sa_table                               843       1,814       2,657  3.2%
afu_parser                                 397       1,056       1,453  1.8%
afu_ingress                                555       660         1,215  1.5%
afu_desc_queue                             324       852         1,176  1.4%
afu_csr, afu_csr_bridge, afu_csr_regs      468       1,321       1,789  2.2%
afu_mbist                                  36        121         157    0.2%
clock gates, muxes and reset synchronizers 4         24          28     0.0%
afu and afu_back_end (ports, borders)      2         4,270       4,272  5.1%
total                                      18,598    64,399      82,997
========================================== ========= =========== ====== =====

Most of the count is registers and the two cells that come with each. The
flops we map to (DFFHQN) have no enable and only an inverted output. Of the
18,598 registers, 13,654 have a hold mux in front for their enable and 12,895
drive an inverter at their output. Flops, hold muxes and inverters make 45,147
cells, 54% of the block. A 512-bit stage with an enable therefore costs about
1,500 cells before it does anything else.

Cells by pipeline stage
~~~~~~~~~~~~~~~~~~~~~~~

Here each logic cell is charged to the registers whose inputs it reaches, and
a cell that reaches the registers of several stages is shared out evenly
between them. The logic figures include the hold muxes and inverters above,
and are rounded. The three tables together hold the 82,997 cells.

The full-beat stages are the bulk. Each carries the 512 data bits, and from
the merge stage on it also carries 64 keep, 128 mask and 64 trailer bits and up
to 214 bits of sideband (sequence number, tag, SA index, format and flags).
Note that this is about 980 bits a beat, not the 700 first estimated.

======================================== ============== ============== ========= ====== ======
Stage                                    Unit           Bits x entries Registers Logic  Cells
======================================== ============== ============== ========= ====== ======
ingress register                         afu_ingress    512            512       668    1,180
FIFO pair register                       afu_fifo       512 x 2        1,024     2,595  3,619
FIFO read registers                      afu_fifo       256 x 8        2,048     0      2,048
next-beat register and length patch      afu_len_patch  560            560       2,832  3,392
shifter window (current, previous, slot) afu_shift_head 1,210          1,210     3,510  4,720
merge stage                              afu_shift_head 998            998       4,214  5,212
CRC delay line                           afu_len_crc    983 x 3        2,949     4,827  7,776
egress output register                   afu_egress     990            990       3,781  4,771
egress skid entries                      afu_egress     912 x 2        1,824     4,779  6,603
total                                                                  12,115    27,206 39,321
======================================== ============== ============== ========= ====== ======

The shifters and the CRC make the next largest share. Copy A moves the head by
P, copy B moves the payload by P + H or P - H, and the sequence number and
the receive tag are picked from the window by their offsets. The CRC's
alignment is a shifter too. It moves the covered bytes by crc_pos so that they
end on byte 63, from a pair of beats.

===================================== ========= ====== ======
Function                              Registers Logic  Cells
===================================== ========= ====== ======
head shifter copy A                   512       2,956  3,468
head shifter copy B                   512       4,965  5,477
sequence number pick                  64        1,372  1,436
receive tag pick (afu_shift_tail)     128       2,195  2,323
shift-stage fields                    157       330    487
CRC alignment and covered bytes       1,021     6,249  7,270
CRC matrix and state                  162       3,752  3,914
total                                 2,556     21,819 24,375
===================================== ========= ====== ======

The CRC matrix takes about 3,900 cells, well under the 8,000 two-input XORs of
a plain tree. Synthesis builds the XOR trees from two-input XORs and from full
adders used as three-input XORs (1,281 and 645 cells in the matrix), and
shares terms between the 32 rows.

=============================== ========= ====== ======
Other logic                     Registers Logic  Cells
=============================== ========= ====== ======
set-up parameter queue and head 1,387     3,325  4,712
set-up offsets and sequencer    371       1,517  1,888
SA table                        843       2,172  3,015
FIFO macro inputs               0         1,586  1,586
FIFO control and MBIST compare  52        2,217  2,269
parser                          397       1,166  1,563
descriptor queue                324       942    1,266
ingress control                 43        153    196
output ports                    0         596    596
CSR, bridge and counters        468       1,516  1,984
MBIST controller                36        123    159
clocks, resets and unread cells 6         59     65
total                           3,927     15,372 19,299
=============================== ========= ====== ======

From synthesis to the routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Timing repair, the clock trees and hold repair add 20% to the synthesized
count. The table counts the cells of run 13 by instance name in its placed
and final DEF. Taps, end caps, fill and macros are left out, as in sign-off's
placed_cells.

================================ ========= ====== ======
Cells                            Synthesis Placed Routed
================================ ========= ====== ======
synthesized cells still in place 82,997    82,413 82,293
timing and electrical repair     -         8,615  8,938
port buffers                     -         1,565  1,565
clock tree buffers               -         -      1,119
hold buffers                     -         -      5,663
scan-out buffers and tie cells   -         18     4
placed cells                     82,997    92,611 99,582
taps and end caps, not counted   -         7,422  7,422
================================ ========= ====== ======

The largest addition is the buffering against slew, load and fan-out that
timing-driven global placement inserts (8,265 cells named ``rebuffer``). The
hold buffers (``hold``) follow. The rest of the repair cells are named
``load_slew`` and ``remap``, and the port buffers ``input`` and ``output``.
Repair also removes 704 cells of synthesis, 652 of them buffers and
inverters.

The plan is 83,000 x 1.20, about 100,000 placed cells. The project check
``make placed-cells`` fails a layout outside 100,000 plus or minus 10%, that
is 90,000 to 110,000 cells (*Project checks of the afu layout*). The routed
layouts of runs 5 to 13 placed 99,318 to 100,848 cells, within 1% of the
plan, so the band leaves room for the spread of repair between runs. A count outside it
means that about 10,000 cells came or went, as many as all the repair buffers
of run 13 or the whole of afu_egress, and the cause must be found before the
layout is used. Run 13 places 99,582 cells, 0.4% under the plan.

Planned size of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL of the 1.1 freeze (commit 009482e) synthesizes to 61,599 cells,
16,847 of them registers. The layout of record of release 1.1 is run 25. Its
cells, counted by instance name in its placed and final DEF as above:

================================ ========= ====== ======
Cells                            Synthesis Placed Routed
================================ ========= ====== ======
synthesized cells still in place 61,599    61,250 61,196
timing and electrical repair     -         7,931  8,175
port buffers                     -         1,592  1,591
clock tree buffers               -         -      1,478
hold buffers                     -         -      10,990
scan-out buffers                 -         14     8
placed cells                     61,599    70,787 83,438
spare cells, not counted         -         1,044  1,044
taps and end caps, not counted   -         7,068  7,068
================================ ========= ====== ======

The routed layout holds 1.35 times the synthesized count, against 1.20 in
release 1.0. The difference is the hold buffers: the stage gates put the
registers of each stage on a subtree of their own, and the direct register
copies and scan links between subtrees need hold cells that one tree did not
(4,138 of them in front of scan inputs and 4,449 in front of data inputs).
The plan is 61,600 x 1.35, about 83,000 placed cells, and ``make
placed-cells`` fails a layout outside 83,000 plus or minus 10%, 74,700 to
91,300 cells (``PLACED_CELLS_PLAN``, ``PLACED_CELLS_BAND``). Run 25 places
83,438 cells, 0.5% over the plan. As for release 1.0, a count outside the
band means that about 8,000 cells came or went, as many as the timing repair
of run 25, and the cause must be found before the layout is used.

Shifter reach
~~~~~~~~~~~~~

SHIFT_REACH only bounds the move in an assertion of afu_shift_head, and no
logic depends on it. A synthesis of the frozen RTL with SHIFT_REACH at 32
gives a netlist identical to that of run 13 (82,997 cells). The assertion
then no longer holds, because the one-pass move reaches +47 bytes.

A real reach of 32 would need the two-pass mode, which is not built. Only copy
B would shrink. It now picks each output byte from 128 offsets (a 7-bit
offset over the window and 16 zero bytes), and a pass of -32 to +31 bytes
needs 64. Copy A moves by P alone, the tag and sequence picks take bytes from
anywhere in the window, and the window must still hold three beats, since a
move of -32 to +31 reaches 32 bytes into both neighboring beats.

We estimate the saving from a synthesis of copy B's select alone, registered
on both sides, at both offset widths. The 7-bit select takes 5,352 logic
cells and the 6-bit select 4,297. That is 1,055 cells, or about 800 without
the inverters on window bits that copy A and the picks read as well, out of
the 22,318 of afu_shift_head. The second pass then adds at least a 512-bit
mux in front of the window and its control in the set-up, some 500 cells by
the hold mux count above. The net gain is a few hundred cells, well under 1%
of the block, and every packet whose move exceeds 32 bytes would take an
extra cycle (*Design review of smaltite-afu*, row 10). The reach stays at 64
and we cut no function for size.

Area recovery for release 1.1
-----------------------------

Release 1.0 is the layout of run 20 (commit 4f8cefe). Its standard cells take
15,505 um2 with taps and end caps, about twice the 7,500 um2 of the
specification's estimate. Release 1.1 must keep the function and place at least
20% less, so at most 15,505 x 0.8 = 12,404 um2, which means removing about
3,100 um2. Its standard-cell power on the full-load workload window must not
exceed that of 1.0, which is 149.9 mW less 71.0 mW of macros, or 78.8 mW. The
estimates below were made from the files of run 20 before any RTL changed,
and the end of `Measures`_ sets them against what was built.

Where the area is
~~~~~~~~~~~~~~~~~

``make area-breakdown`` (``scripts/area_breakdown.py``) sorts every cell of a
DEF by the role its synthesized cell plays in ``synth.v``, with the LEF sizes of
the kit, and adds the cell powers of sign-off's power run. A cell that synthesis
made keeps its class in the layout, also when repair resized it or the scan swap
made it an SDFH. A hold mux is the logic in front of a flop's D that reads the
flop's own output within three levels, and an inverter behind a flop is one on
its QN. The cells that the layout adds are sorted by the names the flow gives
them. Run on the build and sign-off folders of run 20, it gives this table.

====================== ======= ========== ====== ==========
Class                  Cells   Area (um2) Share  Power (mW)
====================== ======= ========== ====== ==========
flops                  18,597  6,816.0    44.0%  32.60
hold muxes             19,591  2,269.1    14.6%  2.34
inverters behind flops 12,474  583.1      3.8%   5.07
other logic            32,170  3,837.3    24.7%  11.08
timing repair          8,988   765.2      4.9%   11.35
port buffers           1,561   116.0      0.7%   0.68
clock tree             1,119   229.5      1.5%   14.16
hold buffers           8,322   672.7      4.3%   1.53
taps and end caps      7,422   216.4      1.4%   0.00
tie cells              3       0.1        0.0%   0.00
total                  110,247 15,505.4   100.0% 78.81
====================== ======= ========== ====== ==========

Of the 17,808 AO32 of synthesis, 8,922 are the cell in front of a D pin. The
other 8,886 are the 2:1 mux trees of the shifters, the CRC alignment and the
egress selects. Every register of an enabled stage costs an SDFHx1 (0.3645
um2), a hold mux (AO32, 0.1166 um2) and mostly an inverter (0.0437 um2), so
0.525 um2 a bit.

The synthesized cells by unit come from a synthesis of the same RTL that keeps
the hierarchy and still optimizes across it (``set_keep_hierarchy -all
-across`` in a copy of ``tools/synth.tcl``), as for f79fa83 in `Planned
size`_. It gives the same 83,614 cells and 27,419.2 um2 as the flat synthesis
of run 20. Areas are in um2.

========================================= ======= ========== ========= ======= ======== =====
Unit                                      Flops   Hold muxes Inverters Other   Area     Share
========================================= ======= ========== ========= ======= ======== =====
afu_shift_head                            1,044.4 499.7      93.0      1,484.9 3,122.0  25.6%
afu_len_crc                               1,205.1 519.9      113.8     1,050.6 2,889.4  23.7%
afu_egress                                820.6   528.0      34.1      288.6   1,671.2  13.7%
afu_fifo                                  911.0   182.3      60.3      308.6   1,462.2  12.0%
afu_packet_setup                          512.7   181.0      42.0      226.8   962.5    7.9%
afu_len_patch                             163.3   66.4       0.3       239.2   469.1    3.9%
afu_sa_table                              245.8   71.5       10.4      110.8   438.5    3.6%
afu_ingress                               161.8   64.9       0.4       9.9     237.2    1.9%
afu_parser                                115.8   46.0       14.3      41.5    217.5    1.8%
afu_desc_queue                            94.5    34.0       8.4       37.3    174.1    1.4%
afu_csr, afu_csr_bridge, afu_csr_regs     136.5   72.1       10.2      43.2    262.2    2.2%
afu_mbist, clock gates, muxes, resets     12.0    3.8        0.9       10.2    26.9     0.2%
afu and afu_back_end (ports, borders)     0.6     0.1        172.8     77.6    251.1    2.1%
total                                     5,424.0 2,269.6    561.1     3,929.3 12,184.0
========================================= ======= ========== ========= ======= ======== =====

The full-beat stages of `Cells by pipeline stage`_ hold 15,602 of the 18,597
flops and 8,159 um2 of the placed area (52.6%). The table gives their placed
flops, hold muxes and inverters, and the share of cycles in which they hold
over the workload window, read from the activity at the select pin of each
AO32 hold mux. At full load the back end is busy 74% of the cycles and
egr_tready stays high, so the skid entries never load.

============================= ================ ===== ========== =========
Stage                         Unit             Flops Area (um2) Held
============================= ================ ===== ========== =========
ingress register              afu_ingress      512   276.9      0.26
FIFO pair register            afu_fifo         512   269.1      0.51
FIFO read registers           afu_fifo         2,048 792.0      no enable
FIFO second half              afu_fifo         512   305.7      0.51
parameter queue               afu_packet_setup 1,100 563.3      0.88
next-beat register            afu_len_patch    512   278.5      0.00
shifter window                afu_shift_head   1,209 646.0      0.00
shift stage                   afu_shift_head   1,371 769.1      0.26
merge stage                   afu_shift_head   998   523.7      0.26
CRC aligned beat and partials afu_len_crc      1,146 602.6      0.26
CRC delay line                afu_len_crc      2,949 1,537.5    0.00
egress output register        afu_egress       911   566.0      0.26
egress skid entries           afu_egress       1,822 1,028.7    1.00
============================= ================ ===== ========== =========

Measures
~~~~~~~~

**Clock gates for the hold muxes.** A stage whose enable comes from registered
state loads behind afu_clock_gate cells (ICGx2, test enable scan_en) placed
beside its registers, and loses its hold muxes. Its enable must then reach the
gate earlier by the latency of the tree below the gate, about two buffer levels
or 80 ps at SS, and by the gate's own delay and setup, less the mux it no
longer passes. A timing report of run 20's final database with its SS
parasitics gives 149 to 265 ps of slack on the enables of every internal stage
at their D pins, so all of them qualify on this count, and adv drops from
thousands of mux selects to about two dozen gates. Two stages read a port. The ingress
register's enable reads ing_tvalid, whose path to it is the worst of the block
(+37 ps at sign-off), so it keeps its mux. The egress output register and the
skid entries read egr_tready and leave 115 to 131 ps at their D pins. The
output register keeps its mux, and the skid entry loads every pushed beat,
whatever egr_tready does, so it takes gates like the other stages. The
estimate below counts 36 registers of 64 bits or more, about 55 gates,
afu_len_crc's among them, and leaves out counters and the CRC state, whose
own-output logic is not a hold. What was built is in `Stage gates`_, 53 gates
in seven units and 4 on the skid, and afu_len_crc's 15 came with its narrow
delay line.

**Inverters behind flops.** The SEQ library has no scan flop with a true output.
SDFH and SDFL have only QN, and DFFHQx4 has Q but no scan twin, so the scan swap
cannot take it. The inverting hold muxes that would absorb the inversion are
the barred weak drives. A trial synthesis without ``-same_polarity`` gives
nothing (see `Polarity trial`_).

**CRC delay line.** The CRC write reads only crc_pos and the trailer marks, and
changes only the four trailer bytes. The rest of the 983 bits rides the line
because the egress needs it three cycles later. The line must stay three beats
deep, since the CRC needs its three stages (*Design review of smaltite-afu*,
row 7). Feeding it from the shift stage would put the mask decode in front of
the alignment, whose path has 132 ps of slack in run 20, so that is out. The
least an entry can carry is the data, crc_pos, first, last, error, the packet
fields and the edges from which keep, mask and trailer marks are decoded
(edge_a, edge_b, edge_h, edge_e, edge_t, edge_l and edge_auth of 7 bits,
edge_l3 of 6 and the bypass and ipv6 flags). That is 57 bits instead of 256 in
each entry. One decoder after the line (afu_mask with keep and trailer marks)
takes 1,305 cells and 122 um2 in a trial synthesis. The skid entry can carry
the same edges, with the decoder in front of the output register.

This change was made apart from the stage gates, at commit 009482e, without
the decoder after the line: keep and mask ride the line with five flags and
the tag, and the CRC write decodes crc_pos from a register. No register was
added on either path, so the first beat stays at 15 cycles (``FIGURE
first_beat_latency``), and sign-off times the CRC write into the skid at
+188.5 ps at SS in run 27.

**Egress skid entries.** adv is set from the occupancy after each cycle, so
it falls as soon as the egress is full, and a push is never lost. With the
output register and one skid entry, adv = (occupancy_next < 2) still lets a beat
in every cycle while egr_tready is high, because each push meets a pop. A beat
pushed in the cycle in which egr_tready falls takes the skid entry, and adv
falls for the next cycle. When egr_tready rises again the skid entry moves to
the output register and the push of the next cycle goes straight behind it, so
no cycle is lost. The second entry adds nothing to the rate.

As built (commit 07c8a9f), the skid entry keeps the data, keep, mask, last,
tag and error, 834 flops behind four gates opened by every pushed beat. The
other packet fields come from registers of the first beat, which cannot change
while the skid holds a beat because no beat is pushed then. At full load the
back end pushes in about 74% of the cycles, and the skid loads as often.

**FIFO registers.** The estimate proposed one beat register behind the bank
mux (row_rdata) in place of the eight read registers (2,048 bits), with
second_lane taking the second half straight from the mux on take_arrival. That
was not built. For a read in cycle *c*, take_arrival falls in *c* + 2 or
later, and the same bank can be written in *c* + 1, after which the macro
output no longer holds the row. The read registers stay at 8 x 256 bits, hold
a fetched row until it is taken (see `FIFO`_) and load only in the cycle after
a read of their bank or during a memory test (see `Stage gates`_). That saves clock power but no area. The MBIST compare is unchanged
(see `MBIST`_), and so is run 20's worst hold path (rd_out to rdata_low, +28
ps at SS on the typical-only macro view). The pair register stays at 512 bits,
because a row is written whole on phase 0 and the macros have no write mask.

**Sideband.** The sequence number, tag, SA index, format and direction (205
bits) ride the shift stage, the merge stage, three delay entries and the skid
entries. A one-beat receive packet needs its sequence number and its tag on the
same beat, and any stage can hold a first beat, so no stage can drop them. A
queue of packet fields beside the stages would need five entries against seven
beat stages, since packets start at least two slots apart. It saves about 270
bits but needs pointers and a five-way read mux, some 70 um2 net, and we leave
it. The header build can take the sequence number from shift_seq, which equals
shifted.seq on transmit, so shifted.seq (64 bits) can go. The receive sequence
number is picked from the window into shift_seq, which carries it on to the
egress, so egr_tuser_seq of a receive packet does not depend on shifted.seq.
This change is not made yet.

Each measure is estimated on its own from the placed cells of run 20, with
the hold muxes of the skid entry and the delay-line edges counted under the
gates. Cells and areas are of synthesized cells only, and the repair, hold and
clock tree buffers that go with them are left out unless the row says so. Power
is at full load on the workload window, from run 20's cell powers and the held
shares above, with 1.28 uW for the clock pin of an SDFHx1 whose data stay
still.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 6 8 13 10 11 10 10

   * - Measure
     - Cells
     - Area (um2)
     - Share
     - Power
     - Timing
     - Scan
     - Equivalence
     - Reset checks
     - Latency
   * - Clock gates on 36 stages, muxes kept at the ingress and egress output
     - 11,609 less 55 gates
     - 1,383
     - 8.9%
     - -5.4 mW (clock pins -4.0, muxes -1.6, gates +0.1)
     - enables lose about 80 ps and the gate's delay and setup, and have 149
       to 265 ps at D; adv and the skid enable lose their buffer trees
     - one gate per scan group on a wide stage, one on the group clock of a
       stage in one group, SE from scan_en, so the stagger in shift holds
     - gates are instantiated in the RTL, proved as enables as the root gates
       are
     - not forced open, only registers without a reset behind them;
       reset-gates checks them closed in a reset
     - none
   * - Enable buffer trees that feed only hold muxes
     - up to 2,772
     - up to 219
     - 1.4%
     - part of repair's 11.4 mW
     - less load on adv
     - none
     - layout cells only
     - none
     - none
   * - Inverters behind flops
     - 0
     - 0
     - 0.0%
     - none
     - none
     - none
     - would need eqcheck ``polarity: either``
     - none
     - none
   * - CRC delay line and skid entry carry edges, one decoder
     - 750
     - 267
     - 1.7%
     - -0.9 mW
     - decoder (five to six levels) between the line and the egress; to be
       timed
     - 597 + 135 fewer flops; the edges are control bits, so group counts
       to be checked
     - RTL change, proved as usual
     - none
     - none
   * - Egress skid of one entry
     - 3,467
     - 581
     - 3.7%
     - -1.2 mW
     - egr_tready drives the output register (990 flops) and the occupancy
       instead of 2,814 enables
     - 912 fewer flops (988 as built, unevenly over the groups)
     - RTL change, proved as usual
     - skid_valid and adv keep their reset
     - none
   * - FIFO read registers of one beat (not built)
     - 2,028
     - 594
     - 3.8%
     - -3.3 mW
     - macro to register through one mux; worst hold path goes
     - 1,536 fewer flops, 384 a group
     - RTL change, proved as usual
     - none
     - none
   * - shifted.seq dropped
     - 188
     - 34
     - 0.2%
     - none
     - none
     - 64 fewer flops, all from one group
     - RTL change
     - none
     - none
   * - total of the estimates
     - about 20,800
     - 3,078
     - 19.9%
     - about -10.8 mW
     -
     -
     -
     -
     -

The total of the estimates, 3,078 um2 or 19.9%, falls 23 um2 short of the aim
even with the enable buffer trees. It also counts the hold muxes of
afu_len_crc in the gate row and the one-beat FIFO registers, and neither was
built. The spread of repair between layouts (15,165 to 15,289 um2 of cells
without taps in runs 17 to 20, 0.8%) is larger than any margin it could show.

The table gives what was built. The first three rows are each change
synthesized against release 1.0's RTL, and the last is the synthesis of all
three together, the RTL on main after commit 009482e.

=============================== ================== ====== ========== ==========
Change                          Commits            Cells  Area (um2) Less (um2)
=============================== ================== ====== ========== ==========
release 1.0 (run 20)            4f8cefe            83,614 12,184.0
53 stage gates                  ba75f4f to 180303c 73,729 11,209.5   974.5
one-entry skid on 4 gates       07c8a9f            78,949 11,498.8   685.2
afu_len_crc delay line, 15      009482e            76,256 11,286.2   897.8
gates
all three together              009482e            61,599 9,636.3    2,547.7
=============================== ================== ====== ========== ==========

Together the changes take 2,547.7 um2 of synthesized cells, 20.9% of release
1.0's, and 1,756 registers with their scan swap (128 um2) besides. Whether
that holds at 20% of the placed area depends on what repair, the clock trees
and hold repair add to the smaller netlist, which only a layout shows. The
paragraph below was written before the CRC change and the joint synthesis.

Together they take about 1,660 um2 of synthesized cells, 13.6% of release
1.0's. On the placed scale of the aim the 988 registers that went also take
their scan swap (about 72 um2), so what is built comes to about 1,730 um2 of
the 3,101 um2 needed. The enable buffer trees (up to 219 um2), the delay-line
edges (267), shifted.seq (34) and gates on afu_len_crc (at most its 519.9 um2
of hold muxes, part of which the edges already take) would bring that to at
most about 2,770 um2, or 17.9%. The new gates add clock subtrees and the direct
copies add hold buffers, which come off that figure. 20% is therefore not
shown, and on these estimates it is not reached without further measures.
Release 1.1 is judged on ``make area-breakdown`` of its layout, not on a sum of
estimates.

Power no longer falls in every row. The skid loads on every pushed beat, so
the gate row's clock-pin saving for it (about 910 x 1.28 uW, or 1.2 mW) does
not come, and its flops now take new data with each beat. The limit of 78.8 mW
is therefore shown only by sign-off power on the 1.1 layout. Idle power in
release 1.0 is 4.1% of full load (run 20). It hardly moves while full-load
power falls, so a fall of 15% at full load leaves the ratio under 5%, against
the limit of 15%.

No measure here cuts function. Gating the egress output register as well
would save about 96 um2 (0.6%) more, if placed timing shows that egr_tready
still meets the gate with the gate's own delay counted.

Polarity trial
~~~~~~~~~~~~~~

These are syntheses of the RTL of 4f8cefe with copies of ``tools/synth.tcl``
in a build folder, on 4 threads.

=================================== ====== ========== ========= ===============
Setting                             Cells  Area (um2) Registers Inverters
                                                                behind flops
=================================== ====== ========== ========= ===============
keep, same polarity (run 20)        83,614 27,419.2   18,597    12,683
keep, ``-same_polarity`` dropped    83,614 27,419.2   18,597    12,683
free, with or without it            80,675 27,113.2   18,603    13,555
=================================== ====== ========== ========= ===============

Without ``-same_polarity`` the netlist is the same byte for byte, because the
keep policy pairs each register with its source anyway. Under the free policy
``write_register_record`` shows all 18,603 registers still driving their
complement on QN, and 237 register bits removed. Its 306 um2 come from dropped
and merged registers and freer logic, not from the inverters, and sign-off's rtl
check cannot follow such registers. So the inverters behind flops stay, and
the free policy is not counted above.

RTL freeze
----------

The RTL is frozen at commit f79fa83. A later change to the RTL needs a reason
from a report, a review or a failing test.

The outline is derived from the synthesis of f79fa83. Every DFFHQN becomes an
SDFH in the scan swap, which adds 0.0729 um2 a flop, and the macros are
counted by their LEF outlines.

=================================================== ==============
Figure                                              Area (um2)
=================================================== ==============
Synthesis, cells and macros                         27,391.8
Macros (Liberty)                                    15,235.0
Standard cells                                      12,156.8
Scan swap, 18,598 x 0.0729                          1,355.8
Standard cells after the swap                       13,512.6
Macros (LEF)                                        15,619.7
Cells and macros                                    29,132.3
Core at 50% utilization                             58,264.6
=================================================== ==============

At an aspect ratio of 1.6 the height is sqrt(58,264.6 / 1.6) = 190.83 um and
the width 305.33 um. Rounded up to whole rows (0.27 um) and sites (0.054 um),
the core is 707 rows high (190.89 um) and 5,655 sites wide (305.37 um), and
its utilization is 49.98%. The design is laid out on this outline.

RTL freeze of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL of release 1.1 is frozen at commit 009482e, where the stage gates,
the one-entry skid and the narrow CRC delay line are all in and the locked
testbench, coverage, mutants, the reset and gate checks and the equivalence
of the placed netlist pass. The outline is derived from its synthesis as
above.

=================================================== ==============
Figure                                              Area (um2)
=================================================== ==============
Synthesis, cells and macros                         24,871.3
Macros (Liberty)                                    15,235.0
Standard cells                                      9,636.3
Scan swap, 16,841 x 0.0729                          1,227.7
Standard cells after the swap                       10,864.0
Macros (LEF)                                        15,619.7
Cells and macros                                    26,483.7
Core at 50% utilization                             52,967.4
=================================================== ==============

At an aspect ratio of 1.6 the height is sqrt(52,967.4 / 1.6) = 181.95 um and
the width 291.12 um. Rounded up, the core is 674 rows high (181.98 um) and
5,392 sites wide (291.168 um), and its utilization is 49.98%. With 5.13 um
to the die edge on every side the die is 301.428 x 192.24 um, 57,946.5 um2,
8.7% less than release 1.0's 63,489 um2. Sign-off holds it as a goal of its
own (57,950 um2) beside the specification's 63,500 um2.

The edges stay as they were (ingress west, egress east, CSR and test south),
and the floorplan script places the macros and pins from the core edges by
query, so nothing else moves by hand. The band between the FIFO rows falls
from 97.3 to 88.4 um, and the bump grid over the smaller die is derived
again from the final DEF (*Integration of smaltite-afu*).

Floorplan
---------

The first estimate was 7,500 um2 of cells and 15,620 um2 of macros. At 50%
utilization the core needed (7,500 + 15,620) / 0.5 = 46,240 um2, and at an
aspect ratio of 1.6 that gave about 272 x 170 um. The cells came out much
larger (see `Size`_), and the outline was fixed at RTL freeze from the
measured area. The core is 305.37 x 190.89 um (see `RTL freeze`_), and the
figures below are for that outline.

===== ================================= ====== =================
Edge  Ports                             Pins   Layers
===== ================================= ====== =================
West  ing\_                             603    M4 and M6,
                                               alternating
East  egr\_                             913    M4 and M6,
                                               alternating
South csr\_, scan\_, clocks, resets     156    M5
===== ================================= ====== =================

The west and east pins use the two horizontal layers. On the east edge 913
pins over 190.9 um give about 457 pins per layer, one every 0.42 um, against
track pitches of 0.048 um (M4) and 0.064 um (M6). The south pins use the
vertical layer M5 and keep clear of the bank 1 macros along that edge.

The FIFO macros sit in two rows of four, bank 0 along the north edge and bank
1 along the south edge, centered in x. Every fakeram pin is on the macro's
west edge on M4. Each row is therefore built of two mirrored pairs whose pin
edges face a channel of 10 um. A pair is 2 x 33.25 + 10 = 76.5 um wide, and
the two pairs of a row stand 4 um apart, so a row is 157 um and leaves about
74 um free at each end. Signals leave the pins on M5 and M7 over the macros,
which block only M1 to M4. Each pair brings about 1,040 signals (two macros of
521), and the 76.5 um of the pair offers about 1,590 M5 and 1,190 M7 tracks.

The band between the rows is 190.89 - 2 x 46.8 = 97.3 um high and carries the
datapath from west to east. The ingress register and parser are on the west,
the FIFO write register on the west half of the band, the read register and
the back end on the east half, and the egress register along the east edge.

The descriptor macro sits at the west end of the north row, 12 um inside the
core, between the parser and the back end's set-up logic. The two SA macros
stand upright at the east end of the north row beside afu_packet_setup, as a
mirrored pair with a channel like the FIFO pairs (43.4 um wide), 12 um inside
the east edge. They are 84 um tall and reach about 37 um below the north row
into the band, and the 12 um strip beside them takes the north end of the
egress register.

Floorplan of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

The 1.1 outline (see `RTL freeze of release 1.1`_) keeps the edges, the
macro rows and the pin sides. Two settings changed after its global route
was read (run 25's record):

* The FIFO pairs' pin channels are 16 um wide instead of 10. Each channel
  takes about 1,040 pins, whose wires leave through its two ends, and the
  mouths of the north-west and south-west channels were among the hottest
  spots of the route. A row is now 2 x (2 x 33.25 + 16) + 4 = 169 um, centred
  in x, and 5.6 um remain between the north row and the SA pair, whose
  channel stays at 10 um.
* The placement density is 0.40 instead of 0.62. The standard cells fill
  about a third of the free core at global placement, and at 0.62 the
  placer packed afu_shift_head, the set-up queue and the FIFO lane registers
  under the north-west FIFO pair while the south-west quarter stood empty.

With both, the global route went from 4,850 tracks over the adjusted
capacity to 721 on 706 gcell edges, and what is left sits on the macros'
pin strips and at the north-west channel's mouth. A density of 0.30 took it
to 440 tracks, all on the pin strips, but lost 26 ps of setup at the tree
stage. Every pin of a fakeram is on one 46.8 um edge, about eleven a
micrometre, and no placement changes that.

The M8 and M9 mesh is release 1.0's. The plan was to measure the drop at
placement with estimated power and to change the mesh where that asked for
it. Sign-off's IR check needs routed nets, so the drop was measured on each
routed layout instead, which takes about eleven minutes from the RTL: 2.04%
on VSS in run 24 and 2.21% in the release run of 1.1 (run 27), against the
limit of 2.4% at full load, worst at the descriptor macro.

The cause was the bump grid. It had as many rows as whole 50 um pitches in
the die's height, which gave release 1.0's 201.15 um four rows and 1.1's
192.24 um only three. The top row then lay 46 um below the north edge, and
the north-west bump turned from VSS to VDD. Four rows fit at the same pitch
with every pad on the die, so the grid now counts the pads that fit (24
bumps), and the descriptor macro has M6 straps twice as dense. Sign-off
then reads 1.55% on VDD and 1.51% on VSS at full load (run 31). The
estimate before routing (``make ir-estimate``, run 29) takes each macro's
power from its Liberty, about half of what sign-off takes. It reads low at
the macro corners, so a close call between two bump maps needs the macros'
sign-off power as well (run 31).

Power
-----

The standard-cell rails are on M1 and M2. Straps on M5 and M6 also cross the
macros' M4 power pins, M7 straps run above them, and an M8 and M9 mesh carries
the supply from the bumps. The bumps are on a 50 um grid over the block, with
VDD and VSS alternating, and the grid has as many rows and columns as fit
with every 16 um pad on the die. The sign-off power sources are placed on the
M9 straps under each bump's footprint.

Static drop scales with current, so the specification's limit of 3% at 1.25
times full-load power is checked as 3% / 1.25 = 2.4% at the full-load
workload. In shift the limit is 3% with the activity of the scan shift
simulation. The macro estimates for IR are 3 mW per 64x256, 5 mW per 256x128
and 2 mW per 128x64, or 8 x 3 + 2 x 5 + 2 = 36 mW in all.

Threshold voltages
------------------

Synthesis maps cells to LVT and RVT. SLVT cells come only from timing repair.
We plan for under 20% SLVT against the specification's limit of 28% of cells,
which is set by the NIC's leakage budget.

Port budgets
------------

A budget is the outside share of the cycle, counted from the mean clock
arrival at the registers. It holds for both directions of a stream, so
ing_tready has 376 ps of output delay and egr_tready 424 ps of input delay.
The share left inside is the period less the budget and the setup
uncertainty.

=============== ============ ========= ===================================
Ports           Clock        Budget    Left inside
=============== ============ ========= ===================================
ing\_           clk_core     376 ps    941 - 376 - 30 = 535 ps
egr\_           clk_core     424 ps    941 - 424 - 30 = 487 ps
csr\_           clk_csr      940 ps    1,882 - 940 - 60 = 882 ps
scan\_          clk_test0..3 4 ns      10 - 4 = 6 ns (shift and capture)
=============== ============ ========= ===================================

In capture mode the functional ports are timed against the test clock.

From release 1.2 the SDC writes each budget as a number from the mean
arrival, derated as the block's own clock paths are: an input leaves at the
mean late arrival for setup and the mean early one for hold, and an output
is captured at the mean early arrival for setup and the late one for hold.
Up to release 1.1 the budgets counted from the clock pin of the register
nearest the mean, and the flow's timer and sign-off's took opposite sides of
that pin's arrival at the outputs (*Runs*, run 30).

egr_tready is the hard one. The egress is the output register with a
one-entry skid buffer behind it. The back end advances on adv, a register set
from the occupancy of the output register and skid after each edge, so
egr_tready never reaches into the pipeline. Because adv already counts the
beat pushed in the current cycle, the pipeline stops at the edge after the
skid fills. One entry then catches the beat on its way when egr_tready falls,
and with egr_tready high the output register passes a beat every cycle, so
the occupancy stays at one and adv stays high.

The skid takes every pushed beat on a clock gate of its own, and the
occupancy says whether it holds one. Its load waits on no port, which leaves
only the output register (990 flops) and the occupancy behind egr_tready. With
two skid entries on hold muxes the first synthesis put 2,814 flops there.

Hold at the ports is timed at FF with a minimum external delay of zero,
counted from the same mean arrival, so every port path must hold on the
block's own delay. Hold repair works with a margin of 20 ps (run 19), and run
20 met hold at FF by +16.6 ps, on a path from ing_tdata into the ingress
register. The plan sets no further margin at the ports. The second gate level
moves the mean arrival that the budgets count from, while the ingress register
stays ungated and the output register one gate from the root. The port
margins of release 1.1 are therefore read again with ``make handoff-compare``
and set against those of release 1.0 in *Integration of smaltite-afu*,
section "Port budgets and margins".

Sign-off targets
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Measured by
   * - Setup and hold in the func, shift, capture and mbist modes at SS
       (0.63 V, 100 C), hold also at FF, with the port budgets above
     - Sign-off timing with extracted parasitics and 5% OCV
   * - Cell count, planned at about 100,000 placed (82,997 synthesized) for
       release 1.0, and derived again at the 1.1 freeze (see `Planned size`_)
     - ``make placed-cells`` on the final database, 90,000 to 110,000 for
       release 1.0, and sign-off's size check on the synthesized cells
   * - *n* input beats leave within *n* + 1 cycles
     - Bench line ``FIGURE extra_cycles`` in +test=workload, goal
       bench_extra_cycles at most 1
   * - First beat out at most 16 cycles after the first beat in, FIFO empty
     - Bench line ``FIGURE first_beat_latency``, goal
       bench_first_beat_latency at most 16
   * - SLVT at most 28% of cells
     - Project script on the final netlist
   * - Idle standard-cell power at most 15% of full load
     - Sign-off power on the +test=idle and +test=workload activity, ratio
       by project script
   * - Static IR drop at most 3% at 1.25 times full-load power
     - Sign-off IR at the +test=workload activity, limit 2.4%
   * - Static IR drop at most 3% in shift
     - Sign-off IR on the +test=shift activity, ratio by project script
   * - Hold buffers under 8% of cell area
     - ``make cell-usage`` on the final database
   * - 16 chains balanced within 2%, each within one group
     - ``make scan-chains`` on the database, which also traces the test clock
       at every flop's clock pin, and the floorplan check of ``make
       ci-place``
   * - MBIST passes on all macros
     - +test=mbist in gate simulation of the final netlist

Release 2.0 at 1,250 MHz
------------------------

Release 2.0 is release 1.3 closed at 1.25 GHz, so that one block serves a
400G port. At 400G the smallest packets (64 bytes and 20 bytes of preamble
and gap) arrive at 595.2 million a second, and a one-beat transmit packet
leaves as two beats, so the block needs at least 1.19 GHz. At 800 ps it has
5% in hand. Some larger frames need more cycles than their line time, and
*Interface of smaltite-afu* ("Rates and latency") lists the frames that a
400G port carries at line rate. Everything else stays: release 1.3's function with the
sequence-number stop, its outline (301.428 x 192.24 um), its pins and pin
order, the bench and model of record, and every other limit of the
specification. The grade's own limits are ``signoff/afu_1250.limits.toml``.

The 5% in hand must also carry the starts that SA commands skip. With
smallest transmit packets on one bank at line rate, a table read costs one
start and a write two. Software that polls sequence numbers and rekeys at the
same time can take more than 5% of the starts, and the FIFO's 54 rows of
slack then fill and the start rule holds the ingress back until the traffic
eases. At 1.0625 GHz on a 200G port the block had 78% in hand, so this did
not arise.

Run 43 puts figures on it. The spare is one start in 42 cycles, 29.8 million
a second, and the ingress is never held back while SA reads plus twice the
SA writes stay at most 29.6 per us. Every command crosses the AXI4-Lite port
with its SA_DATA words, about 20 ns an access, so reads, polls, whole-entry
writes and a rekey with polling cannot come often enough to exceed that.
Only KEEP_SEQ writes, which stage two words, can, above 14.76 per us.
*Interface of smaltite-afu* gives software the rule.

Cycle budget at SS
~~~~~~~~~~~~~~~~~~

The core tree has 457 to 480 ps of insertion at SS (run 37), so most of a
path's launch and capture clocks run on branches of their own. Sign-off
derates every cell and wire by 5% each way, and CRPR gives back only the
shared part, which for two registers in different scan groups is the root
buffer alone. A register-to-register path then has this much of the cycle:

=============================================== ========= =========
Item                                            941 ps    800 ps
=============================================== ========= =========
Period                                          941       800
Setup uncertainty                               -30       -30
OCV on about 440 ps of unshared tree, each side -44       -44
SDFH clock-to-QN at SS                          -50       -50
SDFH setup at SS                                -35       -35
Left for logic and wires, derated               782       641
The same at nominal SS delay (/1.05)            745       610
=============================================== ========= =========

A root clock gate sits about 200 ps into the tree, and the registers that
make its enable launch at about 480 ps. Its enable therefore has about
280 ps less than a D pin, and the gate's setup is 57 to 70 ps where a flop's
is about 35. The SA table's update gate sits 262 ps in, behind its group's root
gate. The fakerams have a typical view only, so sign-off derates them by 10%:
their 218 ps of clock-to-output becomes 240 ps. Every macro output is
registered in its wrapper with no logic in between, so the hop from the macro
to its read register has 800 - 30 - 44 - 240 - 35 = 451 ps before the wire
and the skew between the macro's clock and the register's. The paths that go
on from the read registers into the band, and the write side into the macro
pins, are register paths like any other. The stream budgets keep their share of the period (40% in, 45% out),
which leaves 800 - 320 - 30 = 450 ps inside for ing\_ and 410 ps for egr\_.

What 800 ps asks of the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's own layout fails 3,636 ends at 800 ps, but that layout was
repaired for 941 ps. Laid out anew at 800 ps, its RTL left 65 ends and
-53.3 ps after the ECO (*Runs*, run 37), from five causes. Each change below
keeps every register and its next-state function, so none adds a cycle, and
each is proved register by register against its parent commit by ``make
conversion-equivalence``.

=================== ======================================= ====== ========================
Unit                Change                                  Cycles Ends (run 37)
=================== ======================================= ====== ========================
afu_packet_setup,   The entry and descriptor selects take   0      update gate -53.3 ps,
afu_sa_table        the registered lookup_data in place of         pending and forward
                    peek_take. The update gate opens on a          -13.9 ps
                    registered window (lookup_data or a
                    held early entry, or a command update),
                    and the write-back decision picks the
                    load at the registers.
afu_ingress         The length limits and the last-beat     0      ready -53.1 ps,
                    index are formed in parallel from              idle, length error
                    ing_tuser_len, and the registered state
                    decode meets them only at the last gate
                    levels before each register.
afu_len_patch       The checksum partials are formed for    0      checksum partials
                    both values of the FIFO's unpack select        -42.1 ps
                    and picked at the end, so the select
                    no longer leads the adder.
MBIST wrappers      The word is reduced first, and the      0      mbist_fail -28.8 ps
                    expect bit only picks the result.
afu_fifo,           The FIFO's empty flag and the status    0      root gate enables
afu_desc_queue      queue's valid compare pointers instead         -12.0 ps (the
                    of subtracting them.                           descriptor queue's own
                                                                   compare was already one)
=================== ======================================= ====== ========================

The first-beat latency therefore stays at 15 cycles (see `First-beat
latency`_), 12.0 ns at 800 ps against the limit of 16 cycles (12.8 ns). The
FIFO row waits in its bank's read registers from cycle 5 until the set-up
takes it, so a stage anywhere up to the set-up's parameters (ingress, parser,
descriptor queue, pop or offset stage) costs one cycle: with one in the
parser, the descriptor is popped in cycle 6, the parameters are valid in 8,
slot 0 takes the waiting row in 8 and the first beat leaves in cycle 16. A
stage after the slot issue also costs one cycle. Either lands exactly on the
limit, and the plan adds none.

RTL freeze of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL of release 2.0 is frozen at commit edcb714, where the five changes
above are in, each proved against its parent, and the bench, coverage and
mutants pass at 941 ps (run 41). The outline is release 1.3's, which the
grade fixes, so no outline is derived from this synthesis. Release 2.0.1
changes no RTL. With the bench's ratio patch below, the bench, coverage and
mutants pass at 800 ps as well (run 45).

The bench of record at the grade's clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps clk_csr at 531.25 MHz (1,882 ps), so the two clocks stand at
a ratio of 2.35, and the bench of record's early-read sweeps were written for
exactly 2. They count clk_core cycles from a clk_csr edge with a fixed reach
of 6 cycles and flip the clk_core parity by stretching clk_csr by one core
period. At 2.35 the request reaches its unit 7 cycles after the data
handshake, the stretch no longer flips the parity, and three runs failed on
the sweeps' own coverage (run 40).

``eco/tb_ratio.patch`` mends the sweeps and nothing else. Before each case the
bench stretches clk_csr so that the write starts a chosen phase after an even
clk_core edge, which fixes the request's arrival for that phase at any ratio.
Two tries a core period apart then reach both parities, and with the packet
delays of 3 to 11 cycles they cover offsets -4 to +5 at a ratio of 2 and one
cycle later at most up to 2.4, which holds -3 to +3 either way. Each case is
labelled by the cycle in which its request reaches the unit, worked out from
the clock edges (the bridge's clk_csr edge after the handshake, the first
clk_core edge after that, and three cycles on). ``make bench-ratios`` runs
every bench run at six clock pairs from 2 to 2.4 with a probe on the
synchronizer output, and every label equals the true arrival (run 44).

The sequence-number forward
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification lets a packet start every second cycle and never repeats a
header number, so packet k+1 on the same entry must see k's write-back in the
cycle in which its own read returns, two cycles after k's read. The forward
gives it that. Its loop runs from the
forward register through the forward match (forward_index against
read_index_2, both registers), the read-data select, the entry select, the
64-bit increment and the stop select back into forward_entry. Every writer of forward_entry that reads it back
(a write-back or a KEEP_SEQ command) falls in a phase-1 cycle, so the register's
own loop has two cycles, and the one-cycle paths start at the read registers
and read_index_2 and pass the same increment. The stop term
(the 64-input AND of entry_last) runs beside the incrementer and meets it at
the last select, as release 1.3 built it. On release 1.3's layout the loop
failed by 118.9 ps at 800 ps. Laid out anew at 800 ps, its ends in the
pending and forward registers keep more than 39 ps in the flow's timer, and
the bypass register, which reads the same match and the stop term, -4.7 ps
(*Runs*, run 39, trial g2). So the loop stays as it is, and the bypass
register's cone is left to repair.

Clock-gate enables
~~~~~~~~~~~~~~~~~~

Every enable is still built from registers, never from a port. What changes
at 800 ps is how much of the cycle a gate near the root leaves: about 280 ps
less than a D pin, as above. The SA table's update gate read the whole
write-back decision (pop, early-entry match, entry select, bypass), fourteen
cells behind a register that launches from behind two gates. It now opens on
registered state alone, and the decision selects the load at the pending and
forward registers, whose clock arrives about 200 ps later than the gate's.
The root gates of the fifo and back domains read the empty flags of the FIFO
and the descriptor queue, which now compare pointers without a subtractor.

Synchronizers
~~~~~~~~~~~~~

Five synchronizers cross between the clocks. Only one of them samples on
clk_core with something to resolve: the request synchronizer of
afu_csr_bridge (u_sync_request). The acknowledge and core-reset synchronizers
sample on clk_csr (1,882 ps), and the two reset synchronizers see an edge only
when a reset is released.

======================= ========= ============================================
Synchronizer            Clock     Resolution time at SS
======================= ========= ============================================
u_sync_request          clk_core  800 - 53 - 20 = 727 ps (SLVT flops), less
                                  the reset gate between the stages
u_sync_acknowledge,     clk_csr   about 1,800 ps
u_sync_core_reset
u_reset_sync_core       clk_core  reset release only
u_reset_sync_csr        clk_csr   reset release only
======================= ========= ============================================

The kit gives no metastability data, so we measured the flop in the kit's
SPICE models and extracted cell (run 42, ``make metastability``). The scan
flop that the swap makes of each stage (SDFHx1) has a time constant of 20 ps
at SS in RVT. With MTBF = exp(t_r / tau) / (T0 f_clk f_data) and a request
toggling at up to 190 MHz, one synchronizer of RVT flops lasts about 3,100
years at 941 ps and only 3.5 years at 800 ps. The same flop in SLVT resolves
twice as fast (tau 9.5 ps at SS), and its shorter clock-to-output leaves more
of the cycle, so the request synchronizer's two flops are SLVT from release
2.0. Its MTBF at SS and 800 ps is then about 5e17 years, and 3e13 years even
without credit for the slave latch and with the 30 ps uncertainty taken off.
The flops are swapped at the ECO on the routed layout, with the same
footprint and wires, and kept from repair.

Floorplan
~~~~~~~~~

The outline, pins and pin order are release 1.3's, so release 2.0 drops
into its place at the top level. Sign-off's frozen check holds them against
release 1.3's final DEF (``signoff/release_1_3_pins.def`` keeps its outline,
rows, macros and pins). The macros, channels, grid and bumps stay where
release 1.3 has them. Run 37 found no failing path that the floorplan causes.
The macro-to-register hops have over 400 ps to spare, and the paths that
cross the block (the root gate enables, the egress ready) are set by the
tree's insertion more than by where the macros stand.

Threshold voltages and idle power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Repair takes SLVT cells where 800 ps needs them, as before only in timing
repair. Release 1.3's RTL laid out anew at 800 ps took 6.8% SLVT cells, and
with the changes above 10.1% (7.8% of the cell area, run 39), against the limit
of 28% and the plan's own 20%. SLVT leaks about ten times as much as LVT, so
10% of the cells in SLVT about doubles the standard-cell leakage. Release 1.3
idled at 4.7% of full load (3.0 mW, run 36), most of it the clock trees, which
scale with the clock as full load does. Release 2.0 idles at 3.55 mW at 800 ps
with 10.9% SLVT cells, 5.4% of its full load at 941 ps and about 4.6% of the
800 ps estimate, well under the 15% budget (run 41).

Power grid
~~~~~~~~~~

The grid and bumps are release 1.3's. Static drop scales with current, and
the full-load power at 800 ps is about 941 / 800 = 1.18 times release 1.3's
dynamic power, plus the leakage of the added SLVT cells. Release 1.3 dropped
1.56% on VDD and 1.37% on VSS at full load (run 36), so we expect about 1.84%
and 1.62% from the clock alone, under the 2.0% that release 2.0 aims at and
the 2.4% limit, with 0.16% left for the leakage. An SLVT cell leaks about ten
times its LVT twin and a hundred times its RVT one (INVx1 at TT: 486 against
5,064 and 49 pW), so how much the leakage adds depends on what the new SLVT
cells replace. The grade's macro powers (3.6, 5.9
and 2.4 mW) are scaled the same way. Sign-off's IR check cannot take the
locked bench's workload at 800 ps (*Runs*, run 40), so on the release layout
it was first run at 941 ps: 1.57% on VDD and 1.37% on VSS, with 65.9 mW of
cells. Scaled by the current, that is about 1.85% and 1.62% at 800 ps (run
41). With the bench's ratio patch, sign-off measured the same layout at
800 ps: 1.85% on VDD at the descriptor macro and 1.61% on VSS at the clock
buffer of SA bank 0, with 77.4 mW of cells (run 45).

Spare cells of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare cells let us make a logic change in metal only, with every base
layer as it is. Release 1.2 carried one kind of cluster, 16 gates and flops
with their own TIELOx1 and TIEHIx1, on a 30 um grid and over the control units.
Release 1.3's change (the sequence-number stop) could not be made from them.
It needed about 270 two-input gates in the set-up unit and the SA table, and
the 20 clusters near those units held 180 gates with only 20 AO22, so it was
built as an ECO with new cells (run 35). Release 2.0 keeps the grid and adds a
large cluster kind over the set-up unit (``u_back_end.u_setup``) and the SA
table (``u_back_end.u_sa_table``), so that a change of that size there can be
made from spares.

What a change of that size needs
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

We take release 1.3's change as built (run 35, trial t18, 236 cells and 15
more from repair) and map each cell to what the spares offer. The spares are
RVT and x1 or stronger, and the kit has NAND4 and NOR4 in weak drives only, so
the wide trees are OR4x1 and AND4x1. The sequence bits come from registers with
only a QN output, so a 64-input AND on them is a tree of OR4 on the inverted
outputs and a NOR2 at the end. A two-input OR is an OR4x1 with two inputs left
on the tie net, or a NOR2x1 and an inverter. An XOR is an AOI22x1 with an
inverter on each operand.

========= =============================================== ===== ======
Kind      In release 1.3's change                         Cells Wanted
========= =============================================== ===== ======
mux       32 on the write-back's upper half, 9 that pick   50    75
          among the four entry registers, 9 XOR of the
          forward-hit compare
wide      80 OR4 in the trees on peek_entry,               98    147
          forward_entry and both bank output registers,
          4 OR3 and OR4 of the compare, 14 AND3, AND4 and
          NAND3 of the format, stop, command and select
          terms
two-input 32 ORs on the write-back's lower half, 8 NOR2    45    68
          joining the halves, 5 control terms
inverters 8 in the built form, 18 for the XOR operands,    28    42
          2 select complements
buffers   3 repeaters to the bypass register, and the 15   18    27
          cells that repair added
flops     none                                             0     0
========= =============================================== ===== ======

A mux is an AO22x1, or an AOI22x1 and an inverter. The wide cells are OR4x1
and AND4x1, and the two-input ones NAND2x1 and NOR2x1. The last column is 1.5
times the count. Of the 98 wide cells, 84 are OR-type. Another change can
need the other polarity, so we want 1.5 times 84, or 126, of each type near
each unit.

We count a spare as usable when its centre lies within 30 um of the cells
that it joins, measured along x and y as the wire runs. At 800 ps an x1 gate
has little room for wire. In run 35's first trial the x1 gates drove the
200 um from the entry stage's control terms, and one inverter took 165 ps.

Cluster kinds
^^^^^^^^^^^^^

============ ================================================ ===== ========
Kind         Cells                                            Count Area
============ ================================================ ===== ========
small        2 NAND2x1, 2 NOR2x1, 2 INVx1, INVx3, BUFx2,      18    2.01 um2
             BUFx4, AO22x1, AOI21x1, OAI21x1, AOI22x1,
             OAI22x1, 2 DFFHQNx1, TIELOx1, TIEHIx1
large        6 AO22x1, 2 AOI22x1, 10 AND4x1, 10 OR4x1,        39    3.83 um2
             2 NAND2x1, 2 NOR2x1, 4 INVx1, BUFx4, TIELOx1,
             TIEHIx1
============ ================================================ ===== ========

The small clusters are placed as before, one at each point of the 30 um grid
that lies clear of the macros, and more over the descriptor queue and the CSR
units. The share of 1% of the standard-cell area (``SPARE_SHARE``) still
decides how many go to the control units, and the set-up unit and the SA table
get large clusters in place of their part of it. Each large cluster is
placed at the centre of the unit's named cells in one of the unit's busiest
15 um squares. It is laid in three rows about 5.3 um wide, so that it fits
the 6 um of rows between the two SA banks, where the banks' output registers
are. The rules of every cluster are unchanged. Every input is tied
to the cluster's own TIELOx1, every output is open, the cells are
``set_dont_touch`` and fixed after legal placement, and no flop is on a clock
or a chain.

The set-up unit gets 13 large clusters (``SPARE_SETUP_CLUSTERS``). With 10 of
each four-input type in a cluster, that is the fewest that give each type
1.5 times 84 in the unit's own clusters, and they also hold 104 mux cells
against the 75 needed. The SA table gets 20 (``SPARE_TABLE_CLUSTERS``). Its
entry registers fill an area of about 100 x 85 um, and the trees, the picks
and the write-back of one change all fall in it, so 13 were not enough when
release 1.3's change was mapped onto them (see below).

What the placed layout holds
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make placed`` and ``make spare-cells`` give 72 clusters: 32 small ones on
the grid, 3 over the descriptor queue, 4 over the CSR units, 13 large ones
over the set-up unit and 20 over the SA table. They hold 1,989 cells and
205.0 um2, 1.73% of the 11,817.6 um2 of standard cells, against 1,080 cells
and 120.7 um2 (1.02%) before. The utilization of ``make cell-usage`` goes
from 52.40% to 52.56% (limit 60%), and that of the placed log from 52.5% to
52.7%. The spares within 30 um of each unit's named cells:

============ ====== ======= ============ ============ =============
Kind         Needed Wanted  Set-up unit  SA table     Before (set-up,
                    (1.5 x)                           SA table)
============ ====== ======= ============ ============ =============
mux          50     75      196          195          70, 43
wide         98     147     397          420          0, 0
OR4x1        84     126     198          210          0, 0
two-input    45     68      161          140          145, 88
inverters    28     42      136          126          108, 66
buffers      18     27      57           49           70, 44
flops        0      0       38           27           68, 43
============ ====== ======= ============ ============ =============

Each unit holds at least 1.5 times every kind by this count. The count is
generous for the set-up unit, whose registers spread over about
190 x 140 um, since a spare near one end of it is of no use to a change at
the other.

A stricter test maps a change gate by gate. Each gate of release 1.3's
change, written with the spare kinds above, takes the nearest free spare of
its kind within 30 um of the centre of the registers and gates it joins,
level by level, with a maximum matching within each level. The long
direction and stop nets get a repeater every 30 um, each a gate of its own.
Any other input that comes from further than 30 um away is left out when the
gate's place is worked out. We also mapped the same change onto the set-up
unit's parameter queue, with the trees on the sequence field of its four
entries and the write-back into the head register. The table gives the large
clusters of the set-up unit and of the SA table, and how many gates found a
spare, of 214 in release 1.3's change and 186 in the set-up one:

================== ============== ============= =============
Large clusters     Spare area     Release 1.3's Same change on
                   (um2, share)   change        set-up queue
================== ============== ============= =============
none (before)      120.7, 1.02%   52            43
13, 13             178.2, 1.51%   193           100
16, 16             201.2, 1.70%   198           100
13, 20 (this plan) 205.0, 1.73%   203           100
20, 20             231.9, 1.96%   207           118
30, 20             270.2, 2.29%   207           148
================== ============== ============= =============

Of the 11 gates of release 1.3's change left without a spare, 6 are
repeaters on the 180 um direction and stop nets, which the mapping lays on a
straight line along the lower edge of the FIFO macros, where no grid point
takes a cluster. The other 5 are a command term, a tree gate at the top edge
of the SA table, an XOR of the compare and two write-back muxes.

The set-up unit's large clusters sit where its registers are densest, 10 of
them along the parameter queue at the west edge and 3 over the middle of the
block. The sequence fields of the four queue entries are packed into about
35 x 10 um there, and a change of release 1.3's size on them finds a spare
for only 100 of its 186 gates. More clusters help slowly (148 with 30 of
them), because most go to the west edge. We keep 13 and accept that a change
of this size on one field of the set-up queue needs new cells.

Not yet checked
^^^^^^^^^^^^^^^

* No change has been made from the spares. The mapping above is a count on
  the placed database, with no routing, no timing and no check of the
  drive of an x1 spare on the write-back's loads.
* The figures are from the placed database. The clock trees, routing and
  sign-off have not run on it. Global routing of the placed database left an
  overflow of 667 tracks on 662 gcell edges, against 532 on 527 without the
  large clusters. None of the overflowing edges lies in the channel between
  the SA banks and 7 lie in the rest of the SA table (10 before), so the
  difference lies away from the new clusters.
* The large clusters raise the cell area in the channel between the SA banks
  from 39.5% to 44.8% of its rows.
* Each large cluster ties 125 inputs to one TIELOx1, against 35 in a small
  one. The kit gives the tie cells no capacitance limit, and sign-off's
  electrical check has not seen them yet.
* The spares are RVT and x1. Release 1.3's change sits on the SA table's
  forward loop, whose ends keep about 40 ps at 800 ps, and one x1 inverter
  on such a net took 165 ps in run 35. A change of that size can be placed
  from the spares, but not closed at 800 ps on the forward loop. Changes off
  the loop are what the clusters serve.

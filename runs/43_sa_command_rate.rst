Run 43: SA commands against 400G line rate
==========================================

At 400G the smallest packets (64 bytes, with 20 of preamble and gap) are due
every 1,680 ps, which is 2.1 cycles of clk_core at 800 ps. The back end can
start a packet every second cycle, so it has one spare start in every 42
cycles, 29.8 million a second. An SA command takes starts from that spare:
one for a read and two for a write (*Interface of smaltite-afu*, "SA table
access"). The FIFO takes up the skipped starts until its slack is used, and
then the start rule holds ing_tready low. Row 53 of *Design review of
smaltite-afu* was left open because no run held line-rate traffic against
continuous SA commands. This run measures how often each kind of command can
come before the ingress is held back.

Test
----

``make sa-rate-test`` runs ``tests/sa_rate/sa_rate_tb.sv`` on the RTL of
commit d7c5323 (the copies of ``make bench-sources``, with the bench's packet
builder), clk_core at 800 ps and clk_csr at 1,882 ps. The source offers
smallest packets, transmit and receive in turn, on SAs 0 to 3 and 256 to 259
(formats 1 to 4 twice over). Each packet is offered at the first edge at
which the 400G schedule says it is due, or as soon as the one before it is
in. A burst lasts 100,000 cycles (80 us, 47,620 packets). The commands start
every N clk_csr cycles, or when the one before has been answered if that is
later. egr_tready stays high.

A run is held back when a packet starts more than one cycle after it was
due. One cycle is the wait for a phase-0 cycle, which any start may need, and
every run that holds shows exactly that. A run is not reached when the
commands fell a whole interval behind their own schedule, so the AXI4-Lite
port could not carry that rate. Every accepted packet must leave in order,
on its SA and format and without egr_tuser_error. TX_PACKETS and RX_PACKETS
must match the packets that left, every read of a spare SA must return what
was written, and each transmit packet must take the number after the last
one of its SA or a number written since.

=============== ===========================================================
Kind            Accesses of one command
=============== ===========================================================
read            SA_COMMAND read of a spare SA, then SA_DATA0 to SA_DATA3
write           SA_DATA0 to SA_DATA3, then SA_COMMAND write of a spare SA
keep_seq        SA_DATA0 and SA_DATA1, then SA_COMMAND write with KEEP_SEQ
                of a traffic SA
poll            SA_COMMAND read of a traffic SA, then SA_DATA2 and SA_DATA3
rekey           in turn, a write of a traffic SA with a new number and a
                poll of another traffic SA
read_bare       SA_COMMAND read alone
write_bare      SA_COMMAND write alone, of the entry that SA_DATA holds
read_write_bare the two bare commands in turn
=============== ===========================================================

For each kind the search runs the commands back to back and at 256 cycles,
and then halves the interval range between the back-to-back mean and 256
until two neighbouring intervals are found. It takes holding to be monotonic
in the interval, and runs both intervals of the pair.

Results
-------

::

   sa rate: read: holds at 10.42 per us (51 clk_csr cycles), held back at no rate the port carries (50 cycles not reached, 10.51 per us back to back)
   sa rate: keep_seq: holds at 14.76 per us (36 clk_csr cycles), held back at 15.18 per us (35 cycles)
       back to back: 16.45 per us, held-back, worst backlog 433 cycles
       36 cycles: holds, 14.76 per us made, worst backlog 1 cycles, most packets inside 14
       35 cycles: held-back, 15.18 per us made, worst backlog 6 cycles, most packets inside 60
   sa rate: read_bare: holds at 29.52 per us (18 clk_csr cycles), held back at 31.26 per us (17 cycles)
   sa rate: 84 runs of 100000 clk_core cycles in 252 s
   sa-rate-test: PASS, the figures of 8 kinds stand

=============== ================== ==================== ======================
Kind            Holds at, per us   One cycle sooner,    Back to back, per us
                (clk_csr cycles)   per us               (worst backlog)
=============== ================== ==================== ======================
read            10.42 (51)         not reached          10.51, holds
write           10.42 (51)         not reached          10.45, holds
keep_seq        14.76 (36)         held back at 15.18   16.45 (433 cycles)
poll            16.60 (32)         not reached          16.86, holds
rekey           12.65 (42)         not reached          12.89, holds
read_bare       29.52 (18)         held back at 31.26   39.79 (1,587 cycles)
write_bare      14.76 (36)         held back at 15.18   38.19 (7,733 cycles)
read_write_bare 19.68 (27)         held back at 20.44   38.52 (4,609 cycles)
=============== ================== ==================== ======================

The bare commands show the block's own cost. Reads hold up to 29.52 per us
and writes up to 14.76 (29.5 starts), and the two in turn hold at 9.84 of
each (9.84 + 2 x 9.84 = 29.5 starts). Each is held back at the next interval,
at 30.4 to 31.3 starts per us. A read therefore costs one start and a write
two, and the limit is a single budget: SA reads plus twice the SA writes,
KEEP_SEQ included, must stay under the 29.8 spare starts per us. At every
rate that holds, the block held at most 10 packets at a time with reads and
14 with writes, the same at the limit as at 256 cycles. The FIFO's slack was
therefore never drawn on, and the rate holds for a burst of any length. At
the rates held back it filled to 60 packets, where the start rule stops the
ingress. A burst of commands above the budget is absorbed until the excess
reaches about 46 skipped starts.

Through the AXI4-Lite port each register access goes to clk_core and back,
about 20 ns. Software that reads whole entries, polls numbers or writes
whole entries can therefore not reach the budget: back to back they cost
10.5, 16.9, 20.9 and, for rekeys with polls, 19.3 starts per us, and any mix
of them lies between. The plan's case of polling while rekeying does not
hold the ingress back through this port. KEEP_SEQ writes need only two staged
words, and back to back (16.45 per us, 32.9 starts) they hold the ingress
back, so they must be spaced by 36 clk_csr cycles or more. Bare commands,
such as SA reads whose data is not fetched or one staged entry written to
several SAs, also exceed it.

``make sa-rate-test-fail`` runs the same search on a copy of the RTL in which
an SA read is held off like a write and skips two starts
(``tests/cases/sa_read_skips_more_starts.patch``). The search fails there:
the bare reads and bare reads in turn with writes hold only at 36 cycles,
and the polls are held back at 35 cycles instead of being limited by the
port.

The burst must be long enough for the FIFO's slack to run out just above the
limit. Over 40,000 cycles the four kinds that the block limits hold one
interval sooner (the bare reads at 17 cycles, KEEP_SEQ and the bare writes
at 35, the bare commands in turn at 26), and the search fails on them.
Over 200,000 cycles every figure is that of 100,000. A second seed, and
traffic of transmit packets only, give the same figures as well, since the
limit is the back end's start slots, whatever the packets' direction.

=================================== ======== ===================================
Command                             Time     Result
=================================== ======== ===================================
make sa-rate-test                   252 s    PASS, 8 kinds stand
make sa-rate-test-fail              237 s    PASS, 3 of 8 kinds move on the
                                             broken copy
make sa-rate-test                   300 s    PASS
SA_RATE_OPTIONS=+seed=7
make sa-rate-test                   224 s    PASS
SA_RATE_OPTIONS=+transmit
make sa-rate-test                   110 s    FAIL, 4 kinds one interval sooner
SA_RATE_CYCLES=40000
make sa-rate-test                   405 s    PASS
SA_RATE_CYCLES=200000
SA_RATE_SECONDS=300
=================================== ======== ===================================

Each search ran 84 simulations, three at a time with one simulator thread
each. The variant runs also set SA_RATE_DIR to a folder of their own.

Not checked
-----------

* Only the smallest packets. Larger packets leave more spare starts. The
  receive packets (70 to 94 bytes at their smallest) are offered on the
  64-byte schedule, faster than their own line rate.
* egr_tready is always high. An egress stall costs the block its own
  length in cycles, on top of the commands.
* No other CSR traffic runs beside the commands. Register reads such as
  STATUS or the counters skip no start but take the port's time.
* The RTL only, with one pair of clock periods, whose phase drifts through
  every offset in each run. The intervals between the pair found and the two
  ends of the search were not all run.

Run 48: exceptions to the n + 1 rule
====================================

*Interface of smaltite-afu* stated that a packet of *n* input beats leaves
within *n* + 1 egress cycles in a back-to-back stream, counted from its first
egress beat to the next packet's first egress beat, with no exception. On
release 2.1 two kinds of pair break that rule. We measured both on the RTL
to bound them, and corrected the documents. No RTL, test or layout changed.

* The first packet into an empty block reads its SA entry early and leaves
  15 cycles after it was accepted. The packet behind it takes the normal
  lookup and leaves 17 cycles after its own acceptance, so the pair holds
  the two cycles between the paths. A stream of 64-byte transmit packets (1
  beat in, 2 out, accepted 2 cycles apart) gave first beats 4 cycles apart
  for that pair in each of its 493 cases in the probe below.
* When packets back up behind the set-up, the set-up holds four packets and
  pops no descriptor, two descriptors fill the descriptor queue's output
  buffer, and the next descriptor goes through the staging register and the
  macro. It reaches the buffer's head one pop slot late, and the set-up
  issues one empty slot. Once the macro side holds descriptors the queue
  keeps up again until it drains, so a backlog that forms anew while the
  block stays busy can cost the cycle again.

The probe
---------

A scratch testbench, built from ``tests/egress_rate``'s harness with every
packet checked beat by beat against the reference model, on the RTL of
commit 12be0c6 (release 2.1's RTL) with the bench sources of ``make
bench-sources``. It sends random back-to-back streams of 2 to 360 packets:
random transmit and receive packets of 64 to 600 bytes with one in ten up to
9,216 bytes, streams of short packets, runs of 108-byte transmit packets (2
beats growing to 3) alternating with 150-byte ones (3 beats, 3 out), 64-byte
streams with every second to tenth packet 108 bytes, and mixtures of the
three. Between streams the ingress pauses for 0 to 40 cycles or the block
drains. SA entries 1 to 4 carry formats 1, 4, 2 and 3, egr_tready stays high
and the ingress is never closed. For every pair in a stream the probe takes
*n* as the beats the ingress took for the first packet, marks the packets
that took the early SA read (the set-up's peek_take at the pop), and logs
each cycle in which the descriptor queue stages a descriptor with its macro
side empty.

================================ ==== ========= ========== =================== ==========================
Runs                             Runs Packets   Pairs      Pair after an early Other pairs over *n* + 1
                                                           read, over *n* + 1
================================ ==== ========= ========== =================== ==========================
well framed, 941/1,882 ps        8    312,436   309,236    +1: 902, +2: 1,057  +1: 225
well framed, 800/1,882 ps        8    312,436   309,236    +1: 902, +2: 1,057  +1: 225
25% on a bypass entry (format 0) 4    164,759   163,159    +1: 559, +2: 498    +1: 115
15% early or late ing_tlast      6    186,343   184,543    +1: 666, +2: 687    +1: 66
SA reads and writes on other     4    122,680   121,480    up to +4            +1: 398, +2: 343, +3: 46,
entries every 1 to 80 clk_csr                                                  +4: 10
cycles, 941/1,882 ps
the same at 800/1,882 ps         4    122,680   121,480    up to +4            +1: 343, +2: 298, +3: 57,
                                                                               +4: 17
================================ ==== ========= ========== =================== ==========================

Every run checked every packet with no error. Without SA traffic the clock
period changes nothing in clk_core cycles, and the two well-framed sets gave
the same pairs. In every set the early-read packet led the packet behind it
by exactly two cycles (by four where an SA skip delayed the second), and no
pair after it took more than *n* + 3 cycles without SA traffic.

Every other pair over *n* + 1 without SA traffic (406 in all) took exactly
*n* + 2 cycles, and its later first beat came exactly 19 cycles after the
descriptor queue had started to use its macro. No start gave two such pairs,
and most starts (2,834 of 3,240) gave none. The queue started to use its
macro with 6 to 10 packets inside the block. With SA traffic, every pair over
*n* + 1 that did not follow a start in this way fell within 40 cycles of an
SA access, against about half of all pairs.

With *n* as the declared beats, packets with a late ing_tlast would break the
rule by as many cycles as the ingress took beats past the declared length (up
to the probe's 3), so the interface now counts every beat the ingress takes.

The measure fails where it should: on the FIFO of release 2.0
(``tests/cases/fifo_drop_unready_row.patch``, one run of the well-framed
set) it found 10,912 of 38,667 pairs at *n* + 2, only 10 of them after a
start of the descriptor queue's macro.

Documents
---------

* *Interface of smaltite-afu*, "Rates and latency": the rule, what *n*
  counts, both exceptions with their bounds, and the skips of SA accesses.
* *Plan of smaltite-afu*: the descriptor queue's start ("Descriptor and SA
  slot schedules"), the packet behind an early read ("First-beat latency"),
  and the back end's slots ("FIFO"), which no longer restate the rule.
* README and *Integration of smaltite-afu* point to the rule, and the README
  says what release 2.1 is and does.

Run 46's record says the early-read packet "leaves 2 or 3 cycles ahead of
the rate". Those are the bench's cycles beyond the input beats for the pair
(took minus *n*). The lead itself is two cycles.

Not run
-------

The probe is not committed and not in CI, and it ran on the RTL only. It
kept egr_tready high and never closed the ingress or ran MBIST. The bounds
rest on the causes above and on these runs, and nothing proves them for
every stream. The bench of record's streams of seven packets do not reach the
second exception.

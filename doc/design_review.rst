Design review of smaltite-afu
=============================

The plan was reviewed against the requirements before design work started,
by working concrete cases through it and recomputing its budgets. Each fault
was reported with a failing case. Rows 1 to 11 are the findings on the first
plan, and rows 12 to 15 those of a second review of the specification. Row 16
records the check made when the implementation moved the length patch ahead
of the head shifter. Rows 17 to 20 are findings on the implementation after
RTL freeze, each shown by a test or check that failed before its fix.

Rows 21 to 40 are the findings of a review of the changed plan for release
1.1, by a reviewer who had only the specification and the changed plan. Each
was checked against the RTL, the project checks and the run records. Some
cases rest on a proposal of the plan that was built another way, and those
rows say what was built. Their covers give what the runs of release 1.1
showed, mostly its release run (run 27). Where a finding still needs a test
or run that does not exist yet, its cover begins with "open:" and says what
is missing. Every fix below is in the current
*Plan of smaltite-afu* and *Interface of smaltite-afu*.

Rows 47 to 58 are the findings of a review of the plan of release 2.0 (the
section "Release 2.0 at 1,250 MHz" of *Plan of smaltite-afu*), by a reviewer
who had only the specification, the changed plan, the grade's limits, run 37
and the first two RTL changes. The reviewer proved one claim with a solver,
traced the clock gate enables in the RTL, and ran the bench of record at
800 ps with probes that only print. The rest was worked by hand.

Row 59 is a defect of the bench of record, found when the grade's first
sign-off failed on it (run 40). The bench's change for it is the only one
made since release 1.3.

Rows 60 to 63 concern the FIFO's held rows of release 2.1. Row 60 is the
defect that they mend, and rows 61 to 63 are the findings of a review of the
change, by a reviewer who had the specification, the changed plan and the RTL.
The review traced the cases cycle by cycle and ran the bench of record and
the project's tests with probes that only print (a copy of every FIFO row,
checked at every take and every held cycle).

Row 64 is a fault of the interface's rate rule on release 2.1, measured on
the RTL by a probe that only prints (run 48). Row 65 is a fault of row 64's
fix, shown by cases at the ports and measured the same way (run 49).

Rows 41 to 46 are the findings of two reviews of the sequence-number stop of
release 1.3, each by a reviewer who had only the specification, the change and
the RTL around it. The first review worked the cases through the form in
which a stopped packet writes nothing back, the second through the form that
was built, in which it writes its entry back unchanged (the first form could
not meet setup at SS as a layout ECO). Both ran unit benches of the set-up
stage and the SA table under the simulator, which failed on the RTL without the
change and on broken variants of it. Every case that the change names was
worked in both (back-to-back packets across the stop, the early read, writes
with and without KEEP_SEQ at the stop, KEEP_SEQ from format 3 to format 1,
receive packets on a stopped entry, entries that MBIST leaves at zero) and
none failed. The rows list what did.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The insertion point after UDP is 2 mod 4 and headers are multiples of
       8, so the first encrypted byte never starts a 16-byte lane. An engine
       that takes each lane as one AES block gets the ciphertext and tag
       wrong on every secured packet.
     - serious
     - Up to 14 leading null bytes (P is always even) move the first
       encrypted byte to a lane boundary. Growth stays within 14 + 32 + 16 =
       62 bytes, so *n* + 1 holds. The receive tag leaves as one aligned
       128-bit block.
     - The scoreboard compares every egress beat with the reference model in
       every run. +test=formats also checks that the first encrypted byte
       starts a lane on both sides of its loopback, sends 14 null bytes with
       a 32-byte header on lengths that are multiples of 64, and fails any
       packet that takes more than *n* + 1 egress cycles. +test=workload
       reports extra_cycles.
   * - 2
     - A packet declares 1,500 bytes but ends on beat 19. With no end mark in
       the FIFO, the back end takes the next packet's first beats as this
       one's tail, and every later packet is misframed.
     - serious
     - The ingress frames by the declared length, clamped to 9,216. It pads
       a short packet and drops beats past the end. Length errors go to the
       last beat's egr_tuser_error through an end-status queue. Only parse
       failures make the mask all-bypass.
     - +test=errors: early tlast, late tlast and declared lengths over 9,216
       and under 64, each followed by good packets that must leave intact.
   * - 3
     - A transmit packet reads SA 6, a CSR write to SA 6 lands in the next
       free slot, and the packet's write-back then rewrites the whole entry.
       The CSR data is lost after an OKAY response.
     - serious
     - The CSR writes a whole entry from the 128-bit staging register in one
       macro write, which cancels the entry's pending write-back and forward.
       It installs a new sequence number or keeps the live one.
     - +test=sa_collision: a CSR write, with and without KEEP_SEQ, to the
       entry of a burst of three transmit packets, with the burst moved one
       clk_core cycle at a time over 72 cycles around the write. Every packet
       must see the old or the new entry in the allowed order, with no
       sequence number repeated or skipped.
   * - 4
     - Back-to-back 64-byte transmit packets on one even SA take every slot
       of bank 0, and a CSR access to that bank waits as long as the traffic
       lasts.
     - serious
     - A forward hit skips the macro read. A CSR request that has waited
       through two packet starts takes the next slot, and the back end skips
       one start (two cycles, absorbed by the FIFO).
     - +test=csr_latency: SA reads, KEEP_SEQ writes and writes to unused
       entries in both banks during 1,200 back-to-back minimum-size packets,
       transmit on even entries (bank 0) and receive on odd ones. Every run
       fails an SA access that takes more than 40 clk_core cycles from the
       write data to csr_bvalid. No run sends transmit packets alone on one
       entry, as in the failing case.
   * - 5
     - MBIST started in mid-traffic overwrites FIFO rows and descriptors in
       flight and zeroes the SA table, so sequence numbers restart at 0
       under unchanged keys and GCM nonces repeat.
     - serious
     - MBIST starts only with the ingress closed and the block empty, else
       SLVERR. Pointers reset afterwards, and every entry reads as format 0,
       so its packets are bypassed and flagged until it is rewritten.
     - +test=mbist: start in traffic and start while closed with packets
       held at the egress (both refused), start when quiet (passes, with no
       packet accepted during the run), traffic afterwards (flagged).
       Sign-off's gate simulation runs it on the synthesized and the final
       netlist.
   * - 6
     - rst_core_n falls in mid-traffic while ing_tready and egr_tvalid come
       from synchronous-reset flops. They stay high until the next edge, so
       one more beat is handed to logic in reset.
     - serious
     - The handshake outputs are forced low directly by the asynchronously
       asserted reset. The neighbours are reset with rst_core_n.
     - Every run checks at each reset that ing_tready, egr_tvalid and the
       csr\_ ready and valid outputs fall at once and that no transfer
       completes during it. +test=reset_core asserts the core reset at
       random points in traffic, expects SLVERR for a CSR access made during
       it, and offers a packet from the first cycle after the release.
       +test=reset_csr asserts the csr reset in each of the first 12 clk_csr
       cycles of an access, and +test=reset_both moves both resets through
       an SA write one clk_core cycle at a time. Both start a read at once
       after the release.
   * - 7
     - The length and CRC logic needs about 16 levels. At SS with RVT that is
       about 760 ps against about 710 ps left in one stage.
     - serious
     - The CRC is pipelined over three register stages (aligned beat, lane
       partials, state), and the beats wait in a three-stage delay line. The
       early SA read keeps the first beat at 15 cycles.
     - Placed timing and sign-off timing at SS on the CRC paths, and
       first_beat_latency in +test=workload. +test=workload and
       +test=formats fail a packet that enters an empty block and needs
       more than 16 cycles.
   * - 8
     - A gate enable sampled near the clock root, about 400 ps of tree above
       the leaves, from a port with 376 ps of input delay, misses setup by
       about 45 ps, and the first beat after idle is lost.
     - serious
     - Each gate sits at the root of its own domain's subtree beside the
       registers that make its enable. Enables come from registered state
       only.
     - Clock-gating checks in placed and sign-off timing. +test=workload
       sends single packets, each after the block has drained, and checks
       every one. +test=idle only checks that no beat leaves during 2,000
       idle cycles.
   * - 9
     - The PDK's fakeram_256x128 model ORs each write into the old word and
       reads X while idle. March C- fails after its first pass, and a
       sequence number written back as 2 over 1 reads back as 3.
     - serious
     - We write our own models of all three macros.
     - The SRAM model test in ``tests/cases/``, which fails on an ORing
       write but is run only by hand, and +test=mbist on the RTL and in gate
       simulation.
   * - 10
     - At a reach of 32, a 64-byte transmit packet with a 32-byte header
       needs a second shifter pass and takes three cycles.
     - minor
     - SHIFT_REACH stays at 64. The head shifter makes every move of -32 to
       +47 bytes in one pass from a three-beat window, so no packet takes a
       second pass.
     - bench_extra_cycles from +test=workload in every sign-off run, which
       includes 64-byte transmit packets with a 32-byte header in
       back-to-back traffic. +test=formats fails any packet over *n* + 1
       egress cycles.
   * - 11
     - The plan said egr_tready loads a few flops. The output register and
       the skid entries put about 1,800 enables behind it.
     - minor
     - Wording corrected. About 100 ps of the 487 ps remain after a buffer
       tree.
     - Placed timing and sign-off timing on egr_tready.
   * - 12
     - The Ethernet header and VLAN tags were authenticated. Every router
       rewrites the MAC addresses and may change the tag, so the tag check
       fails on every routed packet.
     - serious
     - Fixed in the specification. The Ethernet header and VLAN tags are
       bypass, as are the mutable layer 3 and 4 fields.
     - +test=formats: its loopback changes the MAC addresses, the TTL and
       the VLAN tag between the two ends.
   * - 13
     - The rewritten CRC covered bytes that the engine changes after this
       block, so in one direction it was right at this block's output and
       wrong after the engine.
     - serious
     - Fixed in the specification. The CRC takes every byte that is not
       authenticate-only (payload, tag slot, mutable fields, security
       header) as 0xFF, so it holds before and after the engine in both
       directions.
     - +test=formats checks the CRC on both sides of the loopback, and the
       scoreboard checks it in every run.
   * - 14
     - The authenticated bytes sit in different lanes at the two ends. A
       42-byte header with an 8-byte security header gets 14 null bytes on
       transmit and 6 on receive, so hashing by lane gives two different
       tags.
     - serious
     - Fixed in the specification. The engine packs the authenticate-only
       bytes in packet order into 16-byte blocks before hashing.
     - +test=formats: the loopback covers all four header lengths.
   * - 15
     - A clock gate that is closed when the core reset comes keeps the
       synchronous reset from the flops behind it, and they leave reset with
       stale state.
     - serious
     - Fixed. Every functional gate is forced open during a core reset by a
       registered copy of the synchronized reset on the ungated clock.
     - +test=reset_core resets the block while a packet waits after its
       third beat and then checks the next packet. The run also passes on a
       copy of the RTL without the forced-open gates, because in this design
       no gated register holds a partial packet when its gate closes (the
       ingress framing is on the free-running clock, and the FIFO and back
       end keep their gates open while they hold a packet). So the run does
       not prove the fix on its own. ``make reset-gates`` does (row 20).
   * - 16
     - The implementation patches the length fields and the IPv4 checksum in
       input byte positions, ahead of the head shifter, instead of after
       both shifters. Checked whether any output byte changes: every patched
       field lies before the insertion point, where the head shifter moves
       bytes by P alone, and the fields are bypass, so the CRC sees 0xFF
       either way. Every field starts at an even offset and none crosses a
       beat boundary.
     - none found
     - No fix needed.
     - +test=formats and +test=random.
   * - 17
     - A CSR table command that reaches the SA table within a few cycles of
       the early SA read of a packet entering an empty block takes the read
       slot, and the packet waits for a normal lookup. Its first beat leaves
       after 17 cycles, against the limit of 16.
     - serious
     - Fixed in afu_sa_table. The early read has priority for the slot, a
       waiting command takes the next free one, and a command write to the
       packet's own SA refreshes the held early entry (run record
       ``15_sa_commands_early_read.rst``).
     - +test=workload sweeps an SA read and two kinds of write over seven
       arrival cycles on both clock parities, and FIGURE first_beat_latency
       is the worst over every packet that entered an empty block. It gave
       17 on the old RTL and gives 15.
   * - 18
     - The specification asks for a four-state run in which no control
       output is unknown after reset, and there was none. Written, it found
       egr_tlast, csr_bresp and csr_rresp unknown until their first
       transfer.
     - minor
     - Fixed. The registers behind them (``out_last`` of afu_egress,
       ``answer_error`` of afu_csr_bridge) have a reset.
     - ``make reset-x-rtl`` in CI and ``make reset-x`` on the final netlist
       in ``make signoff`` (*Project checks of the afu layout*, "Four-state
       reset").
   * - 19
     - The landing equivalence took an x of the RTL as don't care over the
       whole design, so a netlist that differs wherever the RTL gives x
       would pass.
     - minor
     - The job now takes x strictly. The RTL needed no change, because the
       shifter windows already read zero bytes past their end and the only
       x left are hold arms that no enable selects.
     - The strict proof in ``make ci``. ``make equivalence-x-case`` shows an
       x put back in the tag window passing the old setting and failing the
       strict one (*Project checks of the afu layout*, "Equivalence").
   * - 20
     - The reset_core case of row 15 passes with and without the forced-open
       clock gates, so nothing proved that fix.
     - minor
     - No design change. Checkers bound into the 12 root gates and 8 gated
       units require every gate enable at 1 throughout a core reset and
       every reset register at its reset value at the release.
     - ``make reset-gates`` in CI runs reset_core, reset_both and shift with
       the checkers. It fails on a copy of the RTL without the forced-open
       term (1,120 gate errors in reset_core). Sign-off's bench refuses
       binds into the design, so these runs are the project's.
   * - 21
     - The measures of the changed plan sum to 3,078 um2, 19.9% of run 20's
       15,505 um2 and 23 um2 short of the 20% aim, and the gate row counts
       the hold muxes of afu_len_crc, which stays on hold muxes.
     - serious
     - Plan corrected. The estimate is stated as short, and what was built
       is recounted from its syntheses against release 1.0 (974.5 um2 for
       the stage gates, 685.2 um2 for the skid). With every remaining
       estimate the saving is at most about 17.9%, so 20% is not shown and
       needs further measures.
     - Run 27 synthesizes the combined RTL to 61,588 cells (sign-off's
       count), 20.9% less standard-cell area than release 1.0. ``make
       area-breakdown`` on its final DEF gives 12,965.5 um2 with taps, 16.4%
       less than release 1.0's 15,505.4 um2, since hold cells, the clock tree
       and timing repair take part of the saving back. The 20% aim is missed
       and stands in ``signoff/pending`` as area-recovery.
   * - 22
     - With one beat register behind the bank mux, second_lane takes the
       second half of a row in *c* + 2, after a write to the same bank in
       *c* + 1 has changed the macro output, and beat 2 of the row leaves
       corrupted.
     - none
     - Not built. The read registers stay at 8 x 256 bits and load in the
       cycle after an access of their bank, so second_lane takes the
       registered row in *c* + 2 as in release 1.0. The Plan now says so.
     - The scoreboard of every bench run in ``make function``.
   * - 23
     - A 1.1 layout places about 82,000 cells and fails ``make
       placed-cells`` (90,000 to 110,000), while the plan still gives
       release 1.0's planned size.
     - minor
     - Plan corrected. Planned size gives the syntheses of the stage gates
       (73,729 cells) and the skid (78,949), and the planned counts and the
       band are derived again at the 1.1 freeze.
     - ``make placed-cells`` against the plan of 83,000 placed cells within
       10% (74,700 to 91,300), derived from the synthesis of the 1.1 freeze
       and run 25's layout (*Plan of smaltite-afu*, "Planned size of release
       1.1"). Run 27 places 83,485 cells, 0.6% over the plan, and passes.
   * - 24
     - The plan carries no +15 ps hold margin at FF on the port paths, and a
       second gate level may raise the insertion delay so that input hold
       falls by as much.
     - minor
     - The specification asks for no such margin. Port budgets now says that
       port hold is timed at FF with a minimum external delay of zero from
       the mean arrival, that hold repair keeps 20 ps (run 19, +16.6 ps at
       FF in run 20), and that the port margins of 1.1 are read again
       against those of release 1.0.
     - Sign-off timing at FF in ``make signoff``, and ``make
       handoff-compare``. In run 27 sign-off's worst FF hold is +15.2 ps, on a
       scan link inside the block. In the hand-off frame the ing\_ ports keep
       +27.4 ps at FF (+12.1 ps in release 1.0), so input hold did not fall,
       but the egr\_ ports drop from +20.0 to +11.1 ps. The flow's timer and
       sign-off's had read the output budgets apart by 36 ps at FF (run 30),
       so release 1.2 counts every budget from the mean early or late arrival
       as a number, which both read alike, and pads the outputs inside the
       block. Its figures are in run 34.
   * - 25
     - The plan states the reset rule of the stage gates three ways. If a
       register with a reset sat behind a stage gate, such as a merge-stage
       valid bit behind the merge gate during an egress stall, it would keep
       its 1 through a core reset and send a beat of a lost packet.
     - minor
     - Plan corrected to the one rule the RTL has had since commit 4b0f214.
       Stage gates, the skid gates included, are not forced open, and only
       registers without a reset sit behind them. The skid gates no longer
       take rst_n.
     - ``make reset-gates`` (root gates open from the second edge of a core
       reset, stage gates closed from the third, every reset register of
       the gated domains at zero at the release, 92 checkers with the 15
       gates of afu_len_crc) and ``make
       reset-x-rtl``.
   * - 26
     - 17 stage gates serve a whole stage. A flop behind one of them that
       sits on a chain of another group shifts on the wrong test clock, and
       the chain flush fails.
     - none
     - Each such gate is clocked from the group of its unit's CTRL_GROUP, or
       of its entry in SETUP_QUEUE_GROUPS. A flop's scan group is the group
       of its clock, so every flop behind the gate is in the gate's group.
       The Plan now says so.
     - ``make scan-chains``, which traces the test clock at every flop's
       clock pin and fails a flop of another group, and ``make scan-flush``
       on the netlist in ``make signoff``.
   * - 27
     - The setup loss of a stage-gate enable is given as about 80 ps, without
       the gate's own clock-to-output delay and setup. take_arrival, pop_now,
       the early-entry refresh and adv have the longest cones.
     - minor
     - Plan corrected. Sign-off times every gate enable pin at SS, and these
       four are read first on a 1.1 layout. Gating the egress output register
       is decided only on placed timing with the gate's delay counted.
     - Sign-off timing at SS in ``make signoff``. Run 27 times 84 gate
       enables, with the same slacks in func and mbist. They are the 12 root
       gates, the 53 stage gates, the 4 skid gates and the 15 gates that
       afu_len_crc gained at commit 009482e, after this row's count of 57.
       The worst is +54.9 ps at the SA table's update gate
       (``u_back_end.u_sa_table.u_update_gate.u_icg/ENA``), from the
       descriptor queue head. The root gates keep +92.1 ps or more, and every
       other gate, the four enables read first among them, +163.7 ps or more.
   * - 28
     - Registers copied straight from another register lose the AO32's delay,
       and a copy from an ungated register into one two gates down also sees
       the skew between the branches. Hold buffers grow toward the 8% limit
       and eat into the area saving.
     - minor
     - The Plan notes these paths in Stage gates and takes the added hold
       buffers off the area estimate.
     - ``make cell-usage`` (hold buffers under 8% of cell area) and sign-off
       hold at FF. In run 27, after no skew on purpose (run 24) and delay
       cells for hold repair (run 25), cell usage counts 11,037 hold cells,
       729.0 um2 or 5.8% of cell area (8,322 and 4.4% in release 1.0).
       Sign-off's FF hold is +15.2 ps. ``make area-breakdown`` counts the
       same 729.0 um2 among what takes the synthesized saving of 20.9% down
       to 16.4%.
   * - 29
     - The shift clocks pulse at 0, 2.5, 5 and 7.5 ns. If scan_en falls inside
       the last shift cycle, at 4 ns, the gates of groups 2 and 3 follow their
       functional enables and their flops miss the last shift edge.
     - minor
     - No design change. scan_en is held by case analysis in both test modes
       and not timed, and the Plan now says it may change only in a tester
       cycle with no test clock pulse. The 12 root gates of release 1.0 rely
       on the same rule.
     - ``make scan-capture`` on the final netlist of release 1.1 loads the
       chains on the staggered shift clocks, lowers scan_en in a tester cycle
       with no test clock edge, pulses all four clocks once, raises scan_en
       in another such cycle and unloads. All 16,843 scan flops keep their
       shifted values, the capture changes 1,143 to 1,349 flops in each
       group, and the unload matches every captured state. With scan_en
       falling at 4 ns in the last shift cycle, about half of the flops of
       groups 2 and 3 are off, the ungated ones included, because their SE
       pins take functional data at the 5 and 7.5 ns edges. So the rule
       guards the SE pins as well as the gates. The run is zero-delay, does
       not time scan_en, and makes one capture of random data rather than
       tester patterns. It runs in ``make signoff``, and CI runs it on a
       small netlist only (``make check-scripts-fail``).
   * - 30
     - With the read registers gone, the MBIST compare would have to read the
       raw macro outputs a cycle earlier, and +test=mbist, which only checks
       a pass, would not see a compare in the wrong cycle.
     - none
     - The read registers were kept and each wrapper's compare is unchanged.
       mbist_active opens the read gates in every cycle of a run, and a gate
       that stayed shut would fail the compare. The Plan now says so.
     - +test=mbist on the RTL in ``make function`` and in sign-off's gate
       simulation. ``make mbist-stuck-bit`` in CI runs +test=mbist on the RTL
       with a copy of the descriptor macro's model whose bit 63 of word 5
       always reads 0. The bench fails on the MBIST status alone, with
       MBIST_PASS clear and MBIST_FAIL at 0x400, the descriptor macro's bit.
       With the unmodified model it passes (``make check-scripts-fail``), so
       the compare can fail and names the right macro. It covers one read
       bit stuck at 0 in one word of one macro on the RTL, not stuck-at-1,
       coupling or address faults, nor the netlist.
   * - 31
     - The edge decoder between the CRC delay line and the egress, and the
       CRC write that loses its trailer marks, may each need a register,
       which puts the first beat at 16 cycles with no margin.
     - minor
     - The change landed at commit 009482e without the decoder. Keep and
       mask ride the delay line, the trailer marks became two flags, and the
       CRC write decodes its byte positions from crc_pos, which waits in a
       register of the packet fields. Neither path took a register, and the
       first beat stays at 15 cycles.
     - ``FIGURE first_beat_latency`` of +test=workload in ``make function``
       (sign-off fails only above 16). It is 15 in run 27, where sign-off at
       SS times the CRC write into the skid entry at +188.5 ps, and the
       block's worst setup (+14.9 ps) lies at the ingress.
   * - 32
     - The skid gate opens on every pushed beat, in about 74% of the cycles
       at full load, so the clock-pin saving that the gate row counts for the
       skid (about 1.2 mW) does not come.
     - minor
     - Plan corrected. Power no longer falls in every row, and the limit of
       78.8 mW is shown only by sign-off power on the 1.1 layout.
     - Sign-off power on the workload window. In run 27 the standard cells
       take 63.8 mW at full load against the limit of 78.8 mW, 19.0% less
       than release 1.0.
   * - 33
     - Full-load power falls while idle power hardly moves, so the idle ratio
       rises by about 16%, and a release 1.0 ratio above 12.9% would fail
       the 15% limit.
     - none
     - Release 1.0's ratio is 4.1% (run 20), so a rise of 16% leaves it under
       5%. The Plan now gives it.
     - ``make idle-power`` in ``make signoff``.
   * - 34
     - If shifted.seq carries the receive pick, dropping it loses the
       received sequence number, such as 0x0123456789ABCDEF of a format 2
       receive packet, on egr_tuser_seq.
     - none
     - The receive pick goes into shift_seq, which carries it to the egress.
       shifted.seq feeds only the header build and equals shift_seq on
       transmit. It has not been dropped yet.
     - The scoreboard compares egr_tuser_seq on every beat of every run, and
       +test=formats sends all four formats in both directions.
   * - 35
     - The parameter-queue head now loads only on stage_f or a pop. A field
       written into an entry after it became the head would leave a stale
       head and a wrong header or egr_tuser_seq.
     - none
     - Each entry is written whole in the one cycle of its stage_f and never
       again, so no field comes later. The Plan now says so.
     - The scoreboard of every bench run in ``make function``, with SA
       accesses around packet starts in +test=workload and +test=sa_collision.
   * - 36
     - Flop removals land in single groups, and the 2% chain balance fails.
     - minor
     - Confirmed for the skid. At commit 07c8a9f group 2 holds 4,191
       registers against 4,452 to 4,484 in the others, and the placed chains
       run from 1,047 to 1,121 flops. The control registers must be shared
       out again through CTRL_GROUP before 1.1, and after each later removal.
       The Plan now says so.
     - The floorplan check of ``make ci-place``, which failed on it at commit
       07c8a9f, and ``make scan-chains``. Commit 3f19b3c moved the fourth
       parameter-queue entry to group 2 and the CSR bridge's core side, the
       FIFO control and the length patch control to group 3, and the placed
       chains ran from 1,096 to 1,105 flops. The afu_len_crc change needed
       no further move. In run 27 the 16 chains hold 1,042 to 1,056 flops
       (1.3%), and the flush passes.
   * - 37
     - On a 1.1 outline derived by the freeze method (about 290 x 181 um),
       the full-load drop rises toward the 2.4% limit, and the bump grid may
       lose a column or row over the block.
     - none
     - The outline did shrink. It was derived from the synthesis of the 1.1
       freeze (*Plan of smaltite-afu*, "RTL freeze of release 1.1"), a core
       of 291.168 x 181.98 um in a die of 301.428 x 192.24 um, which takes
       18 bumps against 24. The drop was read on the routed trial layouts of
       runs 24 and 25 (2.04% on VSS in run 24) before the release run.
     - Sign-off IR at the workload activity (limit 2.4%) and ``make
       shift-ir`` in ``make signoff``. In run 27 the static drop at full load
       is 2.21% on VSS, at the descriptor macro, and 1.77% on VDD. In shift
       it is 0.92% and 0.74% (limit 3%).
   * - 38
     - On the same smaller outline the band between the FIFO rows narrows to
       about 88 um and the gap to the SA pair to about 11 um, while the
       beat-wide buses and the 913 east pins stay.
     - none
     - As row 37. The routing was read on the trial layouts of runs 23 to 25.
       The global route went 4,807 and 4,850 tracks over the adjusted
       capacity in runs 23 and 24, and 702 in run 25 after FIFO channels of
       16 um and a placement density of 0.40.
     - Sign-off's routing and DRC checks in ``make signoff``. In run 27 the
       global route is 702 tracks over the adjusted capacity and none over
       the raw tracks, and detailed routing and DRC are clean. The 702 tracks
       stand in ``signoff/pending`` as global-route.
   * - 39
     - The equivalence check proves each netlist against its own RTL, and
       nothing proves that each new gate enable equals the hold-mux select it
       replaced.
     - minor
     - No change. The conversions are committed unit by unit (ba75f4f to
       180303c), apart from the skid (07c8a9f), but two of them also change
       when a register loads (the FIFO read registers and the set-up's queue
       head).
     - ``make conversion-equivalence`` (run 32) proves the units of
       fa2603d, d200524, beaaeba, 115c184 and 180303c equal to their parents
       register by register, with each gate read as its registers' enable,
       and those of ba75f4f and 3ba5208 apart from the one register in each
       whose load cycle changed (the FIFO read registers and the set-up's
       queue head). Those two are covered by the bench scoreboard in ``make
       function`` (+test=mbist, workload, sa_collision, reset_core and
       reset_both) and ``make reset-gates``. The skid commit must and does
       differ, at adv. open: the 15 gates of afu_len_crc (009482e), which
       also change a load cycle, were not run.
   * - 40
     - Smaller contradictions: about 55 gates against 53 and 4, two different
       width rules, the skid both gated and on hold muxes, egr_tready on 1,900
       enables or on 990 flops, the skid loading when free or on every push,
       a saving called an addition, and the 1.0 outline with no word on 1.1.
     - minor
     - Plan corrected to what was built. There are 53 stage gates and 4 skid
       gates (afu_len_crc added 15 more at commit 009482e), registers
       narrower than 32 bits keep their muxes, the skid loads on every pushed
       beat, and egr_tready reaches only the output register and the
       occupancy. RTL freeze of release 1.1 derives the smaller outline.
     - None needed, since the fixes change only text.
   * - 41
     - A format 1 entry stopped at 0x0000_0000_FFFF_FFFF takes a KEEP_SEQ
       write to format 3, sends 0xFFFF_FFFF and 0x1_0000_0000, and takes a
       KEEP_SEQ write back to format 1 at 0x1_0000_0001. Its next headers
       carry 1 and 2 again. A KEEP_SEQ write that changes the format
       releases a stopped entry.
     - serious
     - The stop follows the entry's format at the time of each packet, as the
       rule defines the last number. *Interface of smaltite-afu* ("Security
       association entry") now requires software to change a format only by
       a write without KEEP_SEQ, and says why. Making every format 1 number
       from 0xFFFF_FFFF upward a last number, which the second review
       proposed, was not taken, because it changes the rule itself.
     - ``make keep-seq-test`` (in CI, from release 2.0): a copy of the bench
       of record runs the row's sequence on three entries and its mirror on
       two, against the patched model. The headers carry 0xFFFF_FFFF and
       0x1_0000_0000 after the write to format 3, and 1 and 2 again after the
       write back, as the specification states. ``make keep-seq-test-fail``
       sees it fail on two broken copies. It stays a weakness, with its
       software rule.
   * - 42
     - The early-read table said a packet that meets a KEEP_SEQ write keeps
       its own sequence number in either case. At the stop with a format
       change, a packet that sees the old format is stopped and one that
       sees the new one takes 0xFFFF_FFFF.
     - minor
     - Row reworded: the same live number in either case, and whether the
       packet is stopped follows the format that it sees.
     - Text only.
   * - 43
     - Several statements of the specification became wrong: the increment
       modulo 2^64, the bypass list, the egr_tuser_error row, "each transmit
       packet takes the previous one's number plus one" and the KEEP_SEQ
       sentence.
     - minor
     - All five rewritten, with the release the rule applies from and the old
       wrap behaviour.
     - Text only.
   * - 44
     - The reference model adds one modulo 2^64 and the bench draws random
       64-bit numbers, so no run of the bench reaches a stop. The bench
       passes on release 1.2's RTL and on the change alike.
     - serious
     - The rule goes into a copy of the model (eco/model.patch), and a
       directed test into a copy of the bench (eco/tb.patch, run seq_stop).
     - ``make eco-test``: seq_stop fails on release 1.2's RTL (247 errors, the
       first a format 1 packet sent with 0xFFFF_FFFF) and passes on the
       patched RTL, with the twelve runs of the bench. ``make eco-test-fail``:
       four broken copies fail (commit d6b11af). On main the broken copies
       run as ``make seq-stop-test-fail``.
   * - 45
     - The form in which a stopped packet writes nothing back puts the stop
       term into the enable of the SA table's update clock gate, the block's
       worst setup end. The entry's sequence bits arrive at up to 1,080 ps
       at SS, and the enable is required by 1,112 ps.
     - serious
     - A stopped packet makes its write-back with the number unchanged and
       is bypassed through the bypass register, so that the enable and the
       write-back's timing stay as they were (eco/rtl.patch). The second
       review found no fault in the ordering of such write-backs against
       command writes (7,928 cases, writes from 24 cycles before to 23 after).
     - The second review's unit bench, and seq_stop on the full block.
   * - 46
     - A broken variant without the hold-off in the phase-0 cycle after a
       command read was not caught by the second review's bench.
     - none
     - The hold-off is unchanged from release 1.2 and is covered there by the
       sa_collision run.
     - open: the unit bench is not part of the project.
   * - 47
     - The plan booked the root gate end from the descriptor queue's write
       pointer (-12.0 ps in run 37) as closed by the empty flag change, but
       that queue already compared its pointers. Only the FIFO's empty flag
       and the status queue's valid changed.
     - serious
     - Plan corrected. The end is not changed by the RTL. In trial g2 the
       root gate enables read +20.1 to +33.6 ps in the flow's timer, and in
       the release layout sign-off reads +38.6 ps of setup at SS on every end,
       the worst ones from egr_tready into the egress output register. A
       registered empty flag would take the cone off the enable, at the cost
       of a register that the conversion proof cannot pair.
     - Run 39 (g2) and run 41.
   * - 48
     - The forward loop's slack and the SLVT share were cited from a trial
       that was not in the record, and the write-back decision now selects
       the load of all 274 pending and forward bits, behind the same pop cone
       that failed in run 37.
     - serious
     - Run 39 records trial g2: the pending and forward ends are no longer
       under 39 ps, and the bypass register (-4.7 ps) was the set-up unit's
       only failing end. In the release layout sign-off reads +38.6 ps of
       setup at SS on every end (run 41).
     - Run 39, run 41.
   * - 49
     - The plan said a stage between the parser and the egress costs one
       cycle. With a stage in the parser the descriptor pops in cycle 6, the
       parameters are valid in 8, the FIFO row returns in 9 and the first
       beat leaves in cycle 17.
     - minor
     - Plan corrected. Since the FIFO holds a returned row (row 60), a stage
       up to the set-up's parameters costs one cycle, as does one after the
       slot issue, and either lands on 16. No change since release 2.0 adds
       a stage.
     - FIGURE first_beat_latency stays 15 in the workload run (run 40 and the
       release run).
   * - 50
     - The synchronizer section was unfinished. It left out the setup
       uncertainty from the resolution time, the clk_csr side synchronizers
       and any characterization of the flops.
     - minor
     - The section lists every synchronizer and gives the MTBF from a
       characterization of the scan flop in the kit's SPICE models (run 42).
     - Run 42.
   * - 51
     - "A read has 400 ps to spare" holds only for the hop from the macro to
       its read register (451 ps before wire), and the floorplan argument
       stretched it to the read and write paths beyond.
     - minor
     - Plan corrected: the figure is derived and limited to that hop, and the
       paths beyond are register paths like any other.
     - Text only.
   * - 52
     - At a clock ratio of 2.35 the bench labels some sweep cases one cycle
       early (the request reached the core 5 cycles after the data handshake
       in 83 of 90 cases, 6 in 7), so the offsets that it reports as never
       reached are partly labels. By true arrival an SA read to another SA at
       +2 and a KEEP_SEQ write to another SA at -2 and +3 were not reached.
       The longest SA access was 25.9 clk_core cycles, and the RTL bounds it
       at about 38.8 at this ratio against the specification's 40.
     - minor
     - The sweeps now label each case by the cycle in which the request
       reaches its unit, found from the two clocks' edges, and place each
       case at a chosen clk_csr phase (``eco/tb_ratio.patch``, row 59).
     - Run 44: at 800/1,882 ps every offset from -3 to +3 is reached for
       every kind and target, and each of the 110 labels equals the arrival
       at the synchronizer (``make bench-ratios``).
   * - 53
     - The 5% of headroom at 400G must also carry the starts that SA
       commands skip. Sequence polling and a rekey together can exceed it,
       and the FIFO's slack then fills and holds back the ingress.
     - minor
     - Plan states the limit. It is a system limit, which software must keep.
       Run 43 measured it: SA reads plus twice the SA writes must stay at
       most 29.6 per us. Through the AXI4-Lite port only KEEP_SEQ writes can
       exceed it (above 14.76 per us), and *Interface of smaltite-afu*
       ("SA table access") states the rule for software.
     - Run 43 (``make sa-rate-test``, which fails on a copy of the RTL whose
       SA reads skip two starts).
   * - 54
     - The ingress and length patch changes had no conversion proofs.
     - minor
     - Both are proved register by register (conversions ingress_length and
       len_patch_adders).
     - ``make conversion-equivalence``.
   * - 55
     - *Integration of smaltite-afu* still gave 941 ps and the stream
       budgets of 376 and 424 ps.
     - minor
     - Its section on release 2.0 gives the new clock, budgets and reset
       bound for the top level.
     - Text only.
   * - 56
     - The power grid estimate named the SLVT leakage but left it out, and
       gave no figure for VSS. An SLVT cell leaks ten times its LVT twin and a
       hundred times its RVT one.
     - minor
     - Plan gives both rails and the leakage terms. Sign-off's IR check
       measures the release layout.
     - Run 41.
   * - 57
     - The large spare clusters are RVT and x1, and release 1.3's change sits
       on the forward loop, which they cannot close at 800 ps. The plan also
       counts that change three ways (236, 224 and 214).
     - minor
     - Plan says that the clusters serve changes off the loop. The counts
       are left as the spare plan has them.
     - open: no change has been made from the spares.
   * - 58
     - The specification says nothing of a forward. It fixes a start every
       second cycle and numbers that never repeat, and the forward register's
       own loop has two cycles in every reachable case.
     - none
     - Plan reworded. No constraint is changed.
     - Text only.
   * - 59
     - The bench of record's early-read sweeps reach every offset only while
       clk_csr is exactly twice clk_core. They start each access at a
       clk_csr edge, label its offset with a fixed reach of 6 cycles and
       flip the clk_core parity by stretching clk_csr by one core period.
       At the grade's 800/1,882 ps (ratio 2.35) the workload,
       formats+seq_stop and mbist runs failed on the sweeps' own coverage
       (for example "SA read to another SA never reached the core -2 cycles
       from an early SA read", run 40), so the grade could not be signed off.
     - serious
     - ``eco/tb_ratio.patch`` to the bench of record. clk_csr's period is a
       plusarg. Each case starts at a falling clk_csr edge placed a chosen
       phase after an even clk_core edge, so that two tries a core period
       apart reach both parities at any ratio from 2 to 2.4, and further
       tries move the phase by quarter periods, eight tries at most. Offsets
       are labelled by the true arrival. No check was removed or loosened.
     - Run 44 (``make bench-ratios`` at six clock pairs, with the failing
       copies of ``make sweep-labels-fail`` and ``make sweep-tries-fail``)
       and run 45 (sign-off of the grade).
   * - 60
     - The FIFO offered a returning row only in a phase-1 cycle and dropped
       it when the head was not taken, so every packet's first beat waited
       for the read phase. Transmit packets of an even beat count that grow
       by a beat took n + 2 cycles back to back (108-byte format 1 packets
       took 4 cycles for 3 beats), 70-byte IPv6 frames on a format 4 entry
       were held back at 200G line rate, and an egr_tready stall of odd
       length cost a cycle more. The bench's goal counted each packet's own
       span and read 1 throughout.
     - serious
     - Each bank's read registers keep a fetched row until it is taken, and
       the bank beside the head fetches the row after it (*Plan of
       smaltite-afu*, "FIFO"). The bench counts egress cycles between first
       beats in back-to-back streams (``eco/tb_rate.patch``).
     - ``make egress-rate-test`` and ``make bench-rate``, which fail on the
       old FIFO (``-fail`` targets, in CI); run 46.
   * - 61
     - ``make reset-gates`` bound its reset-value checker to the FIFO's
       removed in_flight and flight_row registers, so it failed, and the new
       holding and reading flags were not checked.
     - serious
     - The checker binds the holding and reading flags of each bank.
     - ``make reset-gates`` (in CI): 92 checkers pass in each of its three
       runs.
   * - 62
     - The plan still said that a returned row is read again, and that a
       stage before the set-up costs two cycles and leaves the first beat
       in cycle 17. With the row held it costs one and lands on 16.
     - minor
     - Plan corrected ("First-beat latency", "Release 2.0 at 1,250 MHz",
       row 49).
     - Reading of the plan against the RTL.
   * - 63
     - The plan gave a packet in a stream max(n in, n out, 2) cycles, but a
       packet of three input beats takes four, because the ingress start
       rule rounds an odd count up.
     - minor
     - Plan corrected ("FIFO").
     - ``make egress-rate-test`` (shapes: 4.00 cycles for 3-beat packets,
       6.00 for 5-beat).
   * - 64
     - The interface gave the *n* + 1 rule of a back-to-back stream without
       exceptions. The pair after a packet that entered an empty block took
       *n* + 2 or *n* + 3 cycles, because that packet reads its SA entry early
       and leaves two cycles ahead of the packets behind it. A 64-byte
       transmit stream gave 4 cycles where 2 were stated. When packets
       backed up behind the set-up, one pair took *n* + 2 cycles, because the
       descriptor queue's first descriptor through its macro reaches the
       set-up one pop slot late.
     - minor
     - *Interface of smaltite-afu* ("Rates and latency") gives both
       exceptions with their bounds, defines *n* for packets with an early
       or late ing_tlast, and notes the skips of SA accesses. *Plan of
       smaltite-afu* gives the causes ("Descriptor and SA slot schedules",
       "First-beat latency"). No RTL, test or layout changes.
     - Run 48: in 34 RTL runs (1.21 million back-to-back pairs, every packet
       checked against the model) no pair exceeded the stated bounds, and
       every *n* + 2 pair outside the first exception came 19 cycles after
       the descriptor queue started to use its macro, never two for one
       start. Not a committed test.
   * - 65
     - Row 64's first exception named only a packet that enters an empty
       block. The SA table also takes the early read when a packet's first
       beat comes after the back end has issued the last beat slot of the
       packet before, up to eight cycles before that packet's last egress
       beat. Three 64-byte transmit packets o, q and p, with q accepted 8 to
       16 cycles after o and p right behind q, gave the pair (q, p) 4
       cycles where the rule allowed 2, with o still inside. A
       receive packet with a late ing_tlast followed by a transmit packet
       accepted at its first start gave 8 cycles where the rule allowed 7.
     - minor
     - *Interface of smaltite-afu* ("Rates and latency") states the
       condition at the ports once, in the first exception: in an empty
       block and, while egr_tready is high, from max(*d*, *m*, 2) - 9 cycles
       after the first egress beat of the packet before. "SA table access"
       and *Plan of smaltite-afu* ("First-beat latency") refer to it, and
       the plan's "FIFO" says which input beats the back end's slots count.
       No RTL, test or layout changes.
     - Run 49: the condition gave the early read or the normal lookup of
       every packet in 16 sweeps over the offset of the next packet and in
       7 random runs of 20,000 packets with idle gaps, framing errors,
       bypass entries and SA traffic, every packet checked against the
       model. Not a committed test.

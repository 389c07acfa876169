Run 35: sequence-number stop, ECO trials on release 1.2
=======================================================

Release 1.3 stops a transmit sequence number before its header repeats it
(*Interface of smaltite-afu*, "Security association entry"). The change is an
ECO on release 1.2's routed database. These trials ran ``flow/seq_stop.tcl``
on the final database of run 34 (``final.def`` SHA-256 ac36182b...), on
8 threads, timing the functional mode at SS and FF with the flow's own
extraction. None of them is a release run, and no full sign-off has run on
an ECO layout yet.

Metal-only first
----------------

The first form of the change stopped the packet's write-back as well as
bypassing it. Its stop term then had to reach the enable of the SA table's
update clock gate, the block's worst setup end, whose clock arrives early
(264 ps of insertion against about 440 ps at the registers). The timer on
release 1.2's layout gave:

::

   seq_f D worst: {u_back_end.u_setup.seq_f[62]$_DFF_P_/D 169.4} ...
   end u_back_end.u_sa_table.u_update_gate.u_icg/ENA slack_max 40.0
   1072.2   data arrival time      (ENA, from desc_head[27])
   1112.2   data required time
   arrival seq 63 _103990_  1080.4 ps      (the entry's sequence bits, worst)

The entry's sequence bits arrive at up to 1,080 ps, and a 64-input AND
behind them cannot reach an enable that is required by 1,112 ps, with spares
or with new cells. The built form keeps the write-back and writes the number
back unchanged (eco/rtl.patch), which moves the stop into the data of the
pending and forward registers (required about 1,330 ps) and into the bypass
register (about 1,335 ps). That form needs 32 multiplexers and 32 ORs on the
write-back's sequence half, besides a 64-input AND on each side of the
entry's multiplexer. The spare clusters near the set-up logic and the SA
table (20 of the 58) hold 20 AO22, the only spare gate that makes a
multiplexer in one cell, and 40 NAND2 and 40 NOR2. Counted in two-input
gates, the built form needs about 270 (126 for the two 64-input ANDs, 96 for
the multiplexers, 32 for the ORs and about 15 for the control terms), and
those 20 clusters hold 180 with 60 inverters. Metal-only therefore falls short,
and the ECO adds cells in free sites, with every cell of release 1.2 locked in
place. The spare clusters are left as they were for a later change.

Trials
------

Each trial changed the ECO script and ran it again on the same database.
"Setup" is the worst setup slack at SS after the ECO as the flow reads it
(release 1.2: +33.2 ps), in the functional mode up to t16 and in all four
modes in t17. Hold at FF stayed at +17.2 ps, release 1.2's worst end, up to
t16, and read +16.6 ps in t17. Every trial repeated exactly: t9, the script
of t8 with its two trees written as one procedure, gave t8's ``final.def``
byte for byte.

====== ==================================================== ======== =======
Trial  Change                                               Setup    Cells
                                                            SS (ps)  added
====== ==================================================== ======== =======
t1     64-input AND on the entry stage's sequence bits,     -328.6   101
       cells at the middle of their nets, no repair
t2     cells spread between drivers and loads, repair of    -65.3    101
       the new cells only
t3     control terms first, upper half last                 -76.7    104
t4     stop worked out on the lookup result and the         -97.2    152
       early-read entry apart, picked by the peek take
t5     bypass branch through buffers of its own             -172.6   152
t6     lookup select from lookup_data in place of the       -221.3   140
       peek take, fewer levels to the write-back
t7     bypass gates at the bypass register, two repeaters   +3.9     145
       on each long term
t8     repeaters BUFx12f, AO221x2 at the bypass register    +11.6    145
t10    one stop term for the bypass register, three         -2.6     143
       repeaters
t11    write-back's upper half in two gates, the            -5.5     176
       incremented number through the last one only
t12    trees ordered by arrival (latest bits last)          -15.2    176
t13    stop terms on each source register (early-read,      -3.6     243
       forward, both bank output registers), selects
       built from registers
t14    repair on wires estimated from the placement,        +18.7    253
       release 1.2's nets held
t15    one final gate for each of the pending and forward   +15.6    332
       registers
t16    back to one final gate for both, an OR in the        +22.3    250
       lower half
t17    t16 timed in all four modes, as make runs it         +21.7    260
t18    the direction's gates at its driver                  +22.1    251
====== ==================================================== ======== =======

In t1 the cells sat at the middle of every pin on their nets, and the entry
stage's control terms come from 200 um west of its sequence bits (dir_f at
x = 19 um, the SA table's registers at x = 220 um), so x1 gates drove long
wires (165 ps for one inverter). In t4 and t5 the peek take, which follows the
pop at about 840 ps, became the worst input. The lookup result is what the
entry stage takes whenever a lookup returns (lookup_data), and only then or on
a peek take do the bypass and write-back registers load, so from t6 the side
is picked by lookup_data, a register output. The bypass register sits 170 um
west of the SA table, and from t7 its gate sits at the register with the stop
term repeated on the way.

Up to t12 the trees read the entry's sequence bits behind the multiplexers
that pick the lookup result, at up to 1,080 ps. Ordering the trees by arrival
(t12) made it worse, since it gathered bits from far apart and loaded their
drivers with long wires (the inverter before one tap went from 40 to 87 ps).
From t13 each source of the entry is a register: peek_entry, forward_entry
and the output register of each SA bank (rdata in the bank wrapper). The
stop term is worked out on each from its inverted outputs, with trees that
gather neighbours, and the one-bit results are picked by a forward hit and a
bank select built anew from forward_valid, forward_index and read_index_2.
Repair then had no wires to time on the new nets, so from t14 it works on
wires estimated from the placement, with every cell and net of release 1.2
held.

Sign-off's electrical check on t16 found one slew over the limit, 0.3258 ns
against 0.32 at the input of the gate that joins the packet's direction with
the command write. That gate sat at the SA table and loaded the entry stage's
direction net with 200 um of wire, and repair may not buffer a net of
release 1.2. In t18 the two direction gates sit at the net's driver, so the
long wire is on their own outputs.

What is left is the incremented number itself. It arrives at the pending
and forward registers of bits 56 and 62 about 1,300 ps into the cycle, 51 ps
before its required time in release 1.2, and any gate in series costs 30 to
36 ps at SS (AO21x2 35.8 ps in t15). A gate for each register (t15) gained
nothing, so t16 went back to one gate a bit.

t18 in the flow's timer:

::

   seq stop: 236 cells added
   seq stop: 251 cells after repair
   seq stop: 948 cells added (697 fill), 1517 removed (1517 fill), 396 moved or resized
   seq stop: 643 nets routed again, 49 other nets with changed wires
   seq stop: after func_slow        setup 22.1 ps, hold 34.9 ps
   seq stop: after func_fast        setup 211.0 ps, hold 17.2 ps
   seq stop: after mbist_slow       setup 22.1 ps, hold 34.9 ps
   seq stop: after shift_fast       setup 895.6 ps, hold 17.2 ps
   seq stop: after capture_fast     setup 1431.7 ps, hold 17.2 ps

A comparison of t8's ``final.def`` with run 34's, instance by instance,
found the 296 moved or resized cells all fill (280 FILLER and 16 FILLERxp5,
laid again in the same sites in another flavour), and the 888 removed cells
all fill too. The script counts fill the same way in every trial. Sign-off's
frozen check on t18 gave the figures that the configuration's goals hold:

::

   PASS  frozen       6 of 6 items passed, 204 s
   cells_added 251, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 692

Sign-off on the trials
----------------------

Sign-off ran on the patched copies and on three trial layouts, each with
``--only`` and its own ``--out``:

================================= ============ ==================================
Run                               Layout       Result
================================= ============ ==================================
lock, design, bench, coverage,    (RTL)        PASS; one mutant survives, the
mutants                                        same as in release 1.2
                                               (slot_base[13])
equiv, frozen                     t6           equiv PASS, frozen failed on an
                                               ``except`` that matched nothing
                                               (removed)
slack, electrical, clocks,        t16          slack, equiv and frozen PASS;
equiv, frozen                                  electrical FAIL, one slew of
                                               0.3258 ns (fixed in t18)
slack, electrical, equiv          t18          PASS
================================= ============ ==================================

The lookup_data select differs from the RTL's peek take only in cycles in
which the bypass and write-back registers keep their values, and the
equivalence check, which takes clock gates as enables, proves it:

::

   PASS  equiv        6 of 6 items passed, 62 s
           note: compared only with scan_en = 0
   PASS  electrical   25 of 25 items passed, 1062 s
   PASS  slack        90 of 90 items passed, 1066 s

Not done
--------

* Setup at SS is +22.1 ps in the flow on t18, against release 1.2's aim of
  +30 ps, at the pending and forward registers of bits 56 and 62 (see above).
* The clocks check on t18 and the rest of the sign-off ran only in the
  release run (run 36).
* The first form (no write-back) was not tried in layout beyond the timer's
  reading above.

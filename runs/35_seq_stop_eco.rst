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
"Setup" is the worst setup slack of the functional mode at SS after the ECO,
as the flow reads it (release 1.2: +33.2 ps). Hold at FF stayed at +17.2 ps,
release 1.2's worst end, in every trial.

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
====== ==================================================== ======== =======

In t1 the cells sat at the middle of every pin on their nets, and the entry
stage's control terms come from 200 um west of its sequence bits (dir_f at
x = 19 um, the SA table's registers at x = 220 um), so x1 gates drove long
wires (165 ps for one inverter). In t4 and t5 the peek take, which follows the
pop at about 840 ps, became the worst input. The lookup result is what the
entry stage takes whenever a lookup returns (lookup_data), and only then or on
a peek take do the bypass and write-back registers load, so t6 picks the side
by lookup_data, a register output. In t6 the write-back paths met their
setup with +43.5 ps, and the bypass register, 170 um west of the SA table,
was left with one gate at the midpoint of that distance. t7 and t8 put the
bypass gates at the register and repeat each long term twice.

t8 in the flow's timer:

::

   seq stop: 145 cells after repair
   seq stop: 382 cells added (237 fill), 888 removed (888 fill), 296 moved or resized
   seq stop: 384 nets routed again, 32 other nets with changed wires
   seq stop: after func_slow        setup 11.6 ps, hold 34.9 ps
   seq stop: after func_fast        setup 208.6 ps, hold 17.2 ps

A comparison of t8's ``final.def`` with run 34's, instance by instance,
found the 296 moved or resized cells all fill (280 FILLER and 16 FILLERxp5,
laid again in the same sites in another flavour), and the 888 removed cells
all fill too. The 382 added cells are 237 fill, the script's 140 cells and
5 buffers of its repair. No other cell of release 1.2 moved, changed size or
went. The 384 rerouted nets are every net with a pin on a new cell, and the
bypass register's old data net.

Sign-off on the trials
----------------------

Sign-off's equivalence check proved t6's netlist equal to the patched RTL's
synthesis (``signoff run signoff/afu_seq_stop.toml --only equiv,frozen -D
layout=build/seq_t6``):

::

   PASS  equiv        6 of 6 items passed, 86 s
           note: compared only with scan_en = 0

The lookup_data select differs from the RTL's peek take only in cycles in
which the bypass and write-back registers keep their values, and the check,
which takes clock gates as enables, proves it.

Not done
--------

* Setup at SS is +11.6 ps in the flow, against the aim of +30 ps, on the
  bypass register's input (the stop term crosses 170 um). No sign-off timing
  has been read on an ECO layout beyond what the README gives.
* No full sign-off, idle or shift variant run, hand-off or project check has
  run on an ECO layout, and release 1.2 has not been rebuilt from a clean
  checkout with the ECO (``make signoff``).
* The first form (no write-back) was not tried in layout beyond the timer's
  reading above.

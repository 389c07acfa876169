Run 37: release 1.3 against the 1,250 MHz grade
===============================================

Release 2.0 is release 1.3 closed at 800 ps, with ingress and egress budgets
of 320 and 360 ps. Before planning any change we timed release 1.3 against the
new clock in two ways, both with the flow's own timer at SS in the functional
and memory test modes (``make endpoints``, which groups the failing setup ends
by the unit of the end register and by path class). No sign-off timing was
run for this record.

Release 1.3's layout at 800 ps
------------------------------

The first reading takes release 1.3's routed database as its release run
built it (run 36, ``final.def`` SHA-256 14748269...) with the flow's
extraction, and only swaps the constraints for the 800 ps ones
(``constraints/grade.sdc``).

::

   endpoints func_slow: 3636 failing, WNS -118.9 ps, TNS -104489.8 ps
   endpoints mbist_slow: 3677 failing, WNS -118.9 ps, TNS -104912.1 ps

================================ ========= =========== ========
Unit of the end register         Endpoints TNS (ps)    WNS (ps)
================================ ========= =========== ========
u_back_end.u_sa_table            250       -12,342.6   -118.9
u_back_end.u_setup               363       -12,398.2   -109.8
u_back_end.u_shift_head          1,193     -45,354.2   -107.8
u_back_end.u_len_patch           44        -3,499.0    -107.7
u_parser                         3         -255.6      -107.0
u_fifo                           37        -977.7      -77.2
ports                            489       -9,069.3    -76.4
u_back_end.u_len_crc             245       -5,084.8    -67.7
u_back_end.u_egress              503       -4,890.5    -60.6
u_csr_regs                       257       -4,255.7    -59.7
u_ingress                        209       -4,950.1    -52.2
u_desc_queue                     25        -689.2      -66.7
u_mbist                          10        -277.3      -76.9
eight of the twelve root gates   8         -445.6      -79.9
================================ ========= =========== ========

================================ ========= =========== ========
Path class                       Endpoints TNS (ps)    WNS (ps)
================================ ========= =========== ========
sequence-number forward          230       -11,778.3   -118.9
clock-gate enable                12        -617.9      -115.5
head shifter                     1,191     -45,322.1   -107.8
SRAM read data                   18        -1,395.7    -107.7
register to register             395       -14,770.6   -107.0
ports                            1,387     -23,049.5   -77.2
CRC                              283       -5,780.4    -67.7
SRAM inputs                      31        -816.8      -66.7
CSR                              89        -958.6      -51.9
================================ ========= =========== ========

Every macro output is registered in its wrapper with no logic in between, so
SRAM read data counts from those registers. No path from a macro pin fails.

Almost every end that release 1.3 met with less than 140 ps to spare now
fails, and by nearly the whole 141 ps that the period lost. That is a layout
repaired for 941 ps, and it says little about what the RTL can do at 800 ps.

Release 1.3's RTL laid out anew at 800 ps
-----------------------------------------

The second reading runs the whole flow at 800 ps on release 1.3's RTL (the
stop merged into ``rtl/``) with the layout scripts and constraints of commit
a50e338, on 8 threads (trial g1). Repair then has the new clock from
placement on, and may use SLVT cells up to the 28% limit.

================================ ========= ========= ==========
Stage                            WNS (ps)  TNS (ps)  Endpoints
================================ ========= ========= ==========
placement, ideal clocks          -57.7     -700      26
global and detailed route        -90.1     -5,358    n/a
ECO on extracted wires           -53.3     -1,228    65
================================ ========= ========= ==========

The routed layout has 85,819 cells, 12,825 um2 of standard cells, 6.8% SLVT
cells and hold buffers at 5.2% of the cell area, 589 tracks over the adjusted
capacity at the first global route and no DRC. The core tree has 457 to 480 ps
of insertion at SS.

================================ ========= =========== ========
Path class                       Endpoints TNS (ps)    WNS (ps)
================================ ========= =========== ========
clock-gate enable                6         -92.8       -53.3
ingress port                     6         -211.4      -53.1
register to register             33        -792.0      -42.1
sequence-number forward          20        -131.9      -13.9
================================ ========= =========== ========

::

   -53.3 clock-gate-enable  u_desc_queue.desc_head[35]/QN -> u_back_end.u_sa_table.u_update_gate.u_icg/ENA
   -53.1 port               ing_tuser_len[4] -> u_ingress.ready/D
   -42.1 register           u_fifo.second_valid/QN -> u_back_end.u_len_patch.sum_part[15]/D
   -28.8 register           u_mbist.mbist_expect/QN -> u_fifo.gen_bank[1].gen_column[2].u_sram.mbist_fail/D
   -13.9 sequence-forward   u_desc_queue.desc_head[35]/QN -> u_back_end.u_sa_table.pending_entry[111]/D
   -12.0 clock-gate-enable  u_desc_queue.write_ptr[4]/QN -> u_clock_gate_fifo1.u_icg/ENA

Five causes are left, and they are what the plan of release 2.0 must close:

* The SA table's update gate sits 262 ps into the tree, while the head of the
  descriptor queue launches from behind two gates at 514 ps, so the enable
  has about 450 ps. Its cone runs through the early-entry match, the pop, the
  entry selects and the bypass decision (fourteen cells), and the gate's own
  setup is 70 ps.
* ing_tuser_len reaches ready, idle and the length error flag through a chain
  of ORs (the last-beat index and the length limits), 380 ps after an input
  that arrives 320 ps into the cycle.
* The length patch's checksum partials start at the FIFO's unpack select
  (second_valid, fanout 30), then add through about twelve cells.
* The MBIST compare takes the one expect bit to 256 XORs in each FIFO
  wrapper before reducing the word.
* The root gate enables read the descriptor queue's and the FIFO's empty
  flags, which subtract two pointers before comparing with zero.

The sequence-number forward itself, the head shifter and the CRC, which
failed on release 1.3's layout, meet 800 ps once repair has the new clock.
Hold, the clock tree and routing were not judged here, beyond the figures
above.

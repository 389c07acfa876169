Scan group balance
==================

Runs: ``make placed floorplan-check`` at commit 94a1720 with the top's group
parameters changed, then at commit 0841d85.

Every datapath register is split by byte lane into the four scan groups, so
the lanes come out even by construction. The control registers decide the
balance. At 94a1720 the back end passed one group parameter to all its
subunits, and group 0 held the whole packet set-up (1,758 flops, of which
1,100 are its four-entry parameter queue):

========= ====== ====== ====== ==========================
Group     0      1      2      3 (with 104 on clk_csr)
========= ====== ====== ====== ==========================
94a1720   5,041  4,522  4,525  4,512
0841d85   4,659  4,628  4,652  4,660
========= ====== ====== ====== ==========================

The fix spreads the set-up queue's entries over groups 0, 0, 1 and 3 and
moves the parser, the ingress control, MBIST and the length patch's control
to the groups that were short. The placed chains went from 1,126 to 1,260
flops per chain (a miss of the 2% target) to 1,157 to 1,165 (0.7%), and
``scripts/check_floorplan.tcl`` passes.

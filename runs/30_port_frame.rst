Run 30: one port frame for the flow, sign-off and the hand-off
===============================================================

Release 1.1 closed its port paths against one reading and was signed off
against another. Before its ECO the flow read the egress outputs at +12.0 ps
of hold at FF (run 25), sign-off read the same layout's worst FF hold as
+15.2 ps on a register path, and the hand-off frame of ``make
handoff-compare`` gave the egr\_ ports +11.1 ps (run 27). The ECO padded the
outputs to the flow's reading and sized 11 of their port buffers down to
HB1xp67 delay cells. This run found why the readings differ and changed the
constraints so that the three agree.

We timed the release layout (``build/afu`` of run 27) with sign-off's own
parasitics of that run in four ways: the flow's timer and sign-off's timer,
each in a session of one corner, first with the constraints of release 1.1
and then with the new ones. The flow's side is a scratch script that loads
the database as ``flow/setup.tcl`` does. Sign-off's side is ``signoff run
--only sdc,slack -D layout=...`` (folders ``signoff_frame`` and
``signoff_frame2``).

Cause
-----

The budgets of release 1.1 counted from the clock pin of the register whose
arrival lay nearest the mean (``at_mean_arrival`` in sign-off's SDC
helper). Both timers derate that pin's clock path, as every clock path of
the block is derated by 5%, but they take opposite sides of it at an output.
For an output's hold check the flow's timer takes the pin's late arrival
(290.3 ps at FF for a pin whose midpoint lies at the mean of 272.1 ps), and
sign-off's takes the early one (252.2 ps). For setup it is the other way
round. The inputs agreed, since both launch from the late arrival for setup
and the early one for hold. So every output path read about 36 ps better
at FF in sign-off than in the flow, and 67 ps better at SS.

A reference pin also brings its own offset from the mean and a shared
clock path with the register at the other end, which the timers credit
back as reconvergence pessimism. With several corners in one session the
helper picks the pin nearest the mean at all of them together, so the flow
and sign-off's one-corner sessions could pick different pins. These moved
the inputs by up to 2 ps between the two timers.

======================== ========= ============ ============ ============ ============
Port, check              Corner    Flow, 1.1    Sign-off,    Flow, 1.2    Sign-off,
                                   SDC          1.1 SDC      SDC          1.2 SDC
======================== ========= ============ ============ ============ ============
egr_tdata[458] hold      FF        +16.9        +52.6        +12.9        +12.7
egr_tvalid hold          FF        +70.0        +105.7       +66.0        +65.8
ing_tready hold          FF        +31.7        +67.3        +27.7        +27.5
csr_rdata[0] hold        FF        +108.3       +117.7       +91.9        +91.6
scan_out[0] hold         FF        +42.9        +78.5        +38.9        +38.6
egr_tdata[458] setup     SS        +265.2       +332.4       +260.4       +259.6
egr_tready hold          FF        +29.5        +29.7        +28.1        +29.9
ing_tuser_len[2] hold    FF        +34.9        +33.1        +33.5        +33.3
ing_tuser_len[2] setup   SS        +15.8        +14.9        +15.9        +15.6
ing_tvalid setup         SS        +45.7        +44.5        +45.8        +45.2
csr_wdata[0] hold        FF        +25.0        +24.9        +24.9        +24.8
scan_in[0] hold          FF        +19.8        +18.0        +18.4        +18.2
======================== ========= ============ ============ ============ ============

Slack in ps on the release 1.1 layout. An output's worst path ends at the
port and an input's starts at it.

Fix
---

The budgets are now numbers, counted from the mean early or late clock
arrival over the clock's registers as the SDC measures it
(``clock_window`` and ``port_delay`` in ``constraints/environment.sdc``):
an input is launched at the mean late arrival for setup and at the mean
early one for hold, and an output is captured at the mean early arrival for
setup and at the late one for hold. This is the pessimistic side that the
flow's timer already took, without a pin's offset or shared path, so no
timer has a side to choose. Both timers read the same numbers, and the
worst path of each interface agrees within 1 ps. The egr_tready input
still reads 1.8 ps apart at FF on its large fan-out, but it is not the
worst hold path of its interface, whose outputs agree within 0.2 ps.

Where the clocks are ideal, as in sign-off's early run on the placed design
(``make ci-place``), the budgets stay as written. The first version counted
from the estimated latencies there and failed that run's sdc check, which
reads the delays as written when the clocks are ideal.

The numbers belong to one corner. Sign-off reads one corner a session.
The flow reads every scene as a mode of its own (``read_constraints`` in
``flow/setup.tcl``) and names the scene that the SDC measures, so that each
corner's budgets count from that corner's arrivals. The flow's repair and
ECO therefore close the same port paths that sign-off checks.

On the outputs the new reading is 20 to 40 ps tighter at FF than sign-off's
reading of release 1.1, and about as tight as the flow's own. The egress
outputs of the release layout read +12.7 ps of hold at FF, so the layouts of
release 1.2 pad them inside the block, ahead of their port buffers. On the
inputs the reading moved by under 2 ps.

Not checked here
----------------

The table compares sample ports and each interface's worst path, not every
path. The new constraints were read by sign-off only in its ``sdc`` and
``slack`` checks on this layout; the full sign-off ran on the release 1.2
layout.

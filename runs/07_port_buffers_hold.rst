Run 7: port buffers and hold repair that keeps setup
====================================================

Cause
-----

In the layout that run 5 judged (``build/snap1``), three
``u_ingress.gen_lane[0].data`` D pins missed setup by 15 to 23 ps after
detailed routing. The path report shows that
neither the wire from the west pins nor the placement was at fault:

::

    ing_tvalid (in)                          847.8
    rebuffer18836/Y (BUFx5, fanout 46)      1027.9
    _105006_/Y (AO32x1)                     1085.6
    hold18235 ... hold21657 (7 buffers)     1302.5   D of data[98]
    required                                1280.0   slack -22.6

The register's enable mux (``_105006_``) takes the late ``ing_tvalid``
path and the short ``ing_tdata[98]`` path, which went straight from the pin
to A3. That short path needs hold delay, because the port's minimum input
delay is 0 from the mean arrival while this register's clock comes later
(in capture at FF the register sees the clock 50 ps after the tester
reference). Hold repair put all seven buffers behind the mux, on the net
that ``ing_tvalid`` uses too. They add 87 ps at FF and 217 ps at SS, and
the last two were placed on global routes with almost no setup slack left
to lose in detailed routing.

The same final report had max slew misses on hold buffers (``hold20365/A``
392 ps against 320 ps). ``hold13482`` fed ``hold20379`` at the north FIFO
bank and ``wd_in[29]`` of the south bank, 145 um away, and nothing repaired
the limits after hold repair.

Fix
---

* ``repair.tcl`` puts a buffer on every input and output port
  (``buffer_ports``, 591 inputs and 968 outputs, BUFx3 LVT). Sign-off wants
  one at every port, and each input now has a driver of its own, where hold
  delay for the port's branch can go.
* Hold repair in ``cts.tcl`` and ``route.tcl`` keeps 30 ps of setup slack
  (``HOLD_SETUP_MARGIN``), which covers what detailed routing took from
  these paths.
* After hold repair both stages repair the limits again, on global routes
  with 10% of each limit in hand, and then hold once more.

Results
-------

The worst ingress data path is now ``data[19]`` at +35.5 ps, still with its
hold buffers behind the mux, but with the margin kept. Hold repair did not
move the padding onto the port branches by itself.

=============== ========= ========= ========= =========
Scene (ps)      Setup     Setup     Hold      Hold
                run 6     run 7     run 6     run 7
=============== ========= ========= ========= =========
func SS         n/a       21.7      n/a       21.4
func FF         n/a       218.1     n/a       6.2
mbist SS        24.5      21.7      24.7      21.4
mbist FF        230.1     218.1     10.1      6.2
shift SS        566.6     585.4     22.6      21.4
shift FF        968.9     954.6     7.9       8.9
capture SS      1333.6    1228.9    24.7      21.4
capture FF      1579.9    1557.4    8.0       8.9
=============== ========= ========= ========= =========

=========================== ==================== ====================
Figure                      Run 6                Run 7
=========================== ==================== ====================
Cells (no fill or taps)     102,103              102,844
Utilization with macros     52.6%                52.9%
SLVT                        3,961 (3.9%)         5,636 (5.5%)
Hold buffers                10,500, 879 um2      9,515, 782 um2
Router violations           0                    0
=========================== ==================== ====================

The flow found no slew, capacitance or fanout miss. Place to ``final`` took
5 min 33 s, and the GDS 25 s.

Sign-off (``build/signoff/timing_1``) then read these files differently in
two ways:

* func at SS missed setup by 5 ps at ``u_ingress.beat_len_error`` D, from
  ``ing_tuser_len[3]``, where the flow had +21.7 ps. Every port path was
  about 30 ps worse there. Sign-off takes its reference register
  (``u_back_end.u_shift_head.current[28]``, 462.7 ps late at SS) from the
  extracted wires, while ``final.tcl`` read the SDC before it extracted,
  and its reference arrived at 431.9 ps.
* The scan_en tree broke the slew limit at 36 pins (466 ps at
  ``u_clock_gate_fifo1.u_icg/SE``). The clock tree builder had moved three
  root gates up to 100 um away from the BUFx2 that feeds their SE pins, and
  no repair saw that net, because scan_en is held by case analysis in every
  mode.

Hold at sign-off was 8.9 ps in func at FF (flow 6.2) and 21.4 ps at SS.
Both misses are taken up in run 8. The second hold pass also padded 1,373
ends again on global routes (1,511 buffers), because any margin from 0 up
pads narrow ends in each pass.

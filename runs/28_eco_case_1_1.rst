Run 28: the ECO stage on a broken copy of the 1.1 layout, and a fourth x case
=============================================================================

Builds ``build/eco_case26`` (``make eco-case OUT_DIR=build/afu26
ECO_CASE_DIR=build/eco_case26``, 4 threads) and ``build/afu26``'s
``equivalence_x_case``, on commit 755bc89 with the test script changes of
the commit that adds this record.

The ECO case
------------

``tests/cases/eco_break.tcl`` breaks a copy of run 26's final database: it
swaps cells on the worst setup paths at SS to slower twins and removes hold
cells from the worst hold paths at FF, then routes the copy again. Up to run
25 it looked for a hold cell among the 20 worst hold ends, and on run 25's
layout those were all egress outputs with no hold cell on them, so the case
stopped (run 25's record). It now looks among 200. The break took 2 swaps
and 37 removed hold cells:

.. code-block:: text

   eco case: func_slow setup WNS -37.7 ps after 2 changes
   eco case: func_fast hold WNS -10.4 ps after 37 changes
   eco: 41 cells added, 2 resized, 0 moved, 0 removed
   eco: 78 nets routed again, 0 other nets with changed wires
   eco check: 41 cells added, 2 resized, 0 others moved, 0 removed, of 91571 cells without fill
   eco check: func_slow: setup -37.7 -> 9.7 ps, hold -8.3 -> 25.4 ps
   eco check: func_fast: setup 219.5 -> 227.9 ps, hold -10.4 -> 17.2 ps
   eco check: shift_fast: setup 903.8 -> 903.8 ps, hold -7.2 -> 17.5 ps
   eco check: PASS
   eco check: _063632_ moved from (157896, 120150, 'FN') to (158436, 120150, 'FN')
   eco check: FAIL, 1 cells that are neither new nor resized moved
   eco case: PASS

The ECO, with the settings of the flow (SS and FF, hold margin 17 ps on the
ends that miss it, setup margin 5 ps), mended setup at SS from -37.7 to
+9.7 ps and hold at FF from -10.4 to +17.2 ps, added 41 cells, resized two,
moved no other cell and routed only the 78 nets whose pins changed. The same
check fails, as it must, on a copy of the ECO's DEF with one other cell
moved by ten sites. No sign-off run was made on this copy.

Strict x next to a port
-----------------------

``make equivalence-x-case`` with ``X_CASE_FILE=afu_csr.sv`` and
``tests/cases/equivalence_x_bresp.sed``: the reference drives csr_bresp[0],
which the design ties to 0 at the port, as x, with no register between.

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): ... golden_x: dont_care
   Verdict: INCONCLUSIVE (exit 2): golden-x no relation between the registers was found; name the reset, ...
   equivalence x case: exit 0 with x as don't care, 2 with strict x
   equivalence x case: PASS, strict x rejects the netlist that don't care lets through

The strict job took 15 minutes and 2.4 GB. It stops before it reaches the x,
since it finds no register relation with the golden's x free, so no place of
the x gives a counterexample on this design (*Project checks of the afu
layout*, "Equivalence").

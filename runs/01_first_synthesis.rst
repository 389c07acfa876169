First synthesis and the shifter reach
=====================================

Run: ``make synth`` on the RTL of commit c944f91, the first commit with every
unit in place (build folder ``build/synth_c944f91``).

The count came out far above the 48,000 cells of the plan:

================================= ==============
Figure                            Value
================================= ==============
Cells                             83,295
Registers                         18,725
Area, cells and macros            27,419.5 um2
Macro area (Liberty)              15,235 um2
Standard-cell area                12,184 um2
Synthesis estimate at 941 ps      missed by 40 ps
================================= ==============

The registers explain most of it. The back end alone holds about 13,300 flops:
the three-beat window of the head shifter, the merge stage, the CRC's aligned
beat and its three-stage delay line, the egress register and its two skid
entries are each about 700 bits wide, and every one of them is a full beat
with its tkeep, mask and sideband. The CRC's 512-bit XOR matrix adds about
8,000 XOR gates.

SHIFT_REACH stays at 64. The head shifter builds its one-pass move of -32 to
+47 bytes from a three-beat window, so the parameter only bounds that move in
an assertion, and 32 and 64 give the same netlist (83,013 cells for both in a
later run). A reach below 47 bytes would need the two-pass mode, which is not
built, so the reach cannot bring the count nearer 48,000. The count is listed
against its target in the README.

Release 1.1 sign-off
====================

Release 1.1 was signed off by one ``make signoff`` in a clean clone of the
repository with an empty build folder. It builds the flow to GDS, the
hand-off views, revision A's whole sign-off run with the project's own checks
and the views' checks, then revision B as the ECO on the routed base with the
same steps. Both sign-off runs write their figures to ``runs/signoff.csv``
(``--record``).

The first such run, on commit ``466b6f9``, found one electrical fault in
revision A: the route stage's report and sign-off both read a slew of
0.3896 ns at a format program SRAM's data pin against its 0.38 ns limit, at
the slow and the fast corner:

::

    fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_flow_unit.u_program0.u_macro/A_DIN[49] 0.3896 ns (at most 0.38)

The second repair after routing, on the rules scaled to sign-off's slow
capacitance, repaired slews to their limit on the router's own extraction,
which takes vias at a tenth of the LEF's resistance (record 13). It now keeps
a 5% slew margin (commit ``5371abb``). The same RTL routed with it (run 27)
reads a worst slew of 0.3495 ns on that macro's pins, with setup and hold
unchanged. The first run was stopped and ``make signoff`` started again on
``5371abb``.

Revision A, run H
-----------------

Run H is revision A's whole sign-off run on the layout of run 27. It ends
SIGNOFF OPEN with 26 checks passed, and open only on rows of the pending
list: the review run's cases Z1 and Z2 on the RTL and on both netlists,
coverage and mutants, which cannot be measured while a run fails, and the
gate-level reset run of the tool (record 08). DRC with the kit's main and
extra rules, LVS, IR drop, equivalence, the RTL check of the routed netlist
and timing at three corners in both modes pass.

=================================== ===================== =====================
Figure                              Run F (release 1.0)   Run H (release 1.1)
=================================== ===================== =====================
setup slack, func, slow             +0.273 ns             +0.180 ns
hold slack, fast                    +0.052 ns             +0.055 ns
power, workload run                 59.8 mW               61.4 mW
synthesized cells                   44,808                48,550
placed cells                        58,828                63,028
utilization                         51.98%                52.89%
clock insertion, slow (own check)   1.958 ns              1.803 ns
clock skew, slow (own check)        0.449 ns              0.369 ns
workload, 64 bytes                  11.43 Gb/s            11.78 Gb/s
descriptor latency, latency run     12 cycles             11 cycles
review cases failing                8 of 25               2 of 53
DRC, main and extra rules           0 markers             0 markers
LVS                                 clean                 clean
checks passed                       26                    26
=================================== ===================== =====================

The project's own checks on run 27 pass: scan shift through every chain,
the four-state reset check, the bench's reset run and latency run on both
netlists (11 cycles, 15,688 bus words after two cycles), clock skew and
insertion at every corner and mode, outline (52.89%, 1.294 to 1), pin sides
and supply layers. The views' checks pass.

The equivalence proof of the placed netlist takes about 14 minutes on this
RTL, against about two at eight extractor slots (commit ``70a8604``), so CI
takes about 19 minutes instead of six. The proof passes, and its slower
search was not traced further.

Revision B, run I
-----------------

Revision B is the ECO on run 27. It adds no cell, moves 132, the 130 port
buffers among them, and resizes 4, 136 changed cells against the limit of
1,500, and its routed netlist is proved equal to the RTL.

Run I, revision B's whole sign-off run, is the second half of the same
``make signoff``. It passed 21 checks: lock, design, size, placement,
structure, grid, antenna, parasitics, electrical (19 of 19), slack (30 of 30
at three corners in both modes), corners, crossings, equivalence, macros,
power, exceptions, clocks, constrained, frozen (6 of 6), the SDC check and IR
drop. Its bench, coverage, mutant and gate-level checks were open on the same
rows as revision A's. It was stopped during its DRC, LVS, routing and RTL
checks, when the sign-off of release 1.2 started (record 17), so revision B
of release 1.1 has no whole sign-off run, and the project's own checks of
revision B did not run.

Run I also failed its rebuilt check: the committed pin table of revision B,
``doc/pins_b.csv``, still held release 1.0's pin positions. The ECO centres
the descriptor pins on the cells behind the ports, whose mean moved 6.24 um
east on the new base, so every descriptor pin of revision B moved by that
much. The pin table is updated from the rebuilt view in the commit of this
record, and the floorplan document gives the new span.

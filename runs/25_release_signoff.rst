Release 1.4 sign-off
====================

Release 1.4 is commit ``9f7f040``, the main line of record 22: release 1.3
with the fix of review case K1 (commit ``e9871b6``), the directed check that
catches release 1.3's surviving mutant, and review cases K1 to K11. Its
layout is run 45. One ``make signoff`` in a clean clone with an empty build
folder built the flow to GDS, the hand-off views, revision A's whole
sign-off run with the project's own checks and the views' checks, then
revision B as the ECO on the routed base with the same steps, in 4 h 44 min
with exit status 0. It rebuilt run 45's layout bit for bit (``6_final.def``
sha256 ``9b9bf041...``). It ran beside record 24's work on the main line,
which changed no file of its clone.

Revision A, run O
-----------------

Run O ends SIGNOFF OPEN with 26 checks passed, open only on rows of the
pending list: the review run's listed cases Q3, K1, K3, K4, K10 and Z8 on
the RTL and on both netlists, coverage and mutants, which cannot be measured
while a run fails, and the gate-level reset run of the tool (record 08),
which version 1.6d of the command fails as before. DRC with the kit's main
and extra rules, LVS, IR drop, equivalence, the RTL check of the routed
netlist and timing at three corners in both modes pass.

::

    OPEN  bench        15 of 16 items passed
    PASS  slack        30 of 30 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN toubkal_hdr (not signed off): 26 passed; open: bench, coverage, mutants, gatesim

=================================== ===================== =====================
Figure                              Run M (release 1.3)   Run O (release 1.4)
=================================== ===================== =====================
setup slack, func, slow             +0.206 ns             +0.041 ns
hold slack, fast                    +0.038 ns             +0.067 ns
shift mode setup slack, slow        +5.762 ns             +5.863 ns
power, workload run                 61.9 mW               61.9 mW
IR drop, worst rail                 0.12% (1.48 mV)       0.14% (1.68 mV)
synthesized cells                   48,548                48,897
placed cells                        62,330                62,280
utilization                         52.78%                52.81%
clock insertion, slow (own check)   1.820 ns              1.780 ns
clock skew, slow (own check)        0.293 ns              0.322 ns
workload, 64 bytes                  11.70 Gb/s            11.70 Gb/s
descriptor latency, latency run     11 cycles             11 cycles
review cases failing                2 of 79               6 of 90
DRC, main and extra rules           0 markers             0 markers
LVS                                 clean                 clean
checks passed                       26                    26
=================================== ===================== =====================

Run O's worst setup path is run 45's, the walker's message index. The
review run's six failing cases are Q3 (19 cycles), K1 (15), K3 (15), K4
(17), K10 (16) and Z8 (16 from the beat of the last byte read); release
1.3's bench did not have the K cases, and on its RTL K1 reaches 16.

The project's own checks on the layout pass: scan shift through every
chain, the four-state reset check, the bench's reset run and latency run on
both netlists, clock skew and insertion at every corner and mode, outline,
pin sides and supply layers. The views' checks pass.

Revision B, run P
-----------------

Revision B is the ECO on run 45's layout. It adds no cell, moves 131 (the
descriptor port's buffers with its pins, and one more) and resizes 2, 133
changed cells against the limit of 1,500.

Run P, the second half of the same ``make signoff``, ends SIGNOFF OPEN with
27 checks passed, the frozen check among them (no change to logic, outline,
clock tree, pins or pin order), and is open on the same pending rows as run
O::

    PASS  frozen       6 of 6 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN toubkal_hdr_revb (not signed off): 27 passed; open: bench, coverage, mutants, gatesim

=================================== =====================
Figure                              Run P
=================================== =====================
setup slack, func, slow             +0.043 ns
hold slack, fast                    +0.067 ns
shift mode setup slack, slow        +5.863 ns
power, workload run                 62.0 mW
IR drop, worst rail                 0.14% (1.68 mV)
utilization                         52.81%
clock insertion, slow (own check)   1.780 ns
clock skew, slow (own check)        0.322 ns
DRC, main and extra rules           0 markers
=================================== =====================

Revision B's own checks pass: scan shift, the four-state reset check, the
bench's reset and latency runs on the base's synthesized netlist and on the
revision's routed one, the clock tree, outline, pin sides with the
descriptor pins on the north edge, and supply layers. The views' checks
pass. ``runs/signoff.csv`` holds both runs' figures, written by the
command's ``--record`` option.

The gate-level run of ``+test=reset_both`` fails on both netlists of both
revisions, with the same stale reset select net as in every run since record
08; version 1.6d of the command was tried again in runs O and P. ``make
check-netlist-reset`` passes in its place.

Known faults
------------

Release 1.4's RTL predates record 24. Its review run, extended by the cases
that record 24's reviews wrote, misses K1, K3, K4 and K10 and also L1, L3
to L5, M1, M4, M7 and M8 (record 24's tables give its figures), and review
case M3 found that a frame whose keyed first message ends the walk can stall
its ingress until a core reset (5 of M3's 72 frames). The main line fixes
the stall and K1, K3, K4 and K10.

Coverage and mutants
--------------------

The command cannot measure coverage or mutants while a bench run fails.
With ``+test=review`` left out of a scratch copy of the configuration, not
a sign-off run, the release's RTL and bench give 97.7% of lines, 96.8% of
branches and 30 of 30 mutants, 20 of 20 in control logic (record 22).

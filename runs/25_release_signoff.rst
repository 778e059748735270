Release 1.4 sign-off
====================

Release 1.4 is commit ``9f7f040``, the main line of record 22: release 1.3
with the fix of review case K1 (commit ``e9871b6``), the directed check that
catches release 1.3's surviving mutant, and review cases K1 to K11. Its
layout is run 45. One ``make signoff`` in a clean clone with an empty build
folder built the flow to GDS, the hand-off views, revision A's whole
sign-off run with the project's own checks and the views' checks, then
revision B as the ECO on the routed base with the same steps. It rebuilt run
45's layout bit for bit (``6_final.def`` sha256 ``9b9bf041...``). It ran
beside record 24's work on the main line, which changed no file of its
clone.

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

REVB_TEXT

Release 1.2 sign-off
====================

Release 1.2 is commit ``2df37d4``. One ``make signoff`` in a clean clone with
an empty build folder built the flow to GDS, the hand-off views, revision A's
whole sign-off run with the project's own checks and the views' checks, then
revision B as the ECO on the routed base with the same steps. It rebuilt run
28's layout bit for bit (``6_final.def`` sha256 ``0942f673...``), as a
clone of commit ``df68b68`` had done earlier the same day.

That earlier ``make signoff`` on ``df68b68`` gave revision A's whole run J,
SIGNOFF OPEN with 26 checks passed and the same open rows, and stopped
during the views' checks when the session ended, before revision B. Commits
after ``df68b68`` add review cases and directed checks to the bench and
change documents, so run J is not the release's run.

Revision A, run K
-----------------

Run K ends SIGNOFF OPEN with 26 checks passed, open only on rows of the
pending list: the review run's listed cases Z2 to Z6 and Z8 on the RTL and
on both netlists, coverage and mutants, which cannot be measured while a run
fails, and the gate-level reset run of the tool (record 08). DRC with the
kit's main and extra rules, LVS, IR drop, equivalence, the RTL check of the
routed netlist and timing at three corners in both modes pass.

::

    OPEN  bench        15 of 16 items passed
    PASS  slack        30 of 30 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN toubkal_hdr (not signed off): 26 passed; open: bench, coverage, mutants, gatesim

=================================== ===================== =====================
Figure                              Run H (release 1.1)   Run K (release 1.2)
=================================== ===================== =====================
setup slack, func, slow             +0.180 ns             +0.169 ns
hold slack, fast                    +0.055 ns             +0.059 ns
shift mode setup slack, slow        +5.860 ns             +5.984 ns
power, workload run                 61.4 mW               61.3 mW
IR drop                             0.12%                 0.13% (1.52 mV)
synthesized cells                   48,550                48,179
placed cells                        63,028                62,815
utilization                         52.89%                52.99%
clock insertion, slow (own check)   1.803 ns              1.875 ns
clock skew, slow (own check)        0.369 ns              0.378 ns
workload, 64 bytes                  11.78 Gb/s            11.78 Gb/s
descriptor latency, latency run     11 cycles             11 cycles
review cases failing                2 of 53               6 of 60
DRC, main and extra rules           0 markers             0 markers
LVS                                 clean                 clean
checks passed                       26                    26
=================================== ===================== =====================

The review run's six failing cases are Z2 (16 cycles), Z3 (9.19 Gb/s), Z4
(21 cycles), Z5 (15), Z6 (15) and Z8 (16 from the beat of the last byte
read). Z1 meets 14 cycles and Z7 passes.

The project's own checks on the layout pass: scan shift through every
chain, the four-state reset check, the bench's reset run and latency run on
both netlists (11 cycles), clock skew and insertion at every corner and mode,
outline (52.99%, 1.294 to 1), pin sides and supply layers. The views'
checks pass.

Revision B, run L
-----------------

Revision B is the ECO on run 28's layout. It adds no cell, moves 130 (the
descriptor port's buffers with its pins) and resizes 1, 131 changed cells
against the limit of 1,500, and places the descriptor pins from 2,173.92 to
2,297.76 um on the north edge, as the committed pin table has them.

Run L, the second half of the same ``make signoff``, is revision B's whole
sign-off run, which release 1.1 did not reach. It ends SIGNOFF OPEN with 27
checks passed, the frozen check among them, and is open on the same pending
rows as run K::

    PASS  frozen       6 of 6 items passed
    PASS  slack        30 of 30 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN toubkal_hdr_revb (not signed off): 27 passed; open: bench, coverage, mutants, gatesim

=================================== =====================
Figure                              Run L
=================================== =====================
setup slack, func, slow             +0.169 ns
hold slack, fast                    +0.059 ns
shift mode setup slack, slow        +5.984 ns
power, workload run                 61.3 mW
IR drop                             0.13% (1.52 mV)
utilization                         52.99%
clock insertion, slow (own check)   1.875 ns
clock skew, slow (own check)        0.378 ns
DRC, main and extra rules           0 markers
=================================== =====================

Revision B's own checks pass: scan shift, the four-state reset check, the
bench's reset and latency runs on the base's synthesized netlist and on the
revision's routed one (11 cycles), the clock tree, outline, pin sides with
the descriptor pins on the north edge, and supply layers. Its views' checks
pass. ``runs/signoff.csv`` holds both runs' figures, written by the command's
``--record`` option.

Coverage and mutants
--------------------

The command cannot measure coverage or mutants while a bench run fails. To
know where the release's RTL and bench stand, its coverage and mutant checks
ran on a scratch copy of the configuration with ``+test=review`` left out,
which is not a sign-off run:

::

    PASS lines     97.725 % (at least 90), 1246 of 1275 covered
    PASS branches  96.557 % (at least 90), 589 of 610 covered
    PASS all       100 % (at least 85), 30 of 30 caught
    PASS control   100 % (at least 70), 20 of 20 caught

The review run can only add to the lines and branches covered and the
mutants caught. The three control mutants that survived release 1.1's bench
are caught by the directed checks in ``+test=latency``.

``make signoff`` took 4 h 12 min from start to end (17:27 to 21:39 UTC).

Release 1.3 sign-off
====================

Release 1.3 is commit ``e252ab5``, the RTL and flow of record 22 up to its
run 44. One ``make signoff`` in a clean clone with an empty build folder
built the flow to GDS, the hand-off views, revision A's whole sign-off run
with the project's own checks and the views' checks, then revision B as the
ECO on the routed base with the same steps. It rebuilt run 44's layout bit
for bit (``6_final.def`` sha256 ``149ac59f...``), at eight threads where run
44 had four.

An earlier ``make signoff`` on ``01900f8``, the main line of record 21, was
stopped during revision A's run once record 22's change was ready, so it
gave no run.

Revision A, run M
-----------------

Run M ends SIGNOFF OPEN with 26 checks passed, open only on rows of the
pending list: the review run's listed cases Q3 and Z8 on the RTL and on both
netlists, coverage and mutants, which cannot be measured while a run fails,
and the gate-level reset run of the tool (record 08). DRC with the kit's
main and extra rules, LVS, IR drop, equivalence, the RTL check of the routed
netlist and timing at three corners in both modes pass.

::

    OPEN  bench        15 of 16 items passed
    PASS  slack        30 of 30 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN toubkal_hdr (not signed off): 26 passed; open: bench, coverage, mutants, gatesim

=================================== ===================== =====================
Figure                              Run K (release 1.2)   Run M (release 1.3)
=================================== ===================== =====================
setup slack, func, slow             +0.169 ns             +0.206 ns
hold slack, fast                    +0.059 ns             +0.038 ns
shift mode setup slack, slow        +5.984 ns             +5.762 ns
power, workload run                 61.3 mW               61.9 mW
IR drop, worst rail                 0.13% (1.52 mV)       0.12% (1.48 mV)
synthesized cells                   48,179                48,548
placed cells                        62,815                62,330
utilization                         52.99%                52.78%
clock insertion, slow (own check)   1.875 ns              1.820 ns
clock skew, slow (own check)        0.378 ns              0.293 ns
workload, 64 bytes                  11.78 Gb/s            11.70 Gb/s
descriptor latency, latency run     11 cycles             11 cycles
review cases failing                6 of 60               2 of 79
DRC, main and extra rules           0 markers             0 markers
LVS                                 clean                 clean
checks passed                       26                    26
=================================== ===================== =====================

Run M's worst setup path runs from a format program macro's read data to the
walker's section need, and its worst hold path from a crossing bus input to
its first stage, at the fast corner. The review run's two failing cases are
Q3 (19 cycles) and Z8 (16 from the beat of the last byte read); Z3 passes
at 10.02 Gb/s and Z4 at 14 cycles.

The project's own checks on the layout pass: scan shift through every
chain, the four-state reset check, the bench's reset run and latency run on
both netlists, clock skew and insertion at every corner and mode, outline
(52.78%, 1.294 to 1), pin sides and supply layers. The views' checks pass.

Revision B, run N
-----------------

Revision B is the ECO on run 44's layout. It adds no cell, moves 130 (the
descriptor port's buffers with its pins) and resizes 5, 135 changed cells
against the limit of 1,500. The resizes mend the ingress path from
``s_axis_tvalid`` to the aligner's keyless flag of record 22, which revision
B's input budget of 4.1 ns left at -0.273 ns before them and +0.259 ns
after, in the ECO's own timing.

Run N, the second half of the same ``make signoff``, ends SIGNOFF OPEN with
27 checks passed, the frozen check among them (no change to logic, outline,
clock tree, pins or pin order), and is open on the same pending rows as run
M::

    PASS  frozen       6 of 6 items passed
    PASS  slack        30 of 30 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN toubkal_hdr_revb (not signed off): 27 passed; open: bench, coverage, mutants, gatesim

=================================== =====================
Figure                              Run N
=================================== =====================
setup slack, func, slow             +0.206 ns
hold slack, fast                    +0.038 ns
shift mode setup slack, slow        +5.762 ns
power, workload run                 61.9 mW
IR drop, worst rail                 0.12% (1.48 mV)
utilization                         52.78%
clock insertion, slow (own check)   1.820 ns
clock skew, slow (own check)        0.293 ns
DRC, main and extra rules           0 markers
=================================== =====================

Revision B's own checks pass: scan shift, the four-state reset check, the
bench's reset and latency runs on the base's synthesized netlist and on the
revision's routed one, the clock tree, outline, pin sides with the
descriptor pins on the north edge, and supply layers. ``runs/signoff.csv``
holds both runs' figures, written by the command's ``--record`` option.

The gate-level run of ``+test=reset_both`` fails on both netlists of both
revisions as in every run since record 08, with the same stale reset select
net; ``make check-netlist-reset`` passes in its place.

Coverage and mutants
--------------------

The command cannot measure coverage or mutants while a bench run fails.
With ``+test=review`` left out of a scratch copy of the configuration, not
a sign-off run, the release's RTL and bench (commit ``834f2d7``, the same
files) give 97.7% of lines, 96.8% of branches and 30 of 30 mutants, 19 of 20
in control logic (record 22). The survivor, the beat-on-bus term of the
grant to a waiting walker, is caught on the main line by a directed check
added after the release.

``make signoff`` took 4 h 23 min from start to end (00:59 to 05:22 UTC) and
exited with 0. Its handoff checks passed on both revisions.

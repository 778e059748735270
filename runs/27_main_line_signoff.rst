Whole sign-off of record 24's main line
=======================================

Commit ``2617406`` is the main line of record 24: release 1.4 with the step
estimate, the fourth beat's hold behind a third beat's key, the
application header's counts and the walker's frame-end results, and review
cases L1 to L7 and M1 to M8. Its layout is run 49. One ``make signoff`` in
a clean clone with an empty build folder built the flow to GDS, the hand-off
views, revision A's whole sign-off run with the project's own checks and
the views' checks, then revision B as the ECO on the routed base with the
same steps, in 5 h 01 min. It rebuilt run 49's layout bit for bit
(``6_final.def`` sha256 ``4d857d9e...``). It ran beside record 26's work,
which changed no file of its clone.

The commit is not a release. The project's outline check failed on both
revisions, run 49 being at 53.16% utilization against 52% within one
point, and revision B's whole run failed setup on a path from
``s_axis_tlast``, so ``make signoff`` ended with a failure (exit status 2
from make). Record 26 brings the main line back inside the outline; the
path from ``s_axis_tlast`` is still open there.

Revision A, run Q
-----------------

Run Q ends SIGNOFF OPEN with 26 checks passed, open only on rows of the
pending list: the review run's listed cases on the RTL and on both
netlists, coverage and mutants, which cannot be measured while a run fails,
and the gate-level reset run of the tool (record 08), which version 1.6d of
the command fails as before. DRC with the kit's main and extra rules, LVS,
IR drop, equivalence, the RTL check of the routed netlist and timing at
three corners in both modes pass.

::

    OPEN  bench        15 of 16 items passed
    PASS  slack        30 of 30 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN toubkal_hdr (not signed off): 26 passed; open: bench, coverage, mutants, gatesim

=================================== ===================== =====================
Figure                              Run O (release 1.4)   Run Q (``2617406``)
=================================== ===================== =====================
setup slack, func, slow             +0.041 ns             +0.066 ns
hold slack, fast                    +0.067 ns             +0.046 ns
shift mode setup slack, slow        +5.863 ns             +5.056 ns
power, workload run                 61.9 mW               62.5 mW
IR drop, worst rail                 0.14% (1.68 mV)       0.16% (1.90 mV)
synthesized cells                   48,897                49,375
placed cells                        62,280                63,327
utilization                         52.81%                53.16%
clock insertion, slow (own check)   1.780 ns              1.956 ns
clock skew, slow (own check)        0.322 ns              0.474 ns
workload, 64 bytes                  11.70 Gb/s            11.62 Gb/s
descriptor latency, latency run     11 cycles             11 cycles
review cases failing                6 of 90               10 of 105
DRC, main and extra rules           0 markers             0 markers
LVS                                 clean                 clean
checks passed                       26                    26
=================================== ===================== =====================

The review run's ten failing cases are Q3 (19 cycles), Z8 (16 from the beat
of the last byte read), L1 (15), L3 (16), L4 (16), M1 (15), M4 (15), M6
(15), M8 (15) and M7 (nine streams below 10 Gb/s, 9.66 Gb/s at the
slowest). Record 26 later found that the ``DEFAULT`` writers of L3 and M4
never stopped under the simulator, so the cases after L3 ran under register
writes; M6 and M8 miss by those writes alone.

The project's own checks on the layout pass but one: scan shift through
every chain, the four-state reset check, the bench's reset run and latency
run on both netlists, clock skew and insertion at every corner and mode,
pin sides and supply layers pass, and the outline check fails::

    utilization 53.16%, target 52.0% within 1.0 points
    FAIL outline: utilization 53.16%

The views' checks pass.

Revision B, run R
-----------------

Revision B is the ECO on run 49's layout. It adds no cell, moves 136 (the
descriptor port's buffers with its pins, and six more) and resizes 14, 150
changed cells against the limit of 1,500.

Run R ends SIGNOFF FAIL with 26 checks passed, the frozen check among
them. Its slack group fails at the slow corner::

    FAIL  slack        29 of 30 items passed
        fail setup/func/slow_1p08V_125C: -0.23664 ns (at least 0), s_axis_tlast to
        u_aligner.second_keyless$_DFFE_PP_/D; 2 of 18861 endpoints miss, by 0.3988 ns in all
    PASS  frozen       6 of 6 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL toubkal_hdr_revb (not signed off): 26 passed; failed: slack; open: bench, coverage, mutants, gatesim

Revision B gives the ingress pins a 4.1 ns input delay where revision A
gives 3.3 ns. The path runs from ``s_axis_tlast`` through the ingress's take
of a last beat at the pins, the aligner's close of the frame and its grant
decision to the enable of ``second_keyless``. Release 1.4's run P met every
path at +0.043 ns, so record 24's lead rules lengthened it. The other
figures equal run Q's (hold +0.046 ns, shift +5.056 ns, 62.5 mW, IR drop
0.16%).

Revision B's own checks pass but the outline check, at 53.16% as on the
base, and the views' checks pass.

``runs/signoff.csv`` was rewritten in the clone by the command's
``--record`` option and was not carried over, since the commit is not a
release; it keeps release 1.4's runs O and P.

Coverage and mutants
--------------------

The command cannot measure coverage or mutants while a bench run fails.
With ``+test=review`` left out of a scratch copy of the configuration, not
a sign-off run, the commit's RTL and bench give 97.8% of lines, 97.0% of
branches and 30 of 30 mutants, 19 of 20 in control logic (record 24).

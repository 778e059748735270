Final layout and whole sign-off runs
====================================

Run E is the whole sign-off run on run 11, the layout of the frozen RTL with
the repair on extracted wires after routing. It passed 28 checks, DRC with
the main and extra rules and LVS among them, and left open only the two
gate-level rows of the tool and the record. That layout was then replaced,
because the two-pass change (runs 07, 09 and 10) and the cut-header fix
changed the RTL. The outline stayed fixed at 2,328.00 by 1,799.28 um.

Setup at the slow corner
------------------------

Run 15 is the first routed layout of the two-pass RTL. The repair after
routing read +0.180 ns of setup on its own extraction, and sign-off read
-0.115 ns, on the walker's byte select:

::

    fail setup/func/slow_1p08V_125C: -0.1152 ns (at least 0), u_aligner.align_current[1]$_DFF_P_/Q
        to u_walker.select_chain[87]$_DFF_P_/D; 43 of 18754 endpoints miss, by 2.004 ns in all

Sign-off times the slow corner with 1.12 times the capacitance of the kit's
extraction rules, and the repair's extraction takes the rules as they are.
On run 11 the two read 0.13 ns apart, and on run 15 0.30 ns. Run 16 routes
the same placement with the repair after routing aimed at 0.3 ns of setup
(``ROUTED_SETUP_MARGIN``) in place of the placement margin of 0.1 ns, and
sign-off read +0.211 ns.

Loads at the slow corner
------------------------

Run 17, the layout of the adopted RTL (``3edba1d`` and ``1220e6d``), passed
sign-off's slack check but left two pins over the load limit, for the same
reason as the setup gap:

::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst _051814_/Y 304.7 fF (at most 300),
        rebuffer8177/X 303.6 fF (at most 300)

The repair after routing mends a load only where it is over the limit on its
own extraction, so a load between 268 and 300 fF passes there and fails in
sign-off. Run 18 adds a second repair after the first, on extraction rules
whose capacitance is scaled by 1.12 (``scripts/scale_rcx.py``, made at each
route). It repairs loads, slews and setup there with no margin and leaves
hold alone, since more capacitance only slows a path. Its first repair still
holds hold on the rules as they are.

=================================== ============ ============ ============
Figure                              Run 16       Run 17       Run 18
=================================== ============ ============ ============
RTL                                 ``ec1f964``  adopted      adopted
setup slack, slow corner            +0.211 ns    passed       +0.273 ns
hold slack, fast corner             +0.029 ns    passed       +0.052 ns
pins over the load limit            not run      2            0
utilization                         52.06%       n/a          51.98%
=================================== ============ ============ ============

Run 17's whole sign-off run was stopped once its electrical check failed.
Run 18 is the final layout of revision A, and run 19 is revision B, the ECO
on it (``11_revision_b.rst``).

Whole runs
----------

Run F is the whole sign-off run of revision A on run 18, with ``--record``,
on commit ``fcfcae6``. Run G is revision B's sign-off on run 19, made as two
runs of its groups beside run F, one of the decks and one of the rest, also
with ``--record``. The function group of both revisions ran again after the
review run gained cases V1 to V3 (the bench of commit ``e61b86c``), and
renewed those figures.

::

    SIGNOFF OPEN toubkal_hdr (not signed off): 26 passed; open: bench, coverage, mutants, gatesim;
        not applicable: frozen, levels, faults, record
    PASS  drc          3 of 3 items passed, 5158 s
    PASS  lvs          12 of 12 items passed, 2401 s
    PASS  slack        30 of 30 items passed, 412 s
    PASS  electrical   19 of 19 items passed, 405 s

Every item that is open is a row of ``signoff/pending``: the review run's
listed cases (T2, T3, T4, U1, U2 and V1 to V3) in the bench check and on both
netlists in the gate-level check, coverage and mutants, which cannot measure
while that run fails, and the tool's stale reset select gates in
``test=reset_both`` on both netlists (``08_gate_level_reset.rst``).

=========================== ================================= =================================
Class                       Revision A (run F)                Revision B (run G)
=========================== ================================= =================================
setup                       +0.273 ns func, +4.896 ns shift   +0.232 ns func, +4.896 ns shift
hold                        +0.052 ns                         +0.052 ns
slew, capacitance, fanout   pass (19 of 19)                   pass (19 of 19)
antenna                     pass                              pass
routing                     0 router violations               0 router violations
DRC, main and extra rules   0 markers                         0 markers
LVS                         pass                              pass
IR drop                     0.14% (1.72 mV)                   0.14% (1.72 mV)
equivalence, rtl            pass                              pass, frozen pass
gate-level simulation       open: review cases, reset_both    open: review cases, reset_both
bench                       open: review cases                open: review cases
coverage, mutants           open: not measured                open: not measured
own checks                  pass (make checks)                pass (make revb-checks)
=========================== ================================= =================================

DRC ran the kit's main and extra rules without its density rules, since the
block carries no metal fill. The whole run of revision B was not made as one
run, for want of time in the session, and its record run of the decks
reported no figure to record, so its DRC and LVS verdicts stand in its log.

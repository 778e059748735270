Sign-off groups on the main line's layout
=========================================

After release 1.2 the main line took the lookup at the pins (record 19), the
register port's fix for an access cut by its reset, the fix of review case
P1 and the flow's area changes (record 20). Run 39 is its layout, from
commit ``d5d078f``'s RTL. It had no whole sign-off run in this session,
because release 1.2's ``make signoff`` held the machine's one whole run, so
its checks ran as groups of the sign-off command with ``--only``, in a build
folder of their own.

Layout
------

Run 39 differs from run 38 only in the fix of P1, a few gates in the flow
unit, and the layout moved by a tenth of a point of utilization, as record 20
found for small changes. Its worst setup path ends at the enable of the
walker's head clock gate (+0.063 ns), and the walker's offset loop follows at
+0.080 ns:

=================================== ===================== =====================
Figure                              Run 38                Run 39
=================================== ===================== =====================
placed cells                        62,147                62,750
utilization                         52.80%                52.88%
setup slack, slow                   +0.119 ns             +0.063 ns
hold slack, fast                    +0.048 ns             +0.063 ns
=================================== ===================== =====================

Sign-off groups
---------------

All groups of the command ran on run 39 but coverage, mutants, DRC and LVS,
and frozen, which only revision B has. DRC and LVS followed in a run of
their own, below:

::

    PASS  rebuilt      1 of 1 items passed
    PASS  equiv        6 of 6 items passed
    OPEN  bench        15 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        30 of 30 items passed
    PASS  rtl          7 of 7 items passed
    OPEN  gatesim      20 of 24 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PARTIAL toubkal_hdr (not signed off): 24 passed; open: bench, gatesim; not run: coverage, mutants, frozen, drc, lvs, levels, faults, record

The open items are the pending rows: the review run's listed cases Z3, Z4
and Z8 on the RTL and on both netlists, and the tool's gate-level reset
rows. The electrical check passes the shared tie cells at eight loads each.
The equivalence proof of the placed netlist took 692 s on a loaded machine,
where release 1.2's RTL took about two minutes.

=================================== ===================== =====================
Figure                              Run K (release 1.2)   Run 39
=================================== ===================== =====================
setup slack, func, slow             +0.169 ns             +0.063 ns
hold slack, fast                    +0.059 ns             +0.063 ns
shift mode setup slack, slow        +5.984 ns             +5.723 ns
power, workload run                 61.3 mW               62.0 mW
IR drop                             0.13% (1.52 mV)       0.14% (1.67 mV)
synthesized cells                   48,179                48,671
placed cells                        62,815                62,750
utilization                         52.99%                52.88%
workload, 64 bytes                  11.78 Gb/s            11.70 Gb/s
slowest random stream, 64 bytes     10.02 Gb/s            10.00 Gb/s
descriptor latency, latency run     11 cycles             11 cycles
review cases failing                6 of 60               3 of 76
=================================== ===================== =====================

Coverage and mutants
--------------------

With ``+test=review`` left out of a scratch copy of the configuration, not
a sign-off run, the command's coverage and mutant checks on commit
``1430238`` give:

::

    PASS lines     97.653 % (at least 90), 1290 of 1321 covered
    PASS branches  96.719 % (at least 90), 619 of 640 covered
    PASS all       100 % (at least 85), 30 of 30 caught
    PASS control   100 % (at least 70), 20 of 20 caught

Before the directed checks of commits ``cdf1382`` and ``9d8adb7``, the same
measurement left four mutants alive, 29 of 30 and 17 of 20 in control logic:
the read pointer's select of a voided result, the concatenation term of the
closing signal at the application header, the beat-on-bus term of the
waiting walker's grant and the frame term of the closing beat. The lookup at
the pins had made the older checks of the second and third pass, because a
key beat that waits is looked up while it waits. Each new check was seen to
fail with its mutant applied by hand and to pass without it. The register
port's fix was not reached by the top-level bench either, and a case of
``+test=reset_cfg`` now cuts a slow indirect write with the register port's
reset; it fails on the RTL before the fix.

Own checks
----------

``make checks`` passes on run 39: scan shift through every chain, the
four-state reset check, the bench's reset run and latency run on both
netlists (11 cycles), clock skew and insertion at every corner and mode
(0.361 ns and 1.960 ns at slow, against 0.378 ns and 1.875 ns in run K),
outline (52.88%), pin sides, routing layers and supply layers.

Revision B
----------

The ECO on run 39 adds no cell, moves 130 (the descriptor pins' port
buffers) and resizes 4, 134 changed cells against the limit of 1,500, and
places the descriptor pins from 2,173.92 to 2,297.76 um as before, so the
committed pin table of revision B stands. The same groups with the frozen
check pass or are open on the pending rows alone::

    PASS  rebuilt      1 of 1 items passed
    PASS  frozen       6 of 6 items passed
    PASS  slack        30 of 30 items passed
    PASS  electrical   19 of 19 items passed
    SIGNOFF PARTIAL toubkal_hdr_revb (not signed off): 25 passed; open: bench, gatesim; not run: coverage, mutants, drc, lvs, levels, faults, record

Setup and hold slack are +0.063 ns, as on the base, and ``make
revb-checks`` passes (the latency run at 11 cycles on both netlists, skew
0.361 ns and insertion 1.960 ns at slow, the descriptor pins on the north
edge).

The hand-off views of both revisions were rebuilt from run 39 and its ECO,
and their checks pass (abstract, timing views, parasitics and pin order
against the committed pin tables).

DRC and LVS
-----------

DRC with the kit's main and extra rules and LVS ran on both revisions as
further group runs::

    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PARTIAL toubkal_hdr (not signed off): 2 passed

    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PARTIAL toubkal_hdr_revb (not signed off): 2 passed

Not run
-------

No whole sign-off run of either revision of the main line was made,
so it is not released.

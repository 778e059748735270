Dropped lookups, the late third beat and the outline
====================================================

Record 24 left review cases L3, M4 and M1 as listed misses, with L5, M6 and
M8 failing at some seeds, and its layout (run 49) at 53.16% utilization,
over the outline's 52% within one point. This record closes L3, M4 and M1,
finds the seed-dependent misses to be a testbench fault, and brings the
layout back inside the outline.

Testbench writers
-----------------

Review cases L3 and M4 fork a loop that rewrites ``DEFAULT`` while a flag of
the case is set, and clear the flag at the case's end. Under the simulator
the forked loop read its own copy of the flag and never stopped, so every
case after L3 ran under a ``DEFAULT`` write about every 20 cycles. A
ten-line testbench showed the same loop stopping under a four-state
simulator and running on under the simulator of the bench. The flag is now
``static``. With the writers stopped, L5, M6 and M8 meet 14 cycles at
every seed on the RTL of record 24 as well: their misses came from lookups
that the writes dropped, and in M6 from c-plane misses walked under a
rewritten ``DEFAULT`` program that ended them in a walk error. M5 (a
keyless second beat paused by the enable), hidden by the writes, then
misses at 16 cycles on that RTL. M7's slowest stream goes from 9.65 to
9.73 Gb/s, eight streams of 32 below 10 Gb/s.

Hold after a dropped lookup
---------------------------

In L3 and M4 the waiting beat's lookup at the pins was dropped by the write
or the cleared enable in the cycle in which the beat was taken, or the beat
was taken soon after the drop and before its lookup went out again. Its
messages were then looked up from the key queue behind the dropped entry,
one or two cycles late for the fourth beat's sections. A trace of L3 at
seed 1 on the RTL of record 24::

    36587  lookup at the pins starts
    36589  CONTROL written to 0 in the cycle in which the beat is taken: lookup dropped
    36591  the beat's key comes from the key queue, held behind the dropped entry
    36592  the flow unit takes it, three cycles after the handshake instead of two
    -> the fourth beat's last two descriptors at 15 and 16 cycles

A lookup at the pins is now kept when its beat is taken in the cycle of the
register access, since it read the memories before the access. After a
drop, the key scanner's ``early_hold`` keeps the beat at the pins while the
access lasts; its lookup goes out again in the first cycle without one, and
the beat can be taken in the cycle after. The hold ends with the access in
any case, because a ``TPID`` or ``ETHERTYPE`` write can leave the beat no
message to look up. Holding every waiting beat from a cycle before the write
was tried first: it stalled review case P1, and with the hold ending at the
access it cost L6's two-tag stream 9.77 Gb/s and M7 9.47 Gb/s under the
runaway writers.

Late third beat
---------------

The fourth beat's grant is decided in the cycle in which the third beat is
taken, since ``s_axis_tready`` comes from a register. A third beat offered
late is taken as it arrives, unseen by the hold behind a third beat's key,
and its first message is looked up from the bus a cycle later than at the
pins. In M1 (a key at byte 30 behind a 4-byte message at byte 26)::

    30271  third beat's grant decided
    30272  third beat offered and taken; the fourth beat's grant decided
    30273  fourth beat taken
    30275  the flow unit takes the key at byte 30, handshake plus three
    30284  last section header of the fourth beat stepped: descriptor at 15 cycles

In frames of nine estimated steps or more the fourth beat is no longer
granted while the third is granted and has not been seen, at the pins or on
the bus (``third_unread`` in the aligner). A third beat seen at the pins
only in cycles of a register-port access, which start no lookup there,
counts as unseen. The fourth beat then comes two cycles after the third,
and in frames of eleven steps or more it is decided with the third on the
bus, where the hold behind its key applies. The derivation is in the
specification (Latency and throughput). Requiring the lookup at the pins to
have started before the fourth beat was tried and carried the workload run's
64-byte frames at 10.97 Gb/s and the two-pass rate run's random stream at
9.99 Gb/s.

Bench
-----

Every run of the design's bench list ran on the merged RTL (commit
``4eb63b9``): the review run at seeds 1 to 10 and ``+test=two_pass_latency``
at seeds 1 to 12, with the simulator of the quick runs. The unit
testbenches pass (``make unit``).

=============================== ========================= =========================
Figure                          ``2617406`` (record 24)   ``4eb63b9``
=============================== ========================= =========================
review Q3, Z8, L1, L4 (cycles)  19, 16, 15, 16            19, 16, 15, 16
review L3, M4, M1 (cycles)      16, 15, 15                14, 14, 14
review L5, M6, M8 (cycles)      15 at some seeds          14 at every seed
review M5 (cycles)              14                        14
review M7, slowest of 32        9.65 Gb/s, nine streams   9.73 Gb/s, eight streams
review T1, T2, T3, Z3 (Gb/s)    10.03, 10.02, 10.02,      the same
                                10.02
review K5, L6, X8 (Gb/s)        10.01 or more             the same
``gbps_64b``, workload          11.62                     11.62
two-pass rate, random stream    10.00, 10.00              10.00, 10.00
two-pass latency, seeds 1-12    11                        11
latency run, worst              11                        11
=============================== ========================= =========================

The review run fails on Q3, Z8, L1, L4 and M7 alone, at every seed from 1 to
10, with the same figures at each seed; every other run prints BENCH PASS.
On the bench before the writers' fix, record 24's column read L5 at three
seeds, M6 at nine and M8 at six.

For M7, issuing a waiting beat's messages at the pins one a cycle up to its
first keyed one, where only the first goes out now, was tried on the RTL of
record 24 and not kept: M7 kept eight or nine slow streams at 9.65 Gb/s,
L4 stayed at 16 cycles with 35 late descriptors against 49, and M4 rose
from 15 to 16 cycles, since a register write then drops more lookups.

Outline
-------

Run 49, the main line's layout of record 24, ends at 53.16% by the outline
check, against 52.81% for release 1.4 (run 45). Synthesis grew by 4,955 um2
(0.26%), but the routed cells by 14,000 um2. Timed before its repair, the
placement of run 49 read a worst setup slack of -0.78 ns and a total of -161
ns, against -0.59 and -41.6 ns for run 45. The walker's byte selects
(``select_len``, ``select_chain``) and section head took most of it, on
paths that the RTL change did not touch, behind cells that the placer had
set far from their loads (an ``a21o_1`` of 1.04 ns on ``rule_sect[124]``).
The placement repair then spent 1.0% of area where run 45's had spent 0.4%.

=== ======================================== ========= ====== ======= ======= ======= =========
Run Change, on the RTL of                    Cells     Setup  Hold    Area    Util    GR over
=== ======================================== ========= ====== ======= ======= ======= =========
49  record 24 (``2617406``), as it was       63,327    +0.066 +0.046  2.179   53.16%  18,132
50  power recovery after the clock tree       63,781    +0.102 +0.037  2.185   53.29%  17,820
51  clock clusters of 12, stopped at the tree n/a       n/a    n/a     n/a     n/a     n/a
52  density 0.80                              62,716    +0.118 +0.070  2.172   52.97%  14,746
53  density 0.80, on ``3d5b742``              63,571    n/a    n/a     2.176   53.07%  13,499
54  spend slack, on ``3d5b742``               62,641    +0.143 +0.071  2.173   52.99%  14,514
55  run 54 and density 0.80                   62,784    +0.154 +0.048  2.172   52.97%  14,366
56  run 55 and area per period 0.6            62,281    +0.128 +0.033  2.168   52.86%  13,972
57  run 56 at density 0.70, on ``4eb63b9``    62,618    +0.137 +0.039  2.174   53.02%  12,400
58  run 56, on ``4eb63b9``                    62,647    +0.194 +0.043  2.171   52.96%  13,619
59  run 58 and the antenna repair's diode     62,640    +0.182 +0.026  2.171   52.94%  13,619
60  run 59 and clock clusters of 100 um       62,596    +0.179 +0.065  2.175   53.03%  13,026
61  run 59 and clock clusters of 300 um       62,466    n/a    n/a     2.178   53.11%  13,836
62  run 59 and a routed clock tree repair     62,640    n/a    n/a     2.168   52.87%  13,619
63  run 59 and a sink slew limit of 150 ps    n/a       n/a    n/a     n/a     n/a     n/a
64  run 58 and the antenna ECO                62,649    +0.194 +0.043  2.171   52.96%  13,619
=== ======================================== ========= ====== ======= ======= ======= =========

Setup and hold are the route stage's report on sign-off's extraction, area
is cells and macros in mm2, and GR over the tracks over capacity after
global routing, which detailed routing cleared (no markers in any run).
Commit ``3d5b742`` is the hold after a dropped lookup, ``4eb63b9`` adds the
late third beat's rule. Run 53's report did not run, and the router's own
extraction read -0.054 ns there. Run 51 made 1,547 clock buffers where run
49 had 1,526, and more area after the tree, and was stopped.

Recovering area after the clock tree (run 50) left the route stage's repair
to buy it back, and more. Three changes each took area at its cause:

* Placement density 0.80 (flow settings). Packed tighter, the walker's loop
  gets shorter wires: the placement repair of run 52 ended at 1,048,104 um2
  of cells against 1,056,353 for run 49, from a total negative slack of -62
  ns against -206 ns, and global routing left fewer tracks over capacity.
* ``set_opt_config -spend_slack 1`` (the router's setup script in the tools
  folder). The repairs had ended 0.05 to 0.1 ns above their aim at placement
  and after the tree; now they give the slack beyond their aim back to area.
  The placement repair of run 54 freed 0.8% of area where run 49's had
  spent 1.0%.
* ``-area_per_period 0.6``, half the router's default price of area for
  speed, since the outline is fixed.

No change alone kept the outline on all netlists: density 0.80 alone left
run 53 at 53.07%. Together they give 52.86% and 52.96% on two netlists
(runs 56 and 58), with more setup slack than run 49 and hold above
+0.03 ns. The margin to the outline's bound is 0.04 to 0.06 of a point, and
the runs above vary by about 0.1 with the netlist, so a later change of the
RTL can cross it again.

Antenna and clock slew
----------------------

Sign-off's antenna check failed on run 58: the ``test_mode`` net runs 2 mm
from its pin at the south edge to the reset select gate and a buffer beside
it, and kept a Metal5 ratio of 344 against 200 at the gate's input. The
antenna repair before detailed routing had routed it again on other layers
and reported it unrepaired.

Giving that repair the kit's antenna diode (run 59) placed eight diodes and
passed the antenna check, but the routes after it changed, and sign-off's
clock check then failed: 154.3 ps at the clock pins of seven key scanner
registers against 150 ps at the typical corner (124 ps on run 58). Their
leaf buffer stands beside one register of the same clock gate,
``entry[1].data[121]``, which placement had set 520 um from the other 153,
and drives seven of them over a 700 um wire. Clock clusters held to 100 or
300 um (runs 60 and 61) and a sink slew limit of 150 ps (run 63, stopped
in routing) made 170 to 540 more clock buffers and took the layout over
the outline, and a repair of the routed tree (run 62) left the slew at the
slow corner at 227 ps against 234 ps before it.

The route stage now runs as for run 58 and ends with an antenna ECO: each
gate that the routed repairs leave over a ratio, as the router's antenna
check reports it, gets the kit's diode (``ANTENNA_DIODE``) beside it, the
fillers are taken out and placed again around it, and detailed routing
routes the changed nets. On run 64 it placed two diodes, on the reset
select gate and on the buffer beside it, and left no antenna violation and
no routing marker; the rest of the layout is run 58's. Run 64 is the main
line's layout.

Sign-off groups on run 64
-------------------------

One run of the sign-off command with ``--only`` and an output folder of its
own took every group of revision A on run 64. The project's own checks
(``make checks``) and the flow's equivalence proof of the placed netlist
(``make equiv``, 2 min) pass on it, and so do the floorplan check and its
bad-input case and the command's early check on the placed DEF.

::

    PASS  slack        30 of 30 items passed
    PASS  clocks       16 of 16 items passed
    PASS  antenna      1 of 1 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PARTIAL toubkal_hdr (not signed off): 24 passed; open: bench, coverage, mutants, gatesim

The open groups are open on pending rows alone: the review run's listed
cases on the RTL and both netlists, coverage and mutants, and the tool's
gate-level reset rows.

=================================== ===================== =====================
Figure                              Run 49 (record 24)    Run 64
=================================== ===================== =====================
setup slack, func, slow             +0.066 ns             +0.194 ns
hold slack, fast                    +0.046 ns             +0.042 ns
shift mode setup slack, slow        +5.056 ns             +6.276 ns
power, workload run                 62.5 mW               62.2 mW
IR drop, worst rail                 0.16% (1.90 mV)       0.11% (1.31 mV)
clock slew at registers, typical    74 ps                 124 ps
synthesized cells                   49,375                49,645
placed cells                        63,327                62,649
utilization (outline check)         53.16%, fails         52.96%
clock insertion, slow (own check)   1.956 ns              1.850 ns
clock skew, slow (own check)        0.474 ns              0.342 ns
DRC, main and extra rules           0 markers             0 markers
=================================== ===================== =====================

Run 49's figures are those of its whole run Q (record 27).

Revision B
----------

Revision B's ECO on run 64 (``make revb``) adds no cell, moves 133 and
resizes 5, and its frozen and electrical groups pass, but its slack group
fails::

    fail setup/func/slow_1p08V_125C: -0.21247 ns (at least 0), s_axis_tlast to
        u_aligner.second_keyless$_DFFE_PP_/D; 2 of 18863 endpoints miss

The path runs from the pin through the ingress's take of a last beat
(``take_last``), the aligner's close of the frame and its grant decision
(``lead_ok``), which enables ``second_keyless``, under revision B's 4.1 ns
input delay; revision A's 3.3 ns gives the path 0.8 ns more. Run R, the same
revision of commit ``2617406``, fails it by 0.237 ns (record 27), so the
path came with record 24's lead rules. It was found at the end of the
session and is not fixed; the ECO's own timing had read +0.08 ns.


Revision B's ECO, the hand-off views and a whole ``make signoff`` were not
run on the main line after record 26. CI passed its seven steps in 494 s
from a fresh clone of commit ``41ddfc3`` with an empty ``HOME``, beside two
DRC runs; its equivalence step took 74 s.

Coverage and mutants
--------------------

With ``+test=review`` left out of a scratch copy of the configuration, not
a sign-off run, the command's coverage and mutant checks on commit
``5b4d4ea`` gave 97.8% of lines, 97.0% of branches and 29 of 30 mutants, 18
of 20 in control logic. Two survivors were new, besides record 24's
equivalent one (the estimate's beat index at its top value):

* ``beat_taking`` stuck at 0, which drops the lookup of a beat taken in the
  cycle of a register access. The latency run's ``written_lookup_case``
  writes ``DEFAULT`` at 48 offsets from a frame ahead of one whose third
  beat waits with the first key at byte 26, in eight rounds at other phases
  of the two clocks, and checks every descriptor against 14 cycles. It
  counts the frames whose third beat a write held, and fails if none was.
  With the mutant four descriptors leave at 15 cycles.
* The flow unit's forwarding compare of a register-port context write
  inverted, which hands any context write to another line to the message
  in flight. The register-port run's ``unused_context_case`` writes 48
  contexts of lines that no flow hashes to while keyed and RoE traffic
  runs, and checks each record's sequence error flag and stream offset and
  the lines read back. With the mutant 10 to 14 errors appear.

Each check passes on the RTL and fails with its mutant written into a
scratch copy. With both, the same measurement gives 30 of 30 mutants, 19 of
20 in control logic, the survivor being record 24's equivalent mutant, and
the same lines and branches. The latency run now takes 85,509 cycles and
the register-port run 42,973, each within the bench's time limit.

Under the four-state simulator the register-port run fails on this commit
and before it: once traffic starts, bits 11:8 of ``m_axis_tuser`` come out
unknown. The run leaves lines of the flow table unwritten, which the
four-state model of the SRAM reads as unknown; the cause was not looked
into further. The sign-off command runs the bench in the two-state
simulator, with unknown values started at random.

Type store in the handshake cycle, far section ends, six-slot pricing and the main line's sign-off
=================================================================================================

Directed checks at the block's ports found two faults that record 28's
repairs left open with nine slots, and two with six. A ``TPID`` or
``ETHERTYPE`` write stored in the cycle that takes a frame's second beat
split the frame between the two values, a section header that ends 2,048
bytes or more ahead was issued though the frame ends long before it, six-slot
frames of two-pass sections piled up on the beat that a waiting walker gets,
and the two-pass flags slowed 64-byte frames of every program. This record
repairs them, adds directed checks for three mutants that survived run T,
lays out the result once (run 76) and gives both revisions' whole sign-off
runs on it.

Type store in the handshake cycle
---------------------------------

A second beat that waits at the pins has its first message looked up there,
with the key's kind (eCPRI or RoE) and tags decided from the live ``TPID``
and ``ETHERTYPE``. The frame's type matches are loaded a cycle after the
handshake, from the registers as they then stand. A register access drops a
waiting beat's lookup, but a beat taken in the cycle of the store kept it,
so the lookup was made under the old value and the walk under the new one:
RoE descriptors with the eCPRI flow's queue and timing 0, or a frame without
a message whose flow context was written.

A frame's second beat taken in the cycle of a register store now drops its
lookup as well, and its first message is looked up from the bus once the
beat is taken. Third beats keep their lookup in that cycle, since the frame's
types are already fixed, and review cases L3 and M4, which rely on it, are
unchanged.

Review case G1 sweeps a register write over the take of a held second beat
in four frames (``ETHERTYPE`` with zero and one tag, ``TPID`` with the tag's
type read as RoE, and ``TPID`` that leaves the frame without a message), and
asks that every frame comes out whole under one value, with its descriptors,
queue, timing and flow context. The bench has no view of the store cycle, so
the sweep runs from six cycles before to four after it, and a part fails
unless its frames come out under both values. On the RTL before the change
every part fails at the frame stored in the take's cycle, and after it all
pass in both simulators at seeds 1 to 5.

Far section ends
----------------

A section waits for the beat of its header's last byte by the distance from
the walker's head beat to that byte's beat. The distance was eight bits wide
and its top bit read as "that beat has passed", so an end 128 beats or more
ahead counted as covered, and the far test, which needs that bit clear, never
fired. The distance is now nine bits wide. Review case G2 sends section
headers whose ends fall at every beat from byte 1,950 to 4,110 (an 8-bit
length field) and from 2,032 to 8,212 (a 12-bit one) in frames of 36 and 98
bytes. Before the change 126 of 136 and 125 of 387 frames issued a
descriptor, for every end from byte 2,094 to 4,095. After it none does, and
every record carries the walk error. Ends past byte 4,095 already met the
limit of ``E``.

The bench's model of the walk bounded a message by its unclamped end,
where the specification holds ``E`` at byte 4,095, so it expected a
descriptor for a payload skip that lands between byte 4,096 and that end.
G1's RoE part first cleared the RoE length's low byte to stay clear of that
range. The model now holds the end at 4,095, and G1 sends the frame as it
is: with the old model that part fails, with the new one it passes.

Six-slot pricing
----------------

Record 29's flags held a frame's third and fourth beats for the walker
unless every message up to byte 63 was known to be one-pass, while any line
was flagged. The frame is now counted in walker cycles instead: each keyed
message's 4-byte units past its first two count twice up to byte 64, and a
message after the last beat read counts as keyed. Over seven up to byte 48
holds the third beat, and over eight up to byte 64 the fourth. A line is
flagged only if its section rule's minimum advance is below 8 bytes, since
longer sections take their second extractor cycle within the cycles that
their bytes are priced at, and a separate mark of any line of more fields
than slots keeps later frames behind a walker's message that may take two
extractor cycles a section. All of it lies in logic that only exists below
nine slots, and the nine-slot synthesis of the merged main line is the same
file as run 76's.

Six slots, the bench's nine-field program stored, seed 1:

==================================== ================ ================
Run or case                          Before           After
==================================== ================ ================
two-pass latency, worst              11 (seeds 1-12)  12 to 13 (1-30)
latency run, worst                   14 cycles        14 cycles
latency run, key in the fourth beat  7.51 Gb/s        10.02 Gb/s
two-pass rate stream                 7.58 Gb/s        9.99 Gb/s
two-pass rate, random streams        8.45 to 9.63     9.92 to 10.0+
review T3, X8                        6.35, 6.35 Gb/s  10.02, 10.03
review K5                            6.35 to 8.26     10.01 to 10.03
review Z3                            6.04 Gb/s        9.90 Gb/s
review L6, two two-tag streams       6.35, 9.18       6.35, 9.18
64-byte frames, two 9-field sections 10.00 cycles     6.73 cycles
80-byte frames, two, three sections  11.00, 11.00     7.24, 8.00
far-field frame, bytes 134 and 138   15, 17 cycles    15, 17 cycles
==================================== ================ ================

The latency run now passes with six slots, its check of a lookup at the pins
dropped behind three queued results among it. No six-slot stream is slower
than before. The far-field frame is a 146-byte frame behind two tags whose
second message's last 8-byte section, at byte 102, reads window bytes 27 to
29 and so waits for the beat of bytes 128 to 143, which also completes the
third message's five nine-field sections at bytes 122 to 138. The step at
byte 102 cannot come before that beat, and the six sections then leave two
extractor cycles apart, so no order of taking the beats brings the last
within 14 cycles. It stays a listed miss beside Z8, with the two-pass rate
stream, Z3, two of L6's streams and the 80-byte frames of two sections. The
six-slot build was not synthesized.

Mutant checks
-------------

Run T's mutant check left three mutants alive, and the latency run now
carries a check for each. Each check fails on a copy of the RTL with its
mutant and passes on the RTL, in both simulators.

====================================== ===================================== ===================
Mutant                                 Check                                 With the mutant
====================================== ===================================== ===================
key scanner's ``beat_taking`` held 0   a flow table write's command swept    12 cycles against
                                       over the take of a held third beat    11, 8 of 80 frames
section step's lead held 0             one section of 1-byte PRBs to the     9.83 Gb/s at 80 and
                                       frame's end, 80 to 120 bytes          100 bytes
aligner's last-beat grant that closes  the next frame's first beat in the    a gap of 2 cycles
the walker's frame held 0              cycle after the last beat ahead       in 11 of 11 pairs
====================================== ===================================== ===================

A fourth check holds 256-byte frames of sections with six 4-byte
extensions each to 14 cycles, which catches an extension step counted as a
section step in the lead (22 cycles). The ``beat_taking`` mutant is caught
only in the store cycle of the flow-memory command, since a flow-memory
access always begins with one and starts no lookup while it lasts, and its
check has one cycle of margin. The latency run grew from 83,644 to 99,345
cycles.

Layout
------

The main line synthesizes to 49,326 cells, with an estimate that misses the
clock by 0.04 ns, and the make targets route it with setup met (run 76).

=== ============================= ======== ======== ======== ======== =====
Run RTL                           Cells    Setup ns Hold ns  Area mm2 DRC
=== ============================= ======== ======== ======== ======== =====
75  record 29                     61,789   +0.081   +0.071   2.170    0
76  type store and far sections   61,414   +0.141   +0.079   2.167    0
=== ============================= ======== ======== ======== ======== =====

The placed netlist proves equal to the RTL. Revision B's ECO on run 76 moves
130 cells, resizes 3 and adds none, and its netlist proves equal to the
base's.

Sign-off
--------

Run V, revision A's whole sign-off run on run 76 at commit ``4b4824c``,
took 1 h 42 min with eleven cores and ends SIGNOFF OPEN with 29 checks
passed, open only on the gate-level reset run of the command's fault
(record 08), in the same capture-mode case as there. ``make
check-netlist-reset`` passes the run on both netlists in the four-state
simulator. The mutant check catches every mutant of its draw, and the RTL
check passes with a note that 558 of its 30,650 compare points rest on
random cycles.

::

    PASS  bench        16 of 16 items passed, 230 s
    PASS  coverage     3 of 3 items passed, 332 s
    PASS  slack        30 of 30 items passed, 394 s
    OPEN  gatesim      22 of 24 items passed, 1193 s
    PASS  mutants      2 of 2 items passed, 2212 s
    PASS  rtl          7 of 7 items passed, 2573 s
    PASS  lvs          12 of 12 items passed, 2776 s
    PASS  drc          3 of 3 items passed, 6112 s
    SIGNOFF OPEN toubkal_hdr (not signed off): 29 passed; open: gatesim

=============================== ===================== =====================
Figure                          Run T (run 75)        Run V (run 76)
=============================== ===================== =====================
setup slack, func, slow         +0.081 ns             +0.141 ns
hold slack, fast                +0.071 ns             +0.079 ns
shift mode setup slack, slow    +6.136 ns             +5.902 ns
power, workload run             62.7 mW               62.9 mW
IR drop, worst rail             0.14% (1.62 mV)       0.12% (1.48 mV)
placed cells                    61,781                61,406
utilization                     52.92%                52.86%
workload, 64 bytes              12.06 Gb/s            12.06 Gb/s
lines, branches covered         98.6%, 98.0%          98.6%, 98.3%
mutants, control mutants        28 of 30, 19 of 20    30 of 30, 20 of 20
DRC, main and extra rules       0 markers             0 markers
LVS                             clean                 clean
=============================== ===================== =====================

The project's own checks on revision A pass but for the listed misses
(``make check-listed`` and ``make check-narrow-extractor``), and the
hand-off views were rebuilt and their checks pass. The clock tree's skew is
0.406 ns and its insertion delay 1.947 ns at the slow corner. A CI rehearsal
from a fresh clone with an empty ``HOME`` at commit ``4b4824c`` passed 6 of
its 7 steps in 1,712 s: ``make unit`` failed, because the flow unit's unit
bench wrote the section rule's minimum advance at random and the six-slot
flag now reads it. The unit bench now sets it and checks the new rule, and
``make unit`` passes. A second rehearsal at commit ``5899b4a``, run at low
priority beside revision B's whole run, passed its 7 steps in 1,902 s.

The bench's model changed after runs V and W (Far section ends above), so
the command's lock, design, bench, coverage and mutant checks ran alone on
commit ``9d621a1`` (run X, 6 min 52 s with four cores): all five pass, with
98.6% of lines, 98.3% of branches and 30 of 30 mutants, 20 of 20 in control
logic, the same as run V.

Run W, revision B's whole sign-off run on its ECO of run 76 at commit
``4b4824c``, took 1 h 38 min and ends SIGNOFF OPEN with 30 checks passed,
open only on the same gate-level rows: setup +0.141 ns, hold +0.079 ns,
shift mode +5.902 ns, 62.9 mW, IR drop 0.12% (1.48 mV), DRC and LVS clean,
and the same coverage and mutant figures as run V. The project's own checks
on revision B pass but for the listed misses, its bench runs on the routed
netlist pass, and its hand-off views were rebuilt and their checks pass.

::

    PASS  lvs          12 of 12 items passed, 2978 s
    PASS  drc          3 of 3 items passed, 5837 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN toubkal_hdr_revb (not signed off): 30 passed; open: gatesim

Not done
--------

The far-field six-slot frame stays at 17 cycles, and the six-slot rates
above stay listed misses. Software still writes a flagged program before
its entries and again after a core reset. N1 is unchanged (65 bytes at 9
cycles, 9.28 Gb/s), as are Q3, Z8, L1 and L4. No ``make signoff`` from a
clean checkout ran to its end, and no six-slot layout was built. Review
case G1 accepts a frame under either value where the write is stored in the
cycle of the take, since the bench cannot see that cycle at the ports.

Timing word in a later beat, and the main line's sign-off
=========================================================

A directed check at the block's ports found that an application header
whose timing word lies in a later beat held every later step of the walker
until that beat, with nine extractor slots and with six. This record
repairs it, lays out the result (runs 77 and 78, run 78 kept) and gives
both revisions' whole sign-off runs on it. It also measures a second
six-slot frame in which one beat completes more two-pass sections than the
fixed part leaves room for.

Timing word in a later beat
---------------------------

The application header's step waited for the beats that hold its timing
word, and the in-order walker held every later step behind it: the next
message's sections when the header ends its message, and the message's own
section steps, which need none of the word's bytes. Review case G3 sends
each frame alone with both outputs ready and the source pausing for 0, 5
or 19 cycles before a chosen beat, and times every descriptor from the beat
at which the specification's count starts: the latest beat that holds a
byte that the descriptor needs, the timing word included, and no earlier
than the section before it.

* A: a message with no section whose timing word lies in beat 3, then a
  message of six sections from byte 38 whose count starts at beat 2.
* B: nine sections of a nine-field program that all need a timing word in
  beat 3.
* C: three messages in 78 bytes, the middle one sectionless with its timing
  word in beat 4, the last of four sections of a nine-field program.
* D: nine sections that need a timing word at bytes 47 to 49, across beats
  2 and 3, the source pausing before either beat.

The step now needs none of the word's bytes. A byte whose beat has not
arrived is read from the aligner as its beat passes, through the shifter
that reads the word at the step, and a section of the message waits at the
extractor's input until the word is whole. Meanwhile the walker gets one
beat at a time, as a walker that waits for bytes does. A header that ends
its message gives the word to no descriptor and waits for none of it.
Without the whole word the step still waits for the beat that it lands in:
in a first form without that wait, a header that straddled two beats moved
the walker into its sections with no bytes in its window, the lead rules
priced the bytes ahead from there, and review cases Z4 and K9 took the next
beat early and reached 15 cycles.

Worst cycles from the beat at which each part's counts start, seed 1, in the
four-state simulator. The two-state one, run with nine slots on A to C
before the change and on A to D after it, gives the same figures:

=========================== ============= ============= ============= =============
Part                        9 slots,      9 slots,      6 slots,      6 slots,
                            before        after         before        after
=========================== ============= ============= ============= =============
A, pause 0, 5, 19           11, 17, 31    9, 9, 9       11, 17, 31    9, 9, 9
B, any pause                15            14            23            22
C, any pause                12            9             15            12
D, pause before beat 2 or 3 15            14            15            14
=========================== ============= ============= ============= =============

With six slots B's nine sections all count from beat 3 and leave two
extractor cycles apart, so the last leaves at least 16 cycles after the
first; it stays a listed miss beside the far-field frames below. No
descriptor carries message 1's timing word in A or C: the content check
compares every descriptor with the model, and the case makes the two words
differ. The review, latency (99,345 cycles, as before), workload, mixed,
backpressure, register-port, reset, two-pass and listed runs give the same
verdicts and figures as before with nine slots, and the narrow-extractor,
latency and two-pass runs the same with six.

A second six-slot frame
-----------------------

Record 30's far-field frame waits for a beat that completes more two-pass
sections than the fixed part leaves room for. The narrow-extractor run now
also sends a 122-byte untagged frame whose first message's 4-byte sections
at bytes 72 to 83 read window bytes 25 and 26, so up to byte 106. The beat
of bytes 96 to 111 completes three of them and three nine-field sections of
the second message, and the sections at bytes 102 and 106 leave 15 and 17
cycles after it (13 with nine slots). Both frames stay listed misses.

Layout
------

Run 77 laid out the first form of the change and missed the outline: after
the clock tree the select bank's clock-gate enable missed by 3.3 ns, its
repair inserted 2,977 buffers and resized 13,902 cells, and the layout
reached 53.16% against 53.0%. The rule step that enables that gate was
decoded from the walker's shared step decision, whose application-header
branch then held the timing word's byte positions from the program SRAM's
output. In run 78 the rule step is decoded on its own, the header's test
for its whole word is again the two thresholds of its offset, and the word's
window position is counted from its beat's 8-bit distance to the head beat.
The enable then misses by 0.70 ns after the tree and is mended by resizing
alone.

=== ================================ ======== ======== ======== ======== =====
Run RTL                              Cells    Setup ns Hold ns  Area mm2 DRC
=== ================================ ======== ======== ======== ======== =====
76  type store and far sections      61,414   +0.141   +0.079   2.167    0
77  timing word, first form          62,358   +0.156   +0.071   2.180    0
78  timing word                      60,761   +0.240   +0.052   2.164    0
=== ================================ ======== ======== ======== ======== =====

Run 78 synthesizes to 49,355 cells (run 76: 49,326) and its outline check reads 52.78%.

The placed netlist proves equal to the RTL. Revision B's ECO on run 78
moves 130 cells, resizes 3 and adds none, and its netlist proves equal to
the base's.

Sign-off
--------

Run Y, revision A's whole sign-off run on run 78 at commit ``755765c``,
took 1 h 32 min with eleven cores and ends SIGNOFF OPEN with 29 checks
passed, open only on the gate-level reset run of the command's fault
(record 08), in the same capture-mode case as there. The mutant check
catches every mutant of its draw, and the RTL check passes with a note that
541 of its 30,698 compare points rest on random cycles.

::

    PASS  bench        16 of 16 items passed, 203 s
    PASS  coverage     3 of 3 items passed, 331 s
    PASS  slack        30 of 30 items passed, 360 s
    OPEN  gatesim      22 of 24 items passed, 967 s
    PASS  mutants      2 of 2 items passed, 2180 s
    PASS  rtl          7 of 7 items passed, 2512 s
    PASS  lvs          12 of 12 items passed, 2709 s
    PASS  drc          3 of 3 items passed, 5538 s
    SIGNOFF OPEN toubkal_hdr (not signed off): 29 passed; open: gatesim; not applicable: frozen, levels, faults, record

=============================== ===================== =====================
Figure                          Run V (run 76)        Run Y (run 78)
=============================== ===================== =====================
setup slack, func, slow         +0.141 ns             +0.240 ns
hold slack, fast                +0.079 ns             +0.052 ns
shift mode setup slack, slow    +5.902 ns             +5.521 ns
power, workload run             62.9 mW               62.5 mW
IR drop, worst rail             0.12% (1.48 mV)       0.14% (1.69 mV)
placed cells                    61,406                60,761
utilization                     52.86%                52.78%
workload, 64 bytes              12.06 Gb/s            12.06 Gb/s
lines, branches covered         98.6%, 98.3%          98.6%, 98.3%
mutants, control mutants        30 of 30, 20 of 20    30 of 30, 20 of 20
DRC, main and extra rules       0 markers             0 markers
LVS                             clean                 clean
=============================== ===================== =====================

The project's own checks on revision A pass but for the listed misses
(``make check-listed`` and ``make check-narrow-extractor``, with the figures
of the specification's list), and the hand-off views were rebuilt and their
checks pass. The clock tree's skew is 0.346 ns and its insertion delay
1.857 ns at the slow corner.

Run Z, revision B's whole sign-off run on the ECO of run 78 at the same
commit, took 1 h 40 min and ends SIGNOFF OPEN with 30 checks passed, open
only on the same gate-level rows::

    PASS  frozen       6 of 6 items passed, 889 s
    PASS  mutants      2 of 2 items passed, 2222 s
    PASS  lvs          12 of 12 items passed, 2774 s
    PASS  drc          3 of 3 items passed, 6008 s
    SIGNOFF OPEN toubkal_hdr_revb (not signed off): 30 passed; open: gatesim; not applicable: levels, faults, record

Its setup slack is +0.064 ns under revision B's port budgets, hold +0.052
ns, 62.5 mW, IR 0.14%, coverage and mutants as run Y's, DRC and LVS clean.
Revision B's own checks pass but for the same listed misses, its bench run
on the routed netlist passes, and its hand-off views' checks pass. A CI
rehearsal from a fresh clone with an empty ``HOME`` on commit ``6779bcb``
passed its 7 steps in 1,817 s beside run Z.

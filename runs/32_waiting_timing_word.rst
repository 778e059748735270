Timing word of a waiting section, and the main line's sign-off
==============================================================

A directed check at the block's ports found that a section whose
descriptor waits for its message's timing word could take the next
message's word. This record repairs it, lays out the result (runs 79 and
80, run 80 kept) and gives both revisions' whole sign-off runs on it. It
also takes one of the six-slot streams out of the listed misses.

Cause and repair
----------------

Since record 31 the application header steps without its timing word, and
a section of the message waits at the extractor's input until the word is
whole, its missing bytes read from the aligner's window as their beats pass.
Two paths of the walker broke that wait.

* The word's shifter read the application header's own word position
  whenever the walker stood at an application header. With a section
  waiting and the walker already at the next message's header, the merge
  took the next message's bytes.
* A message that ends at its application header, or fails there, takes its
  flow result without loading a program, and the result loaded that
  message's word over the one being merged, so the bytes of the waiting word
  that had already arrived were lost.

While a section waits, the shifter now reads the waiting word's next
missing byte, and a flow result taken meanwhile leaves the merged word in
place. A program load needs the extractor's line free, which a waiting
section holds low, so no program is loaded while a word is awaited. A probe
copy of the walker that reports a program load, or a flow result, while a
word is awaited by no pending section reported none in +test=mixed at
seeds 1 to 10, the review and backpressure runs at seeds 1 to 3 and the
latency, two-pass and workload runs, with nine slots and with six. With the load's
line-free term taken out it reported six loads in part E below.

Review case G3 gains two parts, each sent alone with both outputs ready
and the source pausing for 0, 1, 5 or 19 cycles before beat 3:

* E: a section of message 1 whose word lies at bytes 49 to 51, then a
  message of five sections whose word lies at bytes 39 to 41. The case
  makes the two words differ.
* F: a section of message 1 whose word lies at bytes 47 to 49, a message
  that ends at an application header of no bytes, and a message of three
  sections from byte 50.

============================== ================ ================
Part                           before           after
============================== ================ ================
E, 9 and 6 slots               fails at pauses  passes, 12
                               of 1, 5 and 19   cycles
F, 9 slots                     fails at pauses  passes, 10 to 12
                               of 1, 5 and 19   cycles
F, 6 slots                     fails at every   passes, 10
                               pause            cycles
============================== ================ ================

Cycles are the worst from beat 3's handshake, seed 1, in the four-state
simulator.

A failing part is one whose descriptors differ from the model's: the
section of message 1 carries bytes 39 to 41 in E, and its word's first
byte reads 0 in F. With the new bench on both RTLs, the review, latency,
workload, mixed (seeds 1 to 3), backpressure, register-port, reset,
two-pass, narrow-extractor and listed runs give the same figures and
verdicts before and after the change, with nine slots and with six, but for
parts E and F.

Six-slot streams and the late timing word
-----------------------------------------

Two six-slot misses of record 31 had causes in the six-slot logic alone, so
their repairs leave the nine-slot build unchanged: synthesis of the
delivered RTL gives the same netlist byte for byte after both.

The key scanner counts the message that starts after the beat read as
keyed two-pass up to byte 64. In review case L6's stream of two tags and
two unkeyed messages ahead of a key at byte 30, the message at byte 26 was
so counted, though its type byte lay in the second beat and read unkeyed,
and the count up to byte 47 came to 8, so the third beat waited for the
walker and the stream took 13 cycles a frame. Such a message now counts
its header step alone, and the message after it counts as keyed from 4
bytes on. The stream takes 8.24 cycles (10.02 Gb/s), and review case M1's
worst descriptor with six slots 13 cycles, 12 before.

A section that waits for its timing word held the walker's output register,
so the ingress gave the walker one beat at a time and the word's beat came
with every section of the message still to be stepped. In review case G3's
part B all nine nine-field sections then counted from that beat and left
two extractor cycles apart, the last 22 cycles after it. With fewer than
nine slots the section now goes to the extractor at once, marked late, and
its descriptor waits at the descriptor FIFO's head for the word, which the
walker hands over once it is whole. The FIFO holds one such word, so a
later message's late sections wait at the walker until the last
descriptor of the earlier word has left, and its application header until
that word is whole. New part G, two messages of nine sections on words in
beats 3 and 6, runs alone and four times each with ``desc_ready`` at 50%
and 20%, so that the FIFO holds late descriptors behind a stalled port.

========================================== ============ ============
Six-slot figure                            before       after
========================================== ============ ============
L6, two tags, two unkeyed messages         6.35 Gb/s    10.02 Gb/s
M1, worst descriptor                       12 cycles    13 cycles
G3 part B, pauses 0, 5 and 19              22 cycles    12 cycles
G3 part D, six forms                       14 cycles    12 to 13
G3 part G                                  22 cycles    12 cycles
========================================== ============ ============

The six-slot build itself, synthesized from scratch copies of the RTL with
``SLOTS`` set to 6, misses the clock by the synthesis estimate before these
changes (0.07 ns, 54,434 cells) and after them (0.28 ns, 54,343 cells); its
worst path runs from the ingress to the flow unit's two-pass lookup. It is
not laid out.

A new case of the narrow-extractor run sends untagged 64-byte frames of one
message of a nine-field program whose section of 1-byte PRBs runs to byte
63. With six slots they take 10.00 cycles against 6 (8.26 Gb/s), 7.00 with
nine. The third beat is granted only after the walker steps the section
header, since before the flow result a frame of the same flow with empty
4-byte sections in those bytes looks the same and would need the wait. The
case stays in as a listed miss. L6's other two-tag stream, an unkeyed
first message and a keyed message at byte 26, stays at 9.18 Gb/s, since
that message's pass count needs the third beat's lookup.

With the six-slot changes, the merged RTL's runs give the figures above
and otherwise those of the timing-word change, but for cycle totals and
the held-beat counts of the six-slot latency run (8 of 384 frames held past
their shortest wait in the written-lookup part, 6 before, and 6 of 80 in
the kept-lookup part, 8 before); its worst latencies are unchanged. The unit testbenches pass.

The application header's lead, not kept
---------------------------------------

Review case N1's frames whose payload runs to their end get their last
beat only with the section step that reads the PRB count. A form in which
the application header's step, where it loads a program with a payload
rule and advances at least one minimum advance, grants for the first
section's count under the flow result's payload rule and lead limit
(commits ``bd381fb`` and ``7371247``) took one cycle off every such frame:
65-byte frames in 8 cycles (10.44 Gb/s, 9.28 before) and 2,048-byte frames
in 140 (141), every N1 stream at 10 Gb/s or more and none at ``max(B,
H)``. Its layout, run 81, reads 53.02% against the outline's 53.0%, since
the result's lead limit now reaches the aligner's grant and synthesis gave
556 more cells, so it was reverted and N1 stays as listed.

Layout
------

=== ================================ ======== ======== ======== ======== ========
Run RTL                              Cells    Setup ns Hold ns  Util.    Overflow
=== ================================ ======== ======== ======== ======== ========
78  record 31                        60,761   +0.240   +0.052   52.78%   16,340
79  waiting word, kept reset select  61,709   +0.200   +0.072   52.87%   9,098
80  waiting word                     61,488   +0.157   +0.052   52.87%   12,434
81  run 80 and the header's lead     61,934   +0.135   +0.084   53.02%   11,561
=== ================================ ======== ======== ======== ======== ========

Run 79 kept the core reset's test-mode select as one net, against synthesis
folding it into other logic. Run 80, without it, passes the sign-off
command's crossing check on its own (``--only crossings``), so the select
went back to its earlier form. Runs 79 and 81 were built with eight layout
threads and run 80 with four; the main line's build of run 80's RTL with
eight wrote the same routed DEF byte for byte, and so did synthesis of the
RTL with the six-slot changes, whose netlist is the same. Run 80 is the
main line's layout. It synthesizes to 49,385 cells, its DRC by the router's
checker reads 0 markers, and its placed netlist proves equal to the RTL.
Revision B's ECO on it moves 130 cells, resizes 5 and adds none, and its
netlist proves equal to the base's (below).

Sign-off
--------

Run AA, revision A's whole sign-off run on run 80 at commit ``3bfcb87``,
took 48 min with ten cores and ends SIGNOFF OPEN with 29 checks passed,
open only on the gate-level reset run of the command's fault (record 08),
in the same capture-mode case as there. The mutant check catches every
mutant of its draw, and the RTL check passes with a note that 550 of its
30,698 compare points rest on random cycles.

::

    PASS  bench        16 of 16 items passed, 100 s
    PASS  coverage     3 of 3 items passed, 189 s
    PASS  slack        30 of 30 items passed, 268 s
    OPEN  gatesim      22 of 24 items passed, 1102 s
    PASS  mutants      2 of 2 items passed, 1262 s
    PASS  rtl          7 of 7 items passed, 1430 s
    PASS  lvs          12 of 12 items passed, 1450 s
    PASS  drc          3 of 3 items passed, 2880 s
    SIGNOFF OPEN toubkal_hdr (not signed off): 29 passed; open: gatesim; not applicable: frozen, levels, faults, record

=============================== ===================== =====================
Figure                          Run Y (run 78)        Run AA (run 80)
=============================== ===================== =====================
setup slack, func, slow         +0.240 ns             +0.157 ns
hold slack, fast                +0.052 ns             +0.052 ns
shift mode setup slack, slow    +5.521 ns             +6.079 ns
power, workload run             62.5 mW               62.8 mW
IR drop, worst rail             0.14% (1.69 mV)       0.12% (1.46 mV)
placed cells                    60,761                61,488
utilization                     52.78%                52.87%
workload, 64 bytes              12.06 Gb/s            12.06 Gb/s
lines, branches covered         98.6%, 98.3%          98.9%, 98.4%
mutants, control mutants        30 of 30, 20 of 20    30 of 30, 20 of 20
DRC, main and extra rules       0 markers             0 markers
LVS                             clean                 clean
=============================== ===================== =====================

The worst setup path runs from the aligner's current-beat register into
the walker's head beat (``u_walker.head_beat[7]``), so the walker holds
the critical path at +0.157 ns. The project's own checks on revision A
pass but for the listed misses (``make check-listed`` and ``make
check-narrow-extractor``), and the hand-off views were rebuilt and their
checks pass. The clock tree's skew is 0.317 ns and its insertion delay
1.766 ns at the slow corner.

Revision B
----------

Run AB, revision B's whole sign-off run on the ECO of run 80 at commit
``3bfcb87``, took 57 min and ends SIGNOFF FAIL on one setup path at the
slow corner, with 29 checks passed and the gate-level rows open as in run
AA::

    FAIL  slack        29 of 30 items passed, 320 s
            fail setup/func/slow_1p08V_125C: -0.007969 ns (at least 0), s_axis_tlast to u_ingress.ready$_DFF_P_/D; 1 of 19053 endpoints miss, by 0.007969 ns in all

The ECO had sized that path to +0.256 ns on its own extraction. Under
revision B's 4.1 ns input budget, ``s_axis_tlast`` passes an inverter that
drives a 380 fF net with a 1.18 ns slew at sign-off, which read 0.26 ns
slower there, past the ECO's 0.25 ns margin. The ECO extracted the routed
base with the typical rules and the router's cut resistance, a tenth of
the kit LEF's, where the route stage's repair already takes the LEF's
values and the slow corner's scaled rules. The ECO now sets the same cut
resistance before it extracts the base, and its hook repairs setup once
more, with a 0.05 ns margin, on a second extraction of the base with the
scaled rules. With the LEF's cut resistance the first repair reads the
path at -0.066 ns and sizes it to +0.271 ns, and the second repair finds
no path under its margin. The ECO moves 130 cells, resizes 5 and adds
none, its netlist proves equal to the base's, and sign-off's slack check
(``--only slack``) reads +0.135 ns at the slow corner, on the descriptor
ready path, and +0.052 ns of hold at the fast one.

Run AC, revision B's whole sign-off run on that ECO at commit ``1334e86``,
took 47 min and ends SIGNOFF OPEN with 30 checks passed, open only on the
same gate-level rows::

    PASS  slack        30 of 30 items passed, 252 s
    PASS  frozen       6 of 6 items passed, 538 s
    OPEN  gatesim      22 of 24 items passed, 694 s
    PASS  mutants      2 of 2 items passed, 1243 s
    PASS  lvs          12 of 12 items passed, 1482 s
    PASS  drc          3 of 3 items passed, 2817 s
    SIGNOFF OPEN toubkal_hdr_revb (not signed off): 30 passed; open: gatesim; not applicable: levels, faults, record

Its setup slack is +0.135 ns under revision B's port budgets, hold +0.052
ns, shift +6.079 ns, 62.9 mW, IR 0.12%, coverage and mutants as run AA's,
DRC and LVS clean, and the frozen check finds no change to the logic,
outline or clock tree. Revision B's own checks pass but for the same
listed misses, its bench run on the routed netlist passes, the clock tree
keeps 0.317 ns of skew and 1.766 ns of insertion delay, and its hand-off
views' checks pass. A CI rehearsal from a fresh clone with an empty
``HOME`` on commit ``830c550``, whose RTL and bench are those of
``3bfcb87``, passed its 7 steps in 1,345 s beside run AA.

Not done
--------

Review case N1 keeps its frames above ``max(B, H)``, and 65-byte frames
whose PRBs run to their end stay at 9.28 Gb/s, since the application
header's lead did not fit the outline. With six slots the far-field frames
still reach 17 cycles: a walker that waits for a field in a later beat
gets that beat whatever it completes, and no small change lets the
section at byte 102 step before it. The 64-byte frames of a nine-field
PRB section to byte 63 stay at 8.26 Gb/s, since telling them from frames
of the same flow with empty sections needs the payload rule and the PRB
count before the flow result. The six-slot build is not laid out. The
probe of the waiting word and the other bench runs above ran in the
four-state simulator at the seeds named; the two-state one was not run.

Section step's lead, key issue, two-pass flags and the main line's sign-off
===========================================================================

Review case N1's frames whose single PRB section runs to the frame's end
took ``B + 6`` cycles back to back, 7.60 Gb/s at 65 bytes, and with six
extractor slots sections of a nine-field program reached 22 cycles. This
record traces one N1 frame and removes two of its six lost cycles, prices
two-pass sections before the walker holds the program, lays out the result
and gives both revisions' whole sign-off runs on it.

Trace
-----

A bench trace of the 65-byte stream on the main line's RTL, counted from the
handshake of a frame's first beat (cycle 0):

===== ==============================================================
Cycle Event
===== ==============================================================
0     first beat taken
1     second beat taken (the key)
2     second beat on the bus, walker starts the frame
3     key in the key queue's output register, issued to the flow unit
4, 5  flow table read, key compare with program read
5, 6  third and fourth beats taken (four cycles after the second)
6     program line captured
7     result taken at the application header's step
8     section header step, PRB count read
9     payload skip, whose lead grants the last beat
10    last beat taken
11    next frame's first beat taken
===== ==============================================================

The pins are idle in cycles 2 to 4 and 7 to 9. From the second beat's
handshake to the last beat's, the chain runs through the ingress register,
the key queue's output register, three SRAM stages, the walker's
application, section and skip steps, and the registered ``s_axis_tready``:
nine cycles, in which only the third and fourth beats are taken. The walker
waits at the application header from cycle 4 to the result, and its frame
end and the next frame's start are not on the path. No grant comes later
than its decision allows, and no second beat waits. A 100-byte frame takes
the same chain and then its beats past the fourth, one a cycle.

The SRAM stages cannot be merged, since the kit's 512x64 macro has an access
time of 6.4 ns at the slow corner.

Changes
-------

Section step's lead. The aligner takes a beat at the section header's step
when the bytes ahead from the header's start, over the lead limit and shifted
down by the PRB size's highest bit, are below the PRB count that the step
reads. The section's own advance is left out, and it is priced at two
cycles or more, so the grant a cycle before the skip meets the bound. The
first form multiplied the count by the PRB size in front of the compare and
missed the clock by 1.60 ns in the synthesis estimate. The kept form
compares the count at its bit place in its word, against a threshold that
the aligner forms from registers.

Key issue. While the key queue's output register is empty, the entry that it
would load goes to the flow unit in the same cycle. A key could then issue
in the cycle in which a held context write-back goes out as its beat is
taken, which gave review P2 sequence errors and L2 20 cycles, so a context
user waits there for a cycle.

Results
-------

Cycles a frame of N1's streams whose section of 1-byte PRBs runs to the
frame's end, and the listed cases (bench, ``+test=listed``):

=========================== ============ ============ ============ ============
Case                        Main line    Section lead Key issue    Both
=========================== ============ ============ ============ ============
N1 65 bytes                 11, 7.60     10, 8.36     10, 8.36     9, 9.28
N1 80 bytes                 11, 8.94     10, 9.83     10, 9.83     9, 10.92
N1 100 bytes                13, 9.07     12, 9.83     12, 9.83     11, 10.72
N1 120 bytes                14, 9.83     13, 10.59    13, 10.59    12, 11.47
N1 2,048 bytes              150          142          149          141
Q3 (cycles, over 14)        19, 35       19, 35       19, 34       19, 34
L1 lone, behind sections    15, 15       15, 15       14, 15       14, 15
L4 (cycles, over 14)        16, 49       16, 49       16, 28       16, 28
M7 slowest, streams below   9.73, 8      9.73, 8      10.01, 0     10.01, 0
=========================== ============ ============ ============ ============

Z8 stays at 16 cycles with 8 descriptors over. Every other run of the full
regression (the design's runs, review seeds 1 to 10, two-pass latency seeds
1 to 12) passes in each column, with a worst descriptor latency of 14.

Synthesis estimate and layout (route stage's report, slow corner setup,
fast corner hold):

=== ============================ ========= ======== ======== ========= ======
Run RTL                          Estimate  Setup ns Hold ns  Area mm2  Util
=== ============================ ========= ======== ======== ========= ======
72  main line                    +0.008    +0.096   +0.074   2.161     52.70%
\-  section lead, first form     -1.60     n/a      n/a      n/a       n/a
73  section lead                 +0.008    +0.103   +0.068   2.159     52.65%
74  section lead and key issue   +0.03     +0.081   +0.071   2.170     52.92%
=== ============================ ========= ======== ======== ========= ======

Synthesis gives 48,790 cells for the section lead and 49,371 with the key
issue, against 48,191. The latest path of each estimate stays the program
macro's late line 1 into the walker's section need. Runs 73 and 74 have
60,612 and 61,789 cells and no routing violation. Run 74 leaves 0.08
points of the outline's one point of utilization.

Two-pass flags
--------------

With six slots a frame's third and fourth beats were taken by rules that
price a section at one walker cycle, so back-to-back frames of twelve
nine-field 4-byte sections reached 22, 21 and 18 cycles at zero, one and two
tags. Holding those beats until the flow result met the bound but carried
one-pass 64-byte streams at 5.90 to 8.68 Gb/s (record 28). Below nine slots
the flow unit now keeps a flag for each program line that names more fields
than slots and for each flow table entry that names such a line, and a
lookup gives its flag a cycle after the key's issue, from the hashed entry
ORed with the flag of ``DEFAULT``'s line. While any line is flagged, a
frame's third and fourth beats wait for the walker unless every message
that starts up to byte 63 has been seen by the key scanner and looked up
one-pass. With nine slots all of it is constant, and the synthesized
netlist is the same file as without it.

The first form held every frame while any line was flagged, and cost the
workload run its rate (11.62 to 7.17 Gb/s) in every bench configuration,
since each stores the nine-field program. The per-frame form gave it back
for frames of one message. Review case X9 stayed at 15 cycles with six
slots: the bench's core reset cleared the flags while the programs stayed in
memory, and the specification asks software to write such programs and
their entries again after a core reset, which the bench now does below nine
slots. X8, K5 and L6 then showed their real six-slot rates. Frames of two
messages are spared once both lookups have given one pass.

``make check-narrow-extractor`` now runs the latency, two-pass rate and
review runs with six slots beside the narrow-extractor and two-pass latency
runs. Six slots, the bench's nine-field program stored:

=================================== ================= =================
Run or case                         Main line before  Per frame (kept)
=================================== ================= =================
narrow extractor, 0, 1, 2 tags      22, 21, 18        12, 12, 12
two-pass latency, seeds 1 to 12     16                11 to 13
review, worst latency               22                14
workload, 64 bytes                  11.62 Gb/s        12.06 Gb/s
review T1, T2                       10.03, 10.02 Gb/s 10.03, 10.01 Gb/s
two-pass rate run                   10.00 Gb/s        7.58 Gb/s
review T3, X8, Z3                   10.02, 10.03,     6.35, 6.35,
                                    10.02 Gb/s        6.04 Gb/s
=================================== ================= =================

Holding every frame gave 12 cycles too, with the workload run at 7.17 Gb/s,
the two-pass rate run at 6.92 and T1 to T3 and Z3 at 5.76 to 7.51 Gb/s.

The per-frame column is the main line's RTL with this record's rate changes.
On it every six-slot run keeps 14 cycles, and the check fails on rates: the
two-pass rate run and its random streams (7.58, 8.45 to 9.63 Gb/s), T3 and
X8 (6.35), Z3 (6.04), K5's keys at bytes 42 to 50 (6.35 to 8.26) and two of
L6's streams (6.35, 9.18), the latency run's key in the fourth beat (7.51),
and the latency run's check of a lookup at the pins dropped behind three
queued results, which also failed before. The review run's six-slot cycles
before the change were cut off by the run's watchdog, which now allows
1,000,000 cycles below nine slots. The flags add 3,600 cells to a six-slot
synthesis, and its estimate meets the clock with 0.05 ns to spare; no
six-slot layout was built.

Register port under four states
-------------------------------

The register-port run passes in the two-state simulator but reads an unknown
``seqerr`` (bit 10 of ``m_axis_tuser``) in the four-state one. Its cause is
the run, not the RTL: the collision case installs flows under a new hash
seed without their context entries, the flow unit reads those lines of the
context memory at power-up contents, and the bench builds the expected
``tuser`` from a two-state copy of the record, which turns the unknown bit
to 0, while its model leaves the bit free. With the context memory filled
with defined random values the run passes at five fills, with either value
of the bit. The specification asks software to clear the flow table before
enabling, but says nothing of a flow's context entry when the flow is
installed. Neither the bench nor the documents were changed for it.

Layout and sign-off
-------------------

The main line with both rate changes and the two-pass flags synthesizes to
run 74's netlist, byte for byte, and the make targets rebuilt run 74's
routed DEF from it (run 75). A ``make signoff`` from a clean checkout of
run 72's commit, started before the rate changes were kept, rebuilt run
72's routed DEF byte for byte and was stopped in revision A's DRC.

Run T, revision A's whole sign-off run on run 75, took 1 h 46 min with
eleven cores and ends SIGNOFF OPEN with 29 checks passed, open only on the
gate-level reset run of the command's fault (record 08). The gate-level run
fails in the same case as there, register reads answered with ``cfg_error``
once ``test_mode`` rises, and ``make check-netlist-reset`` passes the run on
both netlists in the four-state simulator. The RTL check passes with a note
that 553 of its 30,650 compare points rest on random cycles. The mutant
check passes at 28 of 30 and 19 of 20 in control logic, above its bars, but
three mutants survive (the key scanner's ``beat_taking`` held at 0, the
section step's lead raised on extension steps, and the aligner's decision
for a last beat that closes the walker's own frame held at 0), and no
directed check catches them yet.

::

    PASS  bench        16 of 16 items passed, 327 s
    PASS  slack        30 of 30 items passed, 623 s
    PASS  coverage     3 of 3 items passed, 747 s
    OPEN  gatesim      22 of 24 items passed, 1343 s
    PASS  mutants      2 of 2 items passed, 2797 s
    PASS  rtl          7 of 7 items passed, 3154 s
    PASS  lvs          12 of 12 items passed, 3392 s
    PASS  drc          3 of 3 items passed, 6349 s
    SIGNOFF OPEN toubkal_hdr (not signed off): 29 passed; open: gatesim

=============================== ===================== =====================
Figure                          Run S (run 72)        Run T (run 75)
=============================== ===================== =====================
setup slack, func, slow         +0.096 ns             +0.081 ns
hold slack, fast                +0.074 ns             +0.071 ns
shift mode setup slack, slow    +5.047 ns             +6.136 ns
power, workload run             63.1 mW               62.7 mW
IR drop, worst rail             0.15% (1.77 mV)       0.14% (1.62 mV)
placed cells                    60,877                61,781
utilization                     52.70%                52.92%
workload, 64 bytes              11.86 Gb/s            12.06 Gb/s
lines, branches covered         98.7%, 98.1%          98.6%, 98.0%
mutants, control mutants        30 of 30, 20 of 20    28 of 30, 19 of 20
DRC, main and extra rules       0 markers             0 markers
LVS                             clean                 clean
=============================== ===================== =====================

Revision B's ECO on run 75 moves the descriptor port's 130 pins and their
buffers, moves 155 cells and resizes 64, and adds none. Its placed netlist
proves equal to the base's. Run U, revision B's whole sign-off run on it,
took 1 h 48 min and ends SIGNOFF OPEN with 30 checks passed, open only on
the same gate-level rows: setup +0.086 ns, hold +0.071 ns, shift mode
+6.136 ns, 62.8 mW, IR drop 0.14%, DRC and LVS clean, and the same coverage
and mutant figures as run T.

The project's own checks pass on both revisions but for the listed misses
(``make check-listed`` and ``make check-narrow-extractor`` fail as they
should): scan shift through every chain, the four-state reset check, the
reset and latency runs on both netlists, the clock tree (skew 0.432 ns,
insertion 2.029 ns at the slow corner), the outline at 52.92%, pin sides,
routing layers and supply layers. The hand-off views of both revisions were
built and their checks pass. The unit testbenches pass. CI passed its seven
steps in 1,912 s from a fresh clone with an empty ``HOME`` on commit
``97d3a92``, beside run T.

Not done
--------

N1 stays a listed miss: 65-byte frames whose PRB section runs to the
frame's end take 9 cycles (9.28 Gb/s), and no frame of N1 reaches
max(B, H). The PRB count in the lead decision at the application header's
step would remove one more cycle. Tried with a gate that the whole first
section window be in the aligner, it never granted in N1's streams, whose
third and fourth beats arrive after the result, and a gate from the
section's own need would put the program macro's late line 1 on the path to
``s_axis_tready``. The six-slot rates above stay listed misses, no
six-slot layout was built, and the three surviving mutants have no
directed check.

Payload skip and the next frame's third and fourth beats
=======================================================

The main line of record 21 missed three review cases: Z4 (payload skips,
21 cycles), Z3 (64-byte frames whose last key is in the fourth beat,
9.52 Gb/s) and Z8 (16 cycles from the beat of the last byte read). Record 20
had left the payload skip of record 18 out because, beside the lookup at the
pins, it laid out at 53.43% with setup missed by 0.097 ns (run 37). Since
then the flow shares tie cells and recovers area after routing, so the skip
was tried again on the lookup.

Changes
-------

* Payload skip. The kept form of record 18 (commit ``c0c7944``) applies to
  the main line's walker without a conflict: the skip's cycle drops the
  beats that the skip passes and sets up the next section's byte selects,
  and an unkeyed message's header step drops the beats that it passes. A
  section with a payload takes two walker cycles, as the lead's ``p + k``
  prices it. Z4 falls from 21 to 14 cycles, and Z3 rises to 9.91 Gb/s.
* Third beat behind a keyless second beat. A trace of Z3 showed the walker
  at 25 cycles for three frames: in the frame whose first message is
  unkeyed, it waited two cycles at the second message's application header
  for the key of the fourth beat, which reached the pins only after the
  third beat had waited out the hold after the second beat's lookup. A second
  beat seen waiting at the pins without a keyed message's key sets no
  result for the later beats to wait for, so the hold no longer applies
  behind it. The first form of the flag took the cycle in which the first
  beat was taken for the second beat's wait, and review case P11 then
  reached 16 cycles; the flag is now set only in a cycle in which no beat is
  taken. Z3 rises to 10.02 Gb/s.
* Fourth beat behind two tags. Review cases written for the change (Q1 and
  Q2 below) found that a next frame with two VLAN tags and an unkeyed first
  message gets a fourth beat whose four section headers are stepped eleven
  cycles after its handshake: the two tag steps come ahead of them. Such a
  frame now gets its fourth beat once the walker has reached its frame's
  end. The key scanner marks the frame from its second beat.
* Section head bank. Run 39's worst path ended at the enable of the clock
  gate of the walker's section head registers, timed against the gate's
  clock at 0.95 ns where the registers' clock arrives at 1.9 ns. The bank is
  now clocked in every rule cycle and holds unless the step emits, so the
  late emit decision reaches register data inputs.

Review cases
------------

Q1 and Q2 send next frames of zero to two tags whose first message is
unkeyed, with the second message's common header at bytes 26, 30 and 34,
behind frames of one to six 4-byte sections; Q2's program has no application
header. Q3 sends frames of 4-byte sections with 1- to 4-byte payloads in
their first four beats, lone and behind a frame, with zero to two tags.

Other holds of the fourth beat were tried on the bench alone. Q1 and Q2
first sent payload sections in the frames ahead as well (first form below),
and those figures include Q3's cause; Q3 was then split off. The last column
is the latency run's 64-byte frames whose key lies in the fourth beat.

==================================================== ======= ====== === ===== ===== ===========
Fourth beat of the next frame, or of the own frame   Q first Q1, Q2 Q3  T1    Z3    key, fourth
==================================================== ======= ====== === ===== ===== ===========
at the last minimum advance (``01900f8``)            21      15     25  10.03 9.52  pass
the same, behind a keyless second beat               16      n/a    n/a 10.03 10.02 10.01
at the frame's end                                   16      14     19  10.02 10.02 10.00
only once the walker starts the frame                16      n/a    n/a 10.00 9.71  n/a
own frame: while the bytes ahead meet the lead limit 13      11     14  5.90  10.02 n/a
own frame: once the program is known                 hang    n/a    n/a hang  hang  hang
at the frame's end behind two tags (this change)     n/a     14     19  10.03 10.02 10.01
==================================================== ======= ====== === ===== ===== ===========

Figures are cycles for the Q cases and Gb/s for the rates, against 14 cycles
and 10 Gb/s; n/a marks a figure not taken. The last two holds of the own
frame's fourth beat were tried on top of the third row. Waiting for the
frame's end at any tag count carried the frames whose key lies in the fourth
beat at 826 cycles for 100, one cycle short of 10 Gb/s, and the lead limit
carried review T1 at 5.90 Gb/s and T2 and T3 at 6.35. Waiting for the
program never ends where the key lies in the fourth beat. Q3 therefore stays
a listed miss (specification, Latency and throughput).

Bench
-----

Each RTL ran every run of the design's bench list. The review run and
``+test=two_pass_latency`` were also run at seeds 2 to 10 and 2 to 12:

================================= ====================== ======================
Figure                            ``01900f8``            this change
================================= ====================== ======================
review Z4 (cycles, 14)            21                     14
review Z3 (Gb/s, 10)              9.52                   10.02
review T1, T2, T3 (Gb/s, 10)      10.02 each             10.03, 10.02, 10.02
review Q1, Q2 (cycles, 14)        15, 15                 14, 14
review Q3 (cycles, 14)            25                     19
review Z8 (cycles, 14)            16                     16
review cases failing              Z3, Z4, Z8, Q1 to Q3   Q3, Z8
two-pass latency, seeds 1 to 12   at most 12             11 at every seed
latency run, worst                11                     11
================================= ====================== ======================

Q1 to Q3 were first run on the RTL of ``01900f8`` through the bench of this
change. Every other run passes on both. The unit testbenches pass (``make
unit``).

Layout
------

=== ============================================ ====== ======= ======= ====== =======
Run RTL and flow                                 Cells  Setup   Hold    Util   Repair
=== ============================================ ====== ======= ======= ====== =======
40  lookup and payload skip                      61,813 -0.028  +0.030  52.62% n/a
41  and the keyless second beat                  63,023 -0.032  +0.036  52.92% n/a
42  and the section head bank                    63,028 -0.150  +0.062  52.85% -0.020
43  this change                                  62,133 +0.163  +0.051  52.74% +0.131
44  this change, cuts at the LEF's resistance    62,330 +0.206  +0.039  52.78% +0.112
45  and K1's fix (commit ``e9871b6``)            62,280 +0.041  +0.067  52.81% +0.016
=== ============================================ ====== ======= ======= ====== =======

Setup and hold are the route stage's report on sign-off's extraction, and
Repair is the worst setup slack that the repair on extracted wires saw in
its last kept round. Runs 40 and 41 miss at the section head bank's gate,
as run 39 did. Run 42 misses at ``u_walker.select_chain`` by 0.150 ns, from
an aligner entry through the chain byte's select, while its repair ended at
-0.020 ns and stopped for too little gain: the estimates set each cut at a
tenth of the kit LEF's 20 ohm, the router's extraction followed them, and
the path's late nets, with many cuts, looked faster to the repair than to
sign-off. Run 44 sets the LEF's values for the repair on extracted wires
alone, on run 43's placed design; its repair then sees less slack than the
report, and the route ends 0.043 ns better. Run 45 adds the fix of review case K1
below, one gate on the aligner's flag, and is the main line's layout after
commit ``e252ab5``; its placement moved, and its worst path, the walker's
``message_index`` at +0.041 ns, is met with less margin than run 44's. The margin of hold is the
repair's own, 0.03 ns at the fast corner.

Sign-off groups on run 45
-------------------------

The sign-off command's groups size, placement, structure, equiv, rtl,
crossings, parasitics, electrical, slack, corners, clocks, sdc, constrained
and exceptions pass on run 45 (14 groups, one run of ``--only`` with an
output folder of its own), with setup slack +0.041 ns and hold slack
+0.067 ns. The bench, coverage, mutant, gate-level, grid, routing, antenna,
power, IR, DRC and LVS groups were not run on it, and neither was
revision B's ECO.

Review of the change
--------------------

A review from the requirements, the specification and the change alone
wrote cases K1 to K11, and the RTL of ``01900f8`` ran them through the same
bench for comparison:

=== ===================================================== ========== ===========
K   Frames                                                 Before     This change
=== ===================================================== ========== ===========
1   lone, second beat waits for CONTROL.enable, first key  15         16, then 15
    in the second or third beat
2   enable cleared or DEFAULT rewritten around a waiting   14         14
    key beat
3   4-byte sections up to the third and fourth beats,      15         15
    eCPRI and RoE, behind frames of one to nine sections
4   4-byte sections behind frames of 1- to 4-byte payload  21         17
    sections
5   64-byte frames of two tags, and of the first key in    9.19 Gb/s  10.01 Gb/s
    the third or fourth beat, at line rate
6   an unkeyed message or payload skip ending on the       n/a        pass
    frame's last byte at a beat boundary
7   extension chains up to 164 bytes, 1-byte PRB skips     n/a        11
8   two-tag frames behind frames of one to six sections    15         14
9   second message of 4- and 6-byte sections with 1- to    21         14
    16-byte payloads
10  one to four empty unkeyed messages ahead of the key    16         16
11  390 random frames with tags, RoE, unkeyed messages,    n/a        pass
    cuts, MAC errors, backpressure and enable pauses
=== ===================================================== ========== ===========

Figures are cycles but for K5, and n/a marks a figure not taken. K1 was
the change's own fault: a lone frame's second beat that waits for the
enable also freed the third and fourth beats, and the idle walker then
reached their sections before the flow result of a key in the third beat.
Commit ``e9871b6`` sets the flag only behind the walker's frame, which
returns K1 to its figure before the change and leaves every other figure
as it was. K3, K4 and K10 are older misses of the lead rules, listed with
their causes in the specification with K1 and Q3. Counting unkeyed
messages with the tags for the fourth beat's hold left K10 at 15 cycles and
carried K5's frames of one tag and a key at byte 42 at 826 cycles for 100,
below 10 Gb/s, so it was not kept. The review run then has 90 cases, of
which Q3, K1, K3, K4, K10 and Z8 fail at seeds 1 to 5, and the other runs
pass, with ``+test=two_pass_latency`` at 11 cycles at seeds 1 to 12.

A directed check of the latency run now sees the mutant that survived
(``waiting_walker_beats_case``): the beat after a waiting walker's key beat
must come three or more cycles after it. It comes at least five cycles
after it on the RTL and two with the mutant, in all twelve frames.

Coverage and mutants
--------------------

With ``+test=review`` left out of a scratch copy of the configuration, not
a sign-off run, the command's coverage and mutant checks on commit
``834f2d7`` gave 97.7% of lines (1,312 of 1,343), 96.8% of branches (637 of
658), 30 of 30 mutants and 19 of 20 in control logic. The survivor was the
beat-on-bus term of the grant to a waiting walker (``walk_waits``), which
record 21's check had caught before the skip's cycle shortened the walker's
work behind it. With the directed check above and commit ``e9871b6``, the
same measurement gives the same lines and branches and 20 of 20 mutants in
control logic.

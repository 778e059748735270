Application header's lead, six-slot PRB frames and far-field frames
===================================================================

Directed checks at the block's ports listed three open defects on the RTL
of run 80: back-to-back frames whose first section's PRBs run to their end
take ``B + 4`` cycles (review case N1, 65-byte frames at 9.28 Gb/s), and
with six extractor slots 64-byte frames of nine-field PRB sections to byte
63 are carried below 10 Gb/s and a far-field frame's last section leaves 17
cycles after the beat that completes it. This record tries the first again
in the outline and finds the causes of the other two. None of the three is
mended on the main line, whose RTL and layout stay those of run 80.

Application header's lead
-------------------------

The last beat of such a frame is granted only with the section step that
reads its PRB count, and the next frame's key and lookup follow it. Record
32's form (commits ``bd381fb`` and ``7371247``) lets the application
header's step grant by the first section's count under the flow result's
payload rule, a cycle earlier. The bench with its payload lead case at 65
bytes fails on run 80's RTL with nine slots and with six (9.00 cycles,
9.28 Gb/s) and passes with the change (8.00 cycles, 10.44 Gb/s). Review
case N1's streams take a cycle less (2,048 bytes in 140 cycles, 141
before) and all run at 10 Gb/s or more, but none reaches ``max(B, H)``:
the flow result of a frame comes only with the next frame's lookup, so the
form gives ``B + 3`` at best, and a frame of three beats or more takes
``B + 2`` at the ingress at the least. With six slots the two-pass rate
run's random streams gain too (one at 9.99 Gb/s, five before).

Every form was laid out from scratch by the make targets, four layout
threads, and read by the outline check. The forms differ in what reaches
the aligner's grant: the result's own lead limit or that of 4-byte
sections (16 bytes, the smallest of a program with a payload rule), the
program's minimum advance or 4 bytes as the header's guard, and the PRB
bytes' presence check or their reading as 0 until they arrive.

=== ============================================== ====== ====== ====== ======= =======
Run Form                                           Synth  Cells  Setup  Hold    Util.
=== ============================================== ====== ====== ====== ======= =======
85  record 32's form, rebuilt (run 81)             49,941 61,934 +0.135 +0.084  53.02%
86  run 85 with area recovery on routed wires      49,941 61,934 +0.136 +0.084  53.02%
82  limit of 4-byte sections, program's guard      50,670 63,003 +0.167 +0.070  53.15%
83  limit of 4-byte sections, 4-byte guard         50,405 63,048 +0.199 +0.076  53.32%
84  run 85's form, count bytes read as 0           50,042 62,403 +0.132 +0.058  53.11%
88  limit register preloaded, 4-byte guard         50,561 62,713 +0.113 +0.083  53.18%
89  run 88's form, count bytes read as 0           50,258 62,140 +0.160 +0.071  53.09%
90  run 88's form, program's guard                 50,866 62,364 +0.100 +0.074  53.04%
87  run 80's RTL, rebuilt                          49,385 61,488 +0.157 +0.052  52.87%
=== ============================================== ====== ====== ====== ======= =======

Setup is the slow corner and hold the fast one, from the route stage's
report on sign-off's extraction. Run 87 gives run 80's figures again, and
run 85 run 81's, so the flow repeats. Each form adds 500 to 1,500 cells in
synthesis, and the repairs after global routing, whose worst paths run from
the format program memories to the walker's section need and section head,
spend area on top of it. Forms with less logic on the grant path did not
lay out smaller. Run 86 lets the repair on extracted wires give slack over
1% of the period back to area; its slack there was 0.094 ns, and it changed
nothing. The six-slot latency run does not drain with run 88's form, which
was not analysed further. No form is inside the outline's 52% within one
point, so the change is not on the main line and N1 stays listed.

Six slots, nine-field PRB sections
----------------------------------

Untagged 64-byte frames of one nine-field section of 1-byte PRBs to byte 63
take 10 cycles (8.26 Gb/s) on the main line, 9 (9.18 Gb/s) with the
application header's lead, and with two such sections, the second at byte
42, 12 cycles against 9 (6.88 Gb/s), 11 with the lead. The narrow-extractor run now
sends the two-section frames too, as a listed miss. The third beat is
decided two cycles after the second beat's handshake, when the flow unit
holds only the flow's pass count, and a frame of the same flow with empty
4-byte sections in those bytes needs it held. Taking the third beat a cycle
before the flow result, tried on a scratch copy, gave 8 cycles for one
section and 11 for two, and lone frames of a nine-field program with an
application header of no bytes then reached 15 cycles. Telling the frames
apart in time needs each flow's payload rule and application header size
beside the pass count, about 22 bits of each of 512 flow table entries.

Far-field frames
----------------

In the 146-byte far-field frame every section counts from the beat of
bytes 128 to 143, which the section at byte 102 must read. A trace with six
slots shows the walker already at that section when the beat is granted;
the extractor takes it three cycles after the beat's handshake, the third
message's two header steps follow, the five nine-field sections are taken
two cycles apart, and the last descriptor leaves 17 cycles after the
handshake. The 122-byte frame is the same. No grant rule changes that
order, so the frames stay at 17 cycles against 15 with the cycle of a
section of more fields than slots.

Not done
--------

No whole sign-off run was made: the RTL, the layout and revision B are
those of runs AA and AC. The sign-off command's gate-level group alone
(``--only gatesim``, version 1.6d) on run 87 passes 22 of its 24 items and
fails ``+test=reset_both`` on both netlists as in record 08, so its pending
rows stand::

    OPEN  gatesim      22 of 24 items passed, 641 s
          fail synth/test=reset_both: fails from seed1, seed2, seed3, ones
          fail final/test=reset_both: fails from seed1, seed2, seed3, ones CI passed its 9 steps from a fresh clone of commit
``f92ceff`` with an empty ``HOME`` in 1,629 s; the bench change runs only in
the narrow-extractor run, which CI does not run. The random 70-byte
six-slot frame of 17 cycles was not reproduced at seeds 1 to 60 of the
six-slot latency and two-pass latency runs.

Step estimate and the fourth beat behind a third beat's key
===========================================================

Record 22 left four review cases of the lead rules as listed misses: K1 (15
cycles), K3 (15), K4 (17) and K10 (16). Traces of each on the main line of
commit ``9f7f040`` showed three causes.

* K3 and K10. The next frame's fourth beat was taken at the walker's last
  minimum advance in the frame ahead. A next frame of 4-byte sections, or of
  empty unkeyed messages and tags ahead of its key, then has eleven or
  twelve walker steps up to its byte 63, and the last section header of the
  fourth beat was stepped eleven cycles after its handshake.
* K1 and K10. A lone frame's second beat, seen waiting at the pins without a
  keyed message's key, started the hold of the third and fourth beats at its
  early lookup, so both came at once and their sections waited for the
  result of a key in the third beat. In K10, a keyed message behind an
  unkeyed one in the third beat was looked up only after it, from the key
  queue, and the walker waited two cycles at the application header.
* K4. At the application header the walker's registered rule is still the
  last message's. Before the flow result it counted minimum advances with
  that rule, so behind a frame of payload sections it let the next frame's
  second beat in with the walker's sections still at two cycles each.

Changes
-------

* Step estimate. The key scanner counts, as it takes a frame's beats, a step
  for each VLAN tag and message header and one for every 4 bytes of a keyed
  message from its eighth byte up to its end or byte 64, and counts the
  message after the last beat taken as keyed up to byte 64. The next frame's
  fourth beat is taken at the last minimum advance up to ten steps (at the
  frame end behind two tags, as before), at the walker's frame end with
  eleven, and once the walker starts the frame from twelve.
* Lone keyless second beat. A second beat of a lone frame that waits at the
  pins without a keyed message's key starts no count for the hold, so the
  third and fourth beats wait four cycles after its handshake.
* Third beat's key. Where a keyed message in the third beat comes behind an
  unkeyed one there, the fourth beat waits for that message's lookup, which
  the scanner names by its index in the frame: from three steps after the key
  until the flow unit takes it, and from seven until ``n - 6`` cycles after.
* Application header. The near and closing counts take the incoming
  program's smallest advance of its section and extension rules, and count
  nothing before its result.

The first form held the fourth beat two cycles after every key in the third
beat, and the own frame's fourth beat until the walker held the program at
twelve estimated steps. A review of that form (cases L1 to L7 below) found
that the first cost review case L6's line rate, and no case needed the
second; both were changed or dropped before the change landed.

Holds for Q3
------------

Q3's frames (4-byte sections with 1- to 4-byte payloads in the first four
beats) have a payload rule, which the estimate does not price. These holds
were tried on the bench alone and not kept. They hold the fourth beat of a
frame whose first key lies in the second beat, from the estimate given,
while the flow unit has not read the frame's program or the program has a
payload rule.

============================== ==== ========== =========== ========= ===============
Hold from an estimate of        Q3   T2, T3     Z3          X8        K5, two tags, 42
============================== ==== ========== =========== ========= ===============
none (this change)              19   10.02      10.02       10.03     10.01
eight                           14   8.27       7.52        6.89      n/a
ten                             16   8.27       8.84        n/a       10.00
eleven                          17   10.02      10.02       10.03     10.00
============================== ==== ========== =========== ========= ===============

Figures are cycles for Q3 and Gb/s for the rates, against 14 cycles and 10
Gb/s; n/a marks a figure not printed. T2 and T3 are 64-byte frames of two
concatenated messages whose estimate is ten, as that of some of Q3's frames
is, and their fourth beat is taken before their program is known. Q3 stays a
listed miss (specification, Latency and throughput).

Bench
-----

Every run of the design's bench list ran on the change; the review run at
seeds 1 to 10 and ``+test=two_pass_latency`` at seeds 1 to 12.

================================= ====================== ======================
Figure                            ``9f7f040``            this change
================================= ====================== ======================
review K1, K3, K4, K10 (cycles)   15, 15, 17, 16         14, 14, 14, 14
review L1, L3, L4, L5 (cycles)    16, 16, 18, 15         15, 16, 16, 15
review L6 (Gb/s, eight streams)   10.01 to 10.03         10.01 to 10.02
review Q3, Z8 (cycles)            19, 16                 19, 16
review T1, T2, T3, Z3 (Gb/s)      10.03, 10.02 each      10.03, 10.02 each
slowest rate case of the review   10.01                  10.01
``gbps_64b``, workload            11.70                  11.62
two-pass latency, seeds 1 to 12   11                     11 at every seed
latency run, worst                11                     11
================================= ====================== ======================

The figures before the change for K cases are record 22's, and for L cases
those of the review below, taken at seed 1 on the RTL of ``9f7f040``. On the
change the review run fails Z8, Q3, L1, L3 and L4 at every seed from 1 to 10,
and L5 at seeds 4, 6 and 8; every other case passes, and every other run
prints BENCH PASS. The unit testbenches pass (``make unit``).

The latency run has two new directed checks. ``next_fourth_beat_case`` sends
next frames of 4-byte sections to 80 bytes, behind zero to two tags and zero
to four empty unkeyed messages, each behind a 64-byte frame of five to nine
sections, and fails on the RTL of ``9f7f040`` (15 cycles).
``keyed_second_beat_case`` checks that a lone frame whose third beat's first
message is keyed gets its fourth beat in the cycle after the third.

Layout
------

=== ============================================ ====== ======= ======= =======
Run RTL                                          Cells  Setup   Hold    Util
=== ============================================ ====== ======= ======= =======
46  first form, with the own frame's hold        n/a    +0.138  +0.042  53.1%
47  first form, without it                       n/a    +0.105  +0.060  53.4%
48  this change (commit ``65e389a``)             62,968 +0.154  +0.035  52.96%
49  and the second review's fixes (``7be1101``)  63,327 +0.066  +0.046  53.16%
=== ============================================ ====== ======= ======= =======

Setup and hold are the route stage's report on sign-off's extraction; the
utilization of runs 46 and 47 is the report's design area over the core,
and their cell counts were not kept. The sign-off command's groups size,
placement, structure, equiv, rtl, crossings, parasitics, electrical, slack,
corners, clocks, sdc, constrained and exceptions pass on runs 48 and 49
(one run of ``--only`` each, with an output folder of its own). On run 49,
the main line's layout, they give setup slack +0.066 ns (a format program
macro's read data to the walker's section need, as in release 1.3), hold
slack +0.046 ns at the fast corner, shift-mode setup slack +5.056 ns, clock
skew 0.302 ns and insertion 1.774 ns; on run 48 +0.154, +0.035 and +4.673
ns, 0.298 and 1.770 ns. The bench, coverage, mutant, gate-level, grid,
routing, antenna, power, IR, DRC and LVS groups were not run on either, and
neither was revision B's ECO.

Review of the change
--------------------

A review from the requirements, the specification and the first form of
the change alone wrote cases L1 to L7:

=== ===================================================== ========== =========== ==========
L   Frames                                                 Before     First form  This change
=== ===================================================== ========== =========== ==========
1   sections behind an application header of no bytes,    16         15          15
    lone and behind frames of sections
2   unkeyed first message 1 to 3 bytes short of 4, key at  14         13          13
    bytes 26 to 46
3   DEFAULT rewritten or the enable cleared while the      16         14 to 15    15 to 16
    next frame's third beat waits with the first key
4   a keyed message in the second beat and another in the  18         16          16
    third or fourth, or five to eight unkeyed messages
5   frames behind c-plane extensions, a miss, or a miss    15         14 to 15    14 to 15
    cut after its common header
6   eight 64-byte streams of H at most 8 at line rate      10.01      8.22        10.01
7   core reset while the next frame's third beat waits     pass       pass        pass
=== ===================================================== ========== =========== ==========

Figures are cycles but for L6 (Gb/s, the slowest stream). L6's two slow
streams, two tags with unkeyed messages ahead of a key in the third beat,
came from the first form's hold behind every third-beat key; the hold now
applies only where that key's message comes behind an unkeyed one there, and
by the steps after it. L7 never met a third beat still waiting when the reset
took hold, so its context check did not run: it shows only that traffic
resumes. L1, L3, L4 and L5 are older misses, listed with their causes in the
specification.

Second review
-------------

A review of the change as it landed (commit ``4362dfe``), from the same
documents, wrote cases M1 to M8, run against the RTL of ``9f7f040`` as well:

=== ======================================================= ========== =========== ===========
M   Frames                                                  Before     ``4362dfe`` This change
=== ======================================================= ========== =========== ===========
1   a keyed message behind an unkeyed one in a third beat   15         15          15
    that the source offers late
2   the same key as a miss, a sequence error, a last or     14         14          14
    cut third beat
3   a keyed first message whose payload size ends the       5 of 72    20 of 72    0 of 72
    walk (frames stalled)
4   DEFAULT written, the enable cleared or a core reset     15         15          15
    while such a third beat waits
5   a keyless second beat paused by the enable as the       14         14          14
    frame ahead ends
6   frames behind payload sections or c-plane extensions,   17         15          15
    hits and misses under DEFAULT
7   32 streams of 64-byte frames of H 7 or 8 with one to    9.68       8.24        9.65
    three unkeyed messages ahead of a key (slowest Gb/s)
8   RoE frames of 4-byte sections, lone and behind          15         14          15
=== ======================================================= ========== =========== ===========

M3 is a stall that only a core reset clears: after the walk error the walker
waited at the frame's end for its last beat and kept the results of the
messages after the error, the flow unit ran out of result room, the key
queue filled and held the ingress, and the last beat never came. The walker
now drops those results at the frame's end. M7's slowest streams came from
the hold behind a third beat's key, which now applies only from eleven
estimated steps; M8 rises again to 15 at some seeds without it. M6's 15
cycles are on misses whose frame ends in a walk error (14 before the change,
whose hits reached 17): the next frame becomes the walker's own with its
result still on its way. A hold of the own frame's fourth beat from eleven
estimated steps until the walker holds the program met M6 but carried
review L6's payload frames at 7.34 to 8.26 Gb/s and K5's two-tag frames at
9.18 Gb/s, and was not kept.

The review run then fails Z8, Q3, L1, L3, L4, M1, M4 and M7 at every seed
from 1 to 10, M6 at eight of them, M8 at six and L5 at three; K1, K3, K4 and
K10 pass at every seed.

Coverage and mutants
--------------------

With ``+test=review`` left out of a scratch copy of the configuration, not
a sign-off run, the command's coverage and mutant checks on the first form
gave 97.8% of lines, 97.0% of branches, 29 of 30 mutants and 18 of 20 in
control logic. The survivors were the second beat's key flag forced to 0
and the estimate's beat index set to 3 on a first beat; the first two
directed checks above fail with each of them and pass without. On this
change the same measurement gave 97.8% of lines (1,369 of 1,400), 97.0% of
branches (683 of 704), 30 of 30 mutants and 19 of 20 in control logic. The
survivor inverts bit 1 of the beat index where it holds at its top value,
that is from a frame's eighth beat on, and only the estimate reads the
index, which the fourth beat's decision reads before the frame's fifth beat
is taken. The mutant is therefore equivalent: written into a scratch copy of
the RTL, it left the latency, mixed, two-pass rate and review runs with the
same figures. The command's prover did not settle it, and it stands as a
survivor. Before it was read so, it was taken for the increment's bit 1,
which places a third beat's message starts at the wrong bytes; the latency
run's ``concatenated_rate_case`` (64-byte frames of two keyed messages, the
second starting in the third beat, at 10 Gb/s) was written for that one. It
passes at 10.02 Gb/s, and with the increment's mutant the run stops
undrained.

Walker budget, lookup and extractor slots
=========================================

Release 1.0 missed eight cases of ``+test=review``: two 64-byte rate cases
at 9.18 Gb/s and six latency cases of 15 to 26 cycles. The bench's random
streams, added beside them, missed in the same way (three line-rate streams
at 9.95 to 9.99 Gb/s, and back-to-back descriptors up to 19 cycles). Traces of
the walker, the aligner's lead and the ingress handshake gave these causes.

* A concatenated message ended in a cycle of its own after its last step,
  and an unkeyed message was skipped in a cycle after its header. A 64-byte
  frame of two messages needed eight walker cycles before any wait.
* The next frame's third beat, which holds a second message's key, was
  taken only on the last section step of the walker's frame, so the walker
  waited at the second application header. A beat that the ingress held for
  a free slot was still counted as owed, which delayed the next grant.
* Inside a message the lead was a count of beats, so a beat of 4-byte
  sections behind three beats of them was stepped 20 or more cycles after
  its handshake (V1). A walker that waited for bytes lifted the lead to eight
  beats, and every beat let in then completed headers late (X10, X13 and the
  random streams).
* The flow result came seven cycles after the key beat's handshake, because
  it waited for program line 1, which the application step does not read.
* With six extractor slots, a section of seven to nine fields cost the
  walker two cycles, and a beat can complete four such headers before the
  frame's program is known (T4, U1, V3, Y1).

The changes, in commits ``d9efc21`` to ``765c1c3``:

* The step that reaches a message's end moves the walker to the next
  message's start, and an unkeyed message is skipped in its header step.
  Results of messages already passed leave the queue in any state, which a
  review case found necessary (a run of ten unkeyed messages filled the key
  queue, W11 and W12), and message indexes compare by distance, since they
  wrap in frames of more than 64 messages (X3).
* The third beat of the next frame may come from the last message's
  application header, or its common header when keyed, and the owed beat is
  the ingress's real ready.
* Bytes taken ahead of the walker are priced in walker cycles: by the
  message's program where the walker holds it, and otherwise, past a frame's
  first four beats, by the costliest program. A waiting walker gets one beat
  at a time (specification, Latency and throughput).
* The flow result leaves with line 0, six cycles after the key beat's
  handshake, and line 1 follows a cycle later.
* The extractor has nine slots, so no program takes a second extractor
  cycle.

Nine slots were tried first, and their layout with the platform's SRAM
Liberty reached 53.3% utilization (run 21), over the outline's 52% within a
point, so eight slots, the plan's count, followed (runs 22 to 24). They give
the same figures on every case but Y1, a lone frame of a nine-field program
whose 4-byte sections fill its third and fourth beats, which reached 24
cycles. Holding a frame's third and fourth beats until its program is known
would have met Y1 but cut the 64-byte streams to 8.26 Gb/s. At nine slots the
second pass is removed by synthesis, and with the kit's SRAM Liberty, whose
repair adds fewer buffers (record 13), the final RTL's layout is at 52.89%
against 52.85% at eight slots (runs 25 and 24).

================================= ================ ================= =================
Figure                            ``7723315``      ``70a8604``       ``765c1c3``
                                  (6 slots)        (8 slots)         (9 slots)
================================= ================ ================= =================
review T1, T2, T3 (Gb/s, 10)      10.02, 9.18,     10.02, 10.02,     10.02, 10.02,
                                  9.18             10.02             10.02
review T4, U1, U2 (cycles, 14)    17, 19, 15       11, 12, 11        11, 12, 11
review V1, V2, V3 (cycles, 14)    26, 15, 16       14, 12, 13        14, 12, 13
review cases failing              8 of 25          1 of 52 (Y1)      0 of 52
workload, 64 bytes                11.43 Gb/s       11.78 Gb/s        11.78 Gb/s
random line-rate streams, slowest 9.95 Gb/s        10.02 Gb/s        10.02 Gb/s
random back-to-back, over 14,     42 of 4,318,     none              none
default seed                      at most 19
synthesized cells                 44,808           48,414            48,558
routed utilization                52.0% (run 18)   52.85% (run 24)   52.89% (run 25)
setup, slow corner, extracted     +0.273 ns        +0.196 ns         +0.180 ns
hold, fast corner, extracted      +0.052 ns        +0.071 ns         +0.055 ns
================================= ================ ================= =================

The bench figures come from the bench binary at each commit's RTL with the
bench of the commit named (the review run of ``7723315`` with its own bench,
before cases W1 to W12, X1 to X14 and Y1), the synthesis figures from
``make synth``, and the layout figures from the route stage's report on the
extracted wires (record 13), except run 18's, which come from sign-off. At
``765c1c3`` every run passes, the review run at seeds 1 to 10 and
``+test=two_pass_latency`` at seeds 1 to 12.

Several forms were run and not kept. A key hold after every beat that holds
a message's key, with an exception for a frame's last beat held at the pins,
met Z1 and Z2 (12 and 13 cycles) but cut T2 and T3 to 7.52 Gb/s. Holding a
frame's fourth beat until its program is known cut them to 8.26 Gb/s, and so
did holding the next frame's second beat while any lookup was in flight. A
fixed 12-byte lead past a message's end changed nothing. The random streams' last misses came from the
wait rule, which let a second beat in while the first was on its way.

The lead rules leave one case unbounded by reasoning: the next frame's
second beat, taken at once, can complete a section header while the walker
still has up to eight cycles of steps in its frame, which would step it two
cycles late. No bench stream reaches it. Bounding it without a rate loss
needs the key scanner to read a beat that waits at the pins before it is
taken, which is not built.

Case X4 of the review run (a core reset in each cycle around the early
result) failed at some seeds, on this RTL and on ``7723315``. The bench model
hashed a lost frame's keys with the settled ``HASH_SEED`` while a rewrite of
it was still pending after an earlier reset, and so forgot the wrong context
line. It now forgets the lines under both values, and X4 passes at every
seed tried.

Review case Z1, a frame of a one-section message and a six- to ten-section
message, leaves sections of the second message in the fourth beat 15 cycles
after it: the beat is taken before the program is known, and the second
message's lookup and application header come after the first message's
section. One of those cycles is the wait for the whole window in the cycle
that line 1 arrives. Reading line 1's field bytes from the capture in that
cycle met Z1 (commit ``a0db243``), but its layout (run 26) grew by about
1,200 cells to 53.3% utilization with hold at +0.020 ns, over the outline's
52% within a point, so the change was not kept and Z1 stays as a listed
miss.

Coverage and mutants were measured by the sign-off command's bench,
coverage and mutant checks on commit ``a0db243``, before review case Z2
joined the bench: 98.5% of lines, 97.5% of branches, 30 of 30 mutants and 17
of 20 in control logic. The three survivors are the application-header term
of the closing signal, with and without its message-end condition, and the
beat-on-the-bus term of the waiting walker's grant. Case Z2, written to
catch the second of them, found instead the case that the lead rules leave
unbounded: a frame of 4-byte sections whose second beat completes a section
header, behind a 64-byte frame of a one-section and a five-section message,
reaches 16 cycles. It stays in the review run as a listed miss, so the
whole sign-off runs cannot measure coverage and mutants.

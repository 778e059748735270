Walker budget, lookup and extractor slots
=========================================

Release 1.0 missed eight cases of ``+test=review``: two 64-byte rate cases
at 9.18 Gb/s and six latency cases of 15 to 26 cycles. The bench's random
streams, added beside them, missed in the same way (three line-rate streams
at 9.95 to 9.99 Gb/s, and back-to-back descriptors up to 19 cycles). Traces of
the walker, the aligner's lead and the ingress handshake gave five causes.

* A concatenated message ended in a cycle of its own after its last step,
  and an unkeyed message was skipped in a cycle after its header. A 64-byte
  frame of two messages needed eight walker cycles before any wait.
* The next frame's third beat, which holds a second message's key, was
  taken only on the last section step of the walker's frame, so the walker
  waited at the second application header. A beat that the ingress held for
  a free slot was still counted as owed, which delayed the next grant by a
  cycle.
* Inside a message the lead was a count of beats, so a beat of 4-byte
  sections behind three beats of them was stepped 20 or more cycles after
  its handshake (V1).
* The flow result came seven cycles after the key beat's handshake, because
  it waited for program line 1, which the application step does not read.
* With six extractor slots, a section of seven to nine fields cost the
  walker two cycles. A beat can complete four such headers, and the lead
  could not know it before the frame's program was read (T4, U1, V3).

The changes, in commits ``d9efc21`` to ``14d5537``:

* The step that reaches a message's end moves the walker to the next
  message's start, and an unkeyed message is skipped in its header step.
  Results of messages already passed leave the queue in any state, which a
  review case found necessary (a run of ten unkeyed messages filled the key
  queue, W11 and W12).
* The third beat of the next frame may come from the last message's
  application header, or its common header when keyed, and the owed beat is
  the ingress's real ready.
* Inside a message with a known program, the aligner takes a beat while the
  bytes ahead of the walker cost few enough walker cycles, counted from the
  end of a known payload skip (specification, Latency and throughput).
* The flow result leaves with line 0, six cycles after the key beat's
  handshake, and line 1 follows a cycle later.
* The extractor has eight slots, the plan's count, so that only a
  nine-field program takes a second extractor cycle.

Nine slots, tried first (``2a3f88a``), give the same bench figures, since
the bench's wide programs name seven or eight fields, but their layout (run
21) reached 53.3% utilization against the outline's 52% within a point.
Eight slots (run 22) give 52.7%, and with the kit's SRAM Liberty and the
route stage's report of record 13 (run 23, commit ``14d0367``) 52.8%, with
setup +0.170 ns at the slow corner and hold +0.057 ns at the fast one on the
extracted wires.

=================================== ================ =================
Figure                              ``7723315``      ``14d5537``
=================================== ================ =================
review T1, T2, T3 (Gb/s, bound 10)  10.02, 9.18,     10.02, 10.02,
                                    9.18             10.02
review T4, U1, U2 (cycles, 14)      17, 19, 15       11, 12, 11
review V1, V2, V3 (cycles, 14)      26, 15, 16       14, 12, 13
review cases failing                8 of 25          0 of 37
workload, 64 bytes                  11.43 Gb/s       11.78 Gb/s
latency run, worst                  12 cycles        13 cycles
two_pass_latency, directed part,    13 to 15         12 to 13
seeds 1 to 12
random line-rate streams, slowest   9.95 Gb/s        10.02 Gb/s
random back-to-back, over 14        42 of 4,318,     1 of 5,285,
(default seed)                      at most 19       at most 15
synthesized cells                   44,808           48,414
synthesized area                    1.866 mm2        1.899 mm2
routed utilization                  52.0% (run 18)   52.7% (run 22)
=================================== ================ =================

The bench figures come from the bench binary at each commit's RTL with the
bench of commit ``14d5537`` (the review run of ``7723315`` with its own
bench, before cases W1 to W12). The random back-to-back streams of
``14d5537`` still leave 0 to 5 descriptors of about 5,000 at 15 or 16
cycles at seeds 1 to 12 (none at seed 8). Each is a section header in
the second beat of a frame that the ingress takes at once behind a frame with
more than seven walker cycles of work left, such as further messages whose
keys came in its last beats. Holding that beat would delay the frame's
lookup and cost the 64-byte rate (a hold while any lookup was in flight cut
T2 and T3 to 8.26 Gb/s). Bounding it needs the key scanner to read a beat
that waits at the pins before the ingress takes it, so that the hold does
not delay the lookup. Two intermediate forms were run and not kept: holding
a frame's fourth beat until its program is known (T2 and T3 at 8.26 Gb/s),
and a fixed 12-byte lead where the bytes ahead pass the message's end (no
change in the misses).

The synthesis figures come from ``make synth``, and the utilization from
the routed layouts. Coverage and mutants were not measured, since the sign-off
command needs every run to pass.

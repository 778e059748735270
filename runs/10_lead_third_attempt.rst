Lead between frames in walker cycles
====================================

This third attempt was made from ``ec1f964`` beside the second one
(``09_two_pass_second_attempt.rst``), and was not adopted: the second gives
9.18 Gb/s on review cases T2 and T3, where this one gives 8.27, and a higher
workload rate. Its commit stays in the history on a merge that keeps none of
its changes.

The lead between frames of ``ec1f964`` left five cases of +test=review below
their bounds and +test=two_pass_latency above 14 cycles at seeds 4, 7, 8, 9
and 10. Three causes were found by tracing the aligner and walker cycle by
cycle.

* The aligner saw the end of the walker's frame only when the closing beat
  reached the beat bus, three cycles after its grant. A later frame's first
  beat came three cycles after the closing one, and in a 64-byte stream of
  eight walker cycles a frame the walker waited two cycles for the flow result
  in every other frame (T1).
* The third beat of a later frame came when three minimum advances were left.
  With two-pass sections that is five walker cycles (T4).
* A frame that followed an idle walker had its third beat one cycle after its
  key beat, so the walker's wait for the flow result added to the backlog of
  that beat's sections (T5, seeds 7 to 10). A key flag of the frame before also
  let beats granted in an idle gap escape the fourth-beat hold.

Commit ``23f7573`` takes a closing beat that waits on the pins under a grant
as the frame's end, makes the frame after a whole one the walker's frame on
its end step, counts the closing and ending distances in walker cycles (three
and two), and holds the third beat for its key when the walker has no other
frame to step during the lookup. Its commit message gives the derivation.

============================== ================ ================
Figure                         ``ec1f964``      ``23f7573``
============================== ================ ================
review T1, 64-byte rate        9.20 Gb/s        10.01 Gb/s
review T2, 64-byte rate        8.27 Gb/s        8.27 Gb/s
review T3, 64-byte rate        8.27 Gb/s        8.27 Gb/s
review T4, latency             17 cycles        15 cycles
review T5, latency             15 cycles        12 cycles
two_pass_latency, seeds 1-12   5 of 12 above 14 1 of 12 above 14
workload, 64 bytes             10.31 Gb/s       11.12 Gb/s
two_pass_rate, 64 bytes        10.00 Gb/s       10.00 Gb/s
latency run                    12 cycles        12 cycles
synthesized cells              44,403           45,036
synthesis estimate margin      +0.14 ns         +0.13 ns
worst slack, ideal clocks      -1.02 ns         -1.34 ns
============================== ================ ================

The bench figures come from the bench binary at each run's plusargs, and the
sign-off command's design and bench groups give 14 of 14 and 15 of 16 items.
The two-pass latency figures at seeds 1 to 12 were 14, 14, 14, 15, 14, 14,
15, 15, 17, 15, 14, 14 cycles before and 14, 14, 14, 15, 14, 14, 14, 14, 14,
14, 14, 13 after. The last three rows come from ``make synth``.

T2 and T3 are not fixed. Their second message's key is in the frame's third
beat, which waits for the walker to come within three cycles of the end of the
frame before, so the walker waits at the second application header. Treating
each message end as the frame end gave 10.00 Gb/s (826 cycles over 100
frames) for T2, and so did taking at once a beat that the key scanner knows
to hold a message header, but both let a later frame's beats in while whole
messages of the frame before remain, and neither was kept. T4 and seed 4 stay
at 15 cycles. Coverage and mutants were not run, and placement was not run.
A static timing run of both netlists without wires gives the walker's state
and offset paths within 0.02 ns of each other or better, so the lower worst
slack of synthesis comes from its fan-out wire estimate.

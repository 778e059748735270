Third beat held for the key, grants by the pin handshake
========================================================

After ``ec1f964`` the two-pass latency run still exceeded 14 cycles at seeds
4, 7, 8, 9 and 10 of 1 to 12. At seed 9 the worst frame is untagged and its
application header ends in the second beat, so the third beat completes four
4-byte section headers whose programs name 7 or 8 fields. The flow result
came seven cycles after the second beat's handshake and the four sections
then took two walker cycles each:

::

    10738  second beat taken, third granted (walker at the end of the frame before)
    10739  third beat taken
    10745  flow result
    10750  10752  10754  10756  descriptors 0 to 3 (11, 13, 15, 17 cycles)

A descriptor leaves four cycles after its step, so the last of four such
headers leaves 11 cycles after the result, 18 cycles after the second beat's
handshake. The third beat must therefore be taken no earlier than four cycles
after the second. The lead between frames cannot give this, since the walker
of the frame before may be anywhere when the new frame's key arrives.

Holding the third and fourth beats for the key costs three cycles within
each frame. With the grant path of ``ec1f964`` (the lead register, then
``s_axis_tready``, then the pin register) the next frame's first beat reached
the bus three cycles after the frame's last beat, so a stream that waited for
each frame's own key took nine cycles a frame, 9.18 Gb/s. The change
therefore also shortens the grant path:

* The aligner's lead decision goes straight into the ingress's registered
  ``s_axis_tready``, and the lead counts one owed beat instead of two.
* The ingress tells the aligner when it takes a beat with ``s_axis_tlast``
  (``take_last``), and the aligner closes the newest frame on it, a cycle
  before the beat reaches the bus.
* A frame's third and fourth beats wait until its second beat has been on
  the bus for two cycles (``key_age``), which replaces the fourth beat's hold.

The lead rules between frames are otherwise those of ``ec1f964``. The
change is commit ``3edba1d`` (last column below).

=============================== ============== =============== ================
Figure                          ``ec1f964``    hold only       hold, short path
=============================== ============== =============== ================
two_pass_latency, seeds 1-12    14 to 17       12 to 14        13 to 15
seeds above 14 cycles           4, 7, 8, 9, 10 none            10 (15 cycles)
two_pass_latency, bench seed    14 cycles      13 cycles       14 cycles
two_pass_rate, 64 bytes         10.00 Gb/s     9.28 Gb/s       10.00 Gb/s
workload, 64 bytes              10.31 Gb/s     9.46 Gb/s       11.43 Gb/s
latency run, line rate          10.01 Gb/s     9.18 Gb/s       10.00 Gb/s
latency run, back to back       8.17 cycles    8.99 cycles     7.66 cycles
latency run, worst latency      12 cycles      12 cycles       12 cycles
sign-off bench items            16 of 16       13 of 16        16 of 16
synthesized cells               44,403         44,493          45,026
registers                       9,091          9,094           9,091
area (um2)                      1,864,800      1,864,243       1,868,181
synthesis estimate, spare       0.14 ns        0.15 ns         0.11 ns
=============================== ============== =============== ================

The bench items and the default-seed figures come from the sign-off
command's design and bench groups, the seed figures from the bench run
directly with ``+test=two_pass_latency +seed=N``, and the last four rows
from ``make synth``. Coverage and mutants on ``3edba1d`` give 98.3% of
lines, 97.8% of branches and 29 of 30 mutants (19 of 20 control), against 30
of 30 on ``ec1f964``. The survivors are ``walk_closing`` stuck at 1 and bit
0 of the flow unit's read pointer. The first is probably masked because the
key hold now also delays a later frame's third beat. The parse unit test at
6 slots gives 10.38 Gb/s saturated, with at most 12 cycles.

Two intermediate forms were also run. The hold of one cycle with the early
close but the old grant path passed every seed (12 to 14 cycles), but the
latency run's line-rate stream carried 250 frames in 2,065 cycles, 9.997
Gb/s against its bound of 10.00, because each frame now spans six cycles on
the pins instead of three. Requiring the walker's progress for the next
frame's second beat as well cured seed 10 but cut every 64-byte stream to
8.8 to 8.9 Gb/s.

The remaining case at seed 10 is a second beat that completes a section
header. The next frame's first two beats are taken as soon as the walker's
frame is taken whole, here while the walker still waited for that frame's
flow result, and the walker then stepped all seven cycles of that frame's
two-pass sections before reaching the new header (15 cycles). A rule that
knew the walker's remaining work would need the program of the frame before,
which arrives only with its result.

The synthesis estimate's latest path now runs from the walker's skip
registers through the lead decision into ``s_axis_tready`` (0.11 ns spare).
The input path from ``s_axis_tvalid`` and ``s_axis_tlast`` into the ready
register has 2.7 ns of slack with ideal wires. Placement, clock tree and
routing were not run on this RTL. The parse unit test ties ``take_last``
low, so its streams do not use the early close.

The bound at any offered rate also depends on the programs. With an
application header short enough that the second beat completes one or two
two-pass section headers ahead of the third beat's four, the third beat would
have to wait six to eight cycles after the second beat's handshake instead of
four. The bench's programs did not produce this case at seeds 1 to 12.

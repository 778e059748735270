Two-pass sections and the lead between frames
=============================================

With 6 slots, a section whose program names 7 to 9 fields takes the
extractor's second cycle. The extractor refused such a section in its first
cycle, so the walker stalled on every one of them, also before the frame's
end-of-frame record and the next frame's first steps. The aligner capped the
next frame's beats by whether the last section had been refused, which is
known only after the frame's first two-pass section. A two-pass frame that
followed a one-pass frame therefore had all its beats in the aligner before
its program was known, and in a saturated stream its last sections left 17
to 19 cycles after their beats. The bench runs +test=two_pass_rate and
+test=two_pass_latency measure both costs at the top level.

The fix has three parts, in commit ``ec1f964``:

* The extractor takes a two-pass section with its first pass and reads the
  walker's window and program registers again for the second pass, which it
  packs straight into the descriptor. The walker keeps those registers for
  that cycle and waits only when its next step is a section or application
  header. A two-pass descriptor leaves as early as a one-pass one.
* Between frames, the aligner grants a later frame's first two beats at once,
  its third when the walker is within three minimum advances of its message
  end and its fourth on the walker's last step. These follow the walker and
  need no program.
* A frame's fourth beat waits for the cycle after its second beat, which
  holds the key, is on the bus, so the flow result is ready before the
  walker reaches the fourth beat's sections.

A lead that treated every unknown program as slow, or that held the fourth
beat until the frame's own result, cut the workload to 8.3 to 9.2 Gb/s and
was not kept. Without the second part, the two-pass latency run reached 16
to 17 cycles.

=============================== ================ ================
Figure                          ``0ce0c72``      ``ec1f964``
=============================== ================ ================
two_pass_rate, 64 bytes         8.03 Gb/s        10.00 Gb/s
two_pass_latency                17 cycles        14 cycles
workload, 64 bytes              11.59 Gb/s       10.31 Gb/s
latency run                     13 cycles        12 cycles
parse unit, 6 slots, line rate  7.99, 7.58 Gb/s  9.78, 9.65 Gb/s
parse unit, 6 slots, saturated  19 cycles        14 cycles
parse unit, 8 slots, saturated  11.47 Gb/s, 14   10.26 Gb/s, 12
synthesized cells               44,504           44,403
registers                       9,161            9,091
placed cells                    55,947           56,579
placement worst setup slack     +0.16 ns         +0.16 ns
=============================== ================ ================

The bench figures come from the sign-off command's design and bench groups
(16 of 16 items on ``ec1f964``), the unit figures from the parse unit test
at ``SLOTS`` 6 and 8, and the last four rows from ``make synth`` and ``make
place``. Coverage and mutants on ``ec1f964`` give 98.3% of lines, 97.8% of
branches and 30 of 30 mutants. The worst placed path is the flow table read
into its capture register before the change and the walker's byte select
after it, both at +0.16 ns. The second pass adds a path from the walker's
program line through the slot selects and the field placement into the
descriptor register. It is the worst path of synthesis, at -1.02 ns with
ideal clocks and before repair (the base's worst was -0.90 ns, on other
paths), and placement repaired it. Clock tree, routing and sign-off timing
were not run on this RTL.

The two-pass latency run passes at the bench's seed only. Over seeds 2 to 9
it gives 14, 14, 15, 14, 14, 15, 15 and 17 cycles, against 17, 16, 17, 17,
17, 18, 17 and 18 before the change. The 17 comes from a frame whose third
beat holds four 4-byte two-pass section headers. Its flow result arrives
seven cycles after its second beat, so that third beat would need the hold
of the fourth. Holding it cut both 64-byte rates to 9.67 Gb/s without curing
the case, because the frame's first beats were granted during the final
payload skip of the frame before, whose last beat was not yet on the bus, so
the aligner counted them as that frame's beats.

The workload and the two-pass stream now sit close to 10 Gb/s, because
the third and fourth beats of a later frame wait for the walker. The parse
unit test's line-rate streams hold C-plane frames of up to ten walker cycles,
above the 8.26 cycles of the line rate, and stay below 10 Gb/s.

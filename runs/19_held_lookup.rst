Lookup at the pins and the next frame's second beat
===================================================

Record 16 left review case Z2 at 16 cycles. The next frame's second beat,
which holds its key and can complete a section header, was taken at once
because holding it would have delayed its flow lookup and the 64-byte rate
(review T1 to T3). Z5 (15 cycles) and the second cause of Z3 (9.19 Gb/s)
came from the same tie between a beat's handshake and its lookup.

The source must hold a beat until it is taken, so the pin register shows a
waiting beat. The key scanner now sends the first message of a waiting beat
to the flow unit when the key queue is empty (commit ``281333b``). The flow
table, program and context are read as usual, but the result is held from
the walker and the context write-back stays in the context's pin register
until the beat is taken (``f5f856f``). The lookup is dropped, and its result
leaves the queue unseen, while ``CONTROL.enable`` is 0, on any register or
memory write of the register port, on a flow context read, and in a core
reset. Since nothing enters the flow unit behind the held message, its
context read stays valid until the handshake.

With the lookup free of the handshake, the next frame's second beat waits at
the pins until the walker is near its frame's end (``f563279``): at most
eight minimum advances left in its last message, four where the program has
a payload rule, or 8 bytes after a last keyed common header whose program is
not yet known. A second beat without a keyed message's key is taken as soon
as it is seen waiting (``ef523aa``), and the key's age for the third and
fourth beats counts from the early lookup. The aligner also applies the
second beat's rule in the cycle in which the walker's last beat is on the bus,
where it used to take the next frame's second beat under its own frame's
rules (the one Z2 frame left at 15 cycles in the first form).

Three review cases were added: H1 clears enable and rewrites the flow's entry
and context while the key beat waits, H2 resets the core then and reads the
flow's context back unchanged, and H3 holds a key beat of the flow whose
write-back the frame ahead has in flight, for eCPRI and RoE. The key beat is
kept waiting by a frame ahead whose fields read window bytes 29 to 31 and a
full descriptor FIFO. With the write-back not held, H2 fails at every delay.
H1 then still passes, because the bench accepts either value of a line
written after a frame's first beat.

Results
-------

Bench runs at the main branch's ``2df37d4`` and at this change (``0623596``),
built with Verilator from the project's bench:

================================= ================ ================
Figure                            ``2df37d4``      this change
================================= ================ ================
review Z2, Z5 (cycles, 14)        16, 15           14, 14
review Z6, two forms (cycles, 14) 15, 15           13, 12
review Z3 (Gb/s, 10)              9.19             9.52
review T1, T2, T3 (Gb/s, 10)      10.02 each       10.03, 10.02,
                                                   10.02
review Z1, Z4, Z8 (cycles, 14)    14, 21, 16       14, 21, 16
review cases failing, seeds 1-5   Z2 to Z6, Z8     Z3, Z4, Z8
workload, 64 bytes                11.78 Gb/s       11.70 Gb/s
random line-rate streams, slowest 10.02 Gb/s       10.00 Gb/s
two-pass latency, seeds 1-12      11 or 12         11, 12 at seed 8
latency run, worst                11               11
================================= ================ ================

Every other figure of the review run is unchanged, and the other eleven
design runs pass, as before. The workload and the slowest random stream lose
a little rate where a second beat now waits for the walker, and stay at or
above 10 Gb/s.

Z3 keeps its first cause (an unkeyed message's skip into a beat that the
walker has not reached) and part of its second: the fourth beat's key is now
looked up while that beat waits, but the beat reaches the pins only after the
third is taken. A trace of the final RTL shows the 64-byte frames at 8 or 9
walker cycles: a second common-header cycle after each unkeyed skip, and
behind an unkeyed first message one cycle of wait at the application header. Taking the third and fourth beats at once while no key had
been seen in the frame was tried and changed nothing (9.52 Gb/s), so it was
not kept.

Synthesis and layout
--------------------

``make synth`` and ``make route`` ran in build folders of their own at four
threads. The timing figures at trial synthesis are from the timer on the
synthesized netlist at the slow corner with ideal wires, read as
``flow/setup.tcl`` reads it:

================================= ================ ================
Figure                            ``2df37d4``      this change
================================= ================ ================
synthesized cells                 48,187           48,468
synthesized area                  1,895,661 um2    1,899,381 um2
synthesis estimate, clk           +0.12 ns         +0.12 ns
trial synthesis, worst setup      +0.66 ns         +0.66 ns
placed cells (no fill)            62,815           64,337
cell area                         1.0833 mm2       1.0944 mm2
routed utilization                52.99%           53.26%
setup, slow corner, extracted     +0.169 ns        +0.098 ns
hold, fast corner, extracted      +0.059 ns        +0.019 ns
================================= ================ ================

The base layout was rebuilt from ``2df37d4`` and gave run 28's figures
exactly. The new registers' worst setup slacks at trial synthesis are
+2.24 ns (``u_ingress.ready``), +3.20 ns (``u_aligner.key_age``), +3.21 ns
(``u_key_scanner.key_early``), +3.36 ns (``early_out``), +4.10 ns
(``u_flow_unit.voided``) and +5.36 ns (``held``), and the context's pin
registers go from +2.20 to +2.32 ns (address) and +3.10 to +2.53 ns (data).
The routed worst path stays the walker's offset loop from the aligner's read
pointer::

    u_walker.offset[8]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    9.303    9.205    0.098 (MET)
    u_walker.offset[4]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    9.309    9.201    0.108 (MET)

The change adds 3,720 um2 at synthesis, but 11,100 um2 of cells at the
layout, where timing repair adds about 700 more ``inv_1`` and 150 more
``buf_1`` around the walker. Its outline check fails::

    cells 64337, 1.0944 mm2; macros 1.0892 mm2; fill cells 130915 left out
    utilization 53.26%, target 52.0% within 1.0 points
    FAIL outline: utilization 53.26%

A smaller form was laid out beside it (run 30, not kept): the near condition
registered a cycle late and the result queue's head not held for an early
entry, since the walker cannot reach that message before its beat is taken.
Its bench figures equal this change's but for Z2 at 13 cycles, U2 at 10 and
T1 at 10.02 Gb/s, and its netlist is smaller (48,320 cells, 1,898,332 um2),
yet its layout is larger, 64,380 cells at 53.38%, with setup at +0.167 ns and
hold at +0.053 ns. The layout's growth over run 28 is therefore mostly timing
repair that follows placement, not the added logic, and a few hundred cells
more or less do not decide whether it fits.

Open items
----------

The change meets Z2, Z5 and Z6 and keeps T1 to T3, but its layout is 0.26
points over the outline's bound, so it cannot land before area is found
elsewhere (record 16 counts 13,490 um2 of tie cells, one for each tied SRAM
pin). The architecture change has not had the plan's review. Sign-off's
crossings, equivalence, gate-level and coverage checks were not run on it,
because they read the flow's default build folder, and only its design check
was (14 of 14 items). The review run still fails Z3, Z4 and Z8 as listed
misses.

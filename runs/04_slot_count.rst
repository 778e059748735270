Extractor slot count
====================

The extractor's slot count is the design's sizing parameter (6 to 10 slots,
8 in the plan). It was set from a trial synthesis of the whole block at each
end of its range and at the plan's value, on the RTL of commit ``6be896d``,
with the project's synthesis script at the slow corner.

===== ================= ========== ============ ===============================
Slots Synthesized cells Registers  Area mm2     Clock estimate
===== ================= ========== ============ ===============================
6     44,470            not read   1.867        met, layout estimate
8     46,159            9,203      1.884        met, 0.13 ns to spare
10    48,410            not read   1.903        met, layout estimate
===== ================= ========== ============ ===============================

Each slot costs about 1,000 cells (a 32-byte field select of 24 bits and its
shift into the packer). At 8 slots the placed layout of the first routed run
held 61,019 cells, about 1.32 times the synthesized count, so 6 slots give
about 58,700 placed cells. Every choice is far above the plan's 31,000 placed
cells, and 6 slots come nearest, so the block is built with 6 slots.

The plan's cell estimate was low for three units, each measured alone at the
slow corner: the walker (13,022 cells), the extractor (7,523 at 8 slots) and
the aligner (6,354). Their byte selects over the 32-byte window and the wide
register banks of the aligner, the result queue (four entries of two program
lines) and the descriptor FIFO make up most of the difference. Nothing was
removed or added to move the count.

With 6 slots a section whose program names 7 to 9 fields takes the
extractor's second cycle, and the walker holds the ingress back while the
extractor has that extra work. The top-level latency run gave the same
figures at 6 and 8 slots (worst case 13 cycles, nine-field program 12), and
the workload run 11.59 Gb/s at both, on the RTL of commit ``af32ec5``.

Two costs of 6 slots were seen only in the parse unit test, and stand as
known weaknesses. Sections of 7- and 8-field programs now take two extractor
cycles, so a stream of such frames runs at 7.6 to 8.0 Gb/s at 64 bytes
(9.3 and 8.9 Gb/s before the ingress hold). In the unit test's saturated run,
which sends frames faster than the line rate, a two-pass frame that follows a
one-pass frame reaches 19 cycles of latency, because the next frame's beats
enter before its program is known. Treating an unknown program as slow cut
the workload to 9.2 Gb/s, so it was not adopted. The top-level bench's
programs name at most 6 fields except its nine-field latency case, so it
does not exercise these two cases.

Late line 1 in the step need
============================

Review case Z1 left sections of a frame's second message 15 cycles after
their beat on the release 1.1 RTL (record 14). When a result's line 1 came a
cycle after line 0, the first section step in the next cycle waited for the
whole 32-byte window, because the bytes that line 1's fields read were known
only from the capture register. The frame's last beat was still held, so the
step came a cycle late.

Commit ``a0db243`` decoded line 1's fields from the capture in that cycle and
met Z1, but the decode sat inside the walker's one-cycle step and its layout
grew to 53.3% (run 26). The walker now decodes a late line 1 at the program
macros' outputs in the result's own cycle, through the same selection that
serves an early line 1, and loads the bytes with the rest of the section need
at the application step. The step no longer has a special case for the cycle
after a late line 1, and the window mux of the old need logic is gone.

The bench at this RTL passes every run but ``+test=review``, where Z2 still
fails (16 cycles) and Z1 now reaches 14 cycles, at seeds 1 to 10.
``+test=two_pass_latency`` passes at seeds 1 to 12 (11 or 12 cycles). The
layout (run 28) was built by ``make route route-report`` in a build folder of
its own; its outline check reads 52.99% against 52% within a point.

================================= ================ ================
Figure                            ``765c1c3``      this change
                                  (run 25)         (run 28)
================================= ================ ================
review Z1, Z2 (cycles, 14)        15, 16           14, 16
synthesized cells                 48,558           48,187
synthesized area                  1,900,349 um2    1,895,661 um2
placed cells (no fill)            63,025           62,815
routed utilization                52.89%           52.99%
setup, slow corner, extracted     +0.180 ns        +0.169 ns
hold, fast corner, extracted      +0.055 ns        +0.059 ns
================================= ================ ================

The new path starts at the program macros' read data and ends at the
walker's section need (``u_walker.need_sect``), which the route stage's
repair left at +0.27 ns on its own extraction. Its timing repair added about
3,700 um2 of cells over the smaller synthesized netlist, which takes the
layout to within 0.01 points of the outline's upper bound. Any later growth of
the logic will need area found elsewhere.

Review case Z2
--------------

A trace of Z2 on this RTL shows the cause of its 16 cycles. The first frame
of each pair takes eleven walker cycles (the common and application headers
of both messages, six sections and the frame end), and the next frame's
second beat, which holds its key and its first section header, is taken at
once, eight walker cycles before that frame's end. Its first section is
stepped three cycles after the end (the common and application headers
first), eleven cycles after the beat's handshake where the bound allows ten.
A handshake ``h`` of that beat meets both the bound and the rate only inside a
window of four cycles, from seven to four cycles before the end of the
walker's frame: earlier, the section is late, and later, the flow result (six
cycles after ``h``) is not there when the walker reaches the application
header. The window is known only once the walker holds the program of its
frame's last message, which in Z2 comes in the window's second cycle,
but in frames of a short last message (review T1 to T3) it comes after the
window has closed.

Holding the next frame's second beat until the walker closes its frame, as
the third beat is held, was run on this RTL and not kept: T1 fell to
9.18 Gb/s and T2 and T3 to 9.71 Gb/s, and Z2 stayed at 16 cycles, now on the
third beat's sections, which wait for the later lookup. A lookup started from
a beat held at the pins (specification, Latency and throughput) helps only
where the beat is held for the six cycles of a lookup, so the ingress would
also need a bound on the walker's remaining cycles before the last message's
program is known, for example from the message lengths that the key scanner
reads six cycles earlier. None of this is built.

The layout's spare area is small for such logic. Of the 14,636 cells that
the layout adds to the synthesized netlist, 5,771 are timing repair's
rebuffering cells (4,632 of them ``buf_1``), and 1,858 are tie cells, one
for each tied SRAM pin (13,490 um2, a third of a point of utilization).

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

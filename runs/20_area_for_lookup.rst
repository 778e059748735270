Area for the lookup at the pins
===============================

The lookup at the pins (record 19) laid out at 53.26% and the payload skip
of record 18 at 53.34%, both over the outline's bound of 53%, on a base at
52.99%. Both records found that the growth comes from timing repair after
placement more than from the added logic, and record 16 counts where the
base's own added cells go: 1,858 tie cells, one for each tied SRAM pin
(13,490 um2), and 11,088 rebuffering cells (85,304 um2).

Two changes to the flow recover area without touching the margins of the
repairs.

* Design repair gives every tied SRAM pin a tie cell of its own (the
  router's message counts 1,858). The pins of one macro now share a tie cell
  in runs of up to eight neighbouring pins of the same level, which the
  library's default fanout of eight allows, and the shared nets are marked
  so that later repairs leave them whole. 1,618 tie cells go, and 236 drive
  the macros' tied pins.
* After the last setup repair on global routes, timing repair gives the
  slack of paths that meet their margin back as smaller cells
  (``repair_timing -recover_power 100``), then setup and hold are repaired
  once more to their margins before detailed routing.

Runs
----

Each run is a whole flow in a build folder of its own, with the figures of
the route stage's report on sign-off's extraction and of the outline check.

=== ========================================= ====== ======== ======= ======= =======
Run RTL and flow                              Cells  Cell mm2 Util    Setup   Hold
=== ========================================= ====== ======== ======= ======= =======
28  base                                      62,815 1.0833   52.99%  +0.169  +0.059
33  lookup and payload skip                   65,398 1.1133   53.72%  -0.169  +0.076
34  base, shared ties                         62,261 1.0838   53.00%  +0.220  +0.069
35  base, shared ties, recovery               62,076 1.0706   52.68%  +0.118  +0.060
36  lookup, shared ties, recovery             62,104 1.0740   52.76%  +0.097  +0.060
37  lookup and skip, shared ties, recovery    64,837 1.1015   53.43%  -0.097  +0.059
38  lookup, register port fix, both           62,147 1.0758   52.80%  +0.119  +0.048
=== ========================================= ====== ======== ======= ======= =======

Sharing the ties alone (run 34) removed 554 cells but no area: the 11,700 um2
of tie cells that went came back as timing repair's cells, whose sum moves by
a few tenths of a point between runs that differ in little. The recovery
after routing (run 35) took 13,200 um2 off the same layout, 0.32 points, and
spent 0.10 ns of its worst slack, which is still the walker's offset loop.
Run 35 also left six antenna faults in the router's own check, which its
antenna repair had cleared on the other runs; it was not routed again.

With both, the lookup at the pins fits (run 36) with +0.097 ns of setup. The
lookup and the payload skip together do not (run 37): 53.43%, and setup
misses by 0.097 ns from the aligner's entries to the walker's
``select_chain``, where without the flow's changes (run 33) they missed by
0.169 ns at 53.72%. The payload skip of record 18 is therefore not taken.

Run 38 is the lookup with the register port's fix for a write cut by its
reset. Its outline check passes::

    cells 62147, 1.0758 mm2; macros 1.0892 mm2; fill cells 132682 left out
    utilization 52.80%, target 52.0% within 1.0 points
    PASS outline

Not checked
-----------

The tie sharing holds a tie cell to eight loads by the library's default
fanout and not by a rule of the kit's ESD guidance, which was not read. Runs
33 to 38 had no sign-off checks. The fix of review case P1 followed, and
its layout, run 39, is the main line's, with its checks in record 21.

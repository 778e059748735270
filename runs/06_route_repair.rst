Repair on extracted wires after routing
=======================================

The final layout of run 8 left five pins over their 300 fF load limit in
sign-off, all on nets that timing repair had made before detailed routing.
Repair before routing keeps 20% of each load limit in hand on estimated
wires, and detailed routing added more than that on these nets. Raising the
margin to 40% in run 9 cleared them but broke a slew limit and setup.

Run 10 keeps the margins of run 8 and adds a repair after detailed routing.
It extracts the routed wires with the kit's rules, repairs timing, slew and
load on them, routes the changed nets again and keeps a round only where it
gains. Both runs start from the same RTL and floorplan (core 2,307.84 by
1,776.60 um).

============================== ============== ==============
Figure                         Run 8          Run 10
============================== ============== ==============
setup slack, func slow         +0.131 ns      +0.131 ns
hold slack, func fast          +0.054 ns      +0.076 ns
pins over the load limit       5 (333.9 fF)   1 (303.8 fF)
placed cells                   58,746         58,754
utilization                    52.0%          52.0%
clock latency, skew            n/a            1.82 ns, 0.27 ns
router violations              0              0
============================== ============== ==============

The repair's own extraction read setup +0.21 ns and hold +0.10 ns, and no
pin over a limit but the SRAM data outputs, whose limits it cannot meet and
which sign-off passes. The pin left over in sign-off is
``rebuffer18962/X`` at 303.8 fF. Sign-off extracts the slow corner with 1.12
times the capacitance of the rules, which the router's extraction does not
apply, so a net that the repair reads at 272 fF or more can still fail. It
is the one electrical item still open on the routed layout.

Sign-off's groups run were placement, macros, grid, routing, antenna,
electrical, clocks, sdc, constrained, exceptions, slack and structure. DRC,
LVS, IR drop, power and the simulations were not run again on run 10.

Run 11
------

Run 11 is the first layout with the supply straps at their planned places
(TopMetal1 VDD at x 25 + 60k um and VSS 30 um east of it, each macro's first
Metal5 VDD strap 5 um from its pin edge) together with the repair after
routing. Every check of the same groups passed but for the two rows of
``signoff/pending`` that no longer match a failure:

::

    fail pending/capacitance/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
    fail pending/capacitance/shift/slow_1p08V_125C: nothing fails under the pending row ...: remove the row

============================== ==============
Figure                         Run 11
============================== ==============
setup slack, func slow         +0.186 ns
hold slack, func fast          +0.068 ns
pins over a limit              0
placed cells                   58,411
utilization                    52.0%
clock latency, skew            1.77 ns, 0.19 ns
router violations              0
grid                           pass
============================== ==============

The run was made in a folder of its own from the committed flow. ``make gds
equiv check`` then built the same layout in ``build/flow`` (the same design
area, 2,132,437 um2, in the router's report), proved its placed netlist equal
to the RTL and passed the floorplan and scan check.

Estimates from the extraction rules, and margins for repair
===========================================================

The second routed layout missed setup by 0.090 ns at the slow corner, where
the router's own estimate after global routing had read +0.08 ns. Its wire
values came from the platform's fitted resistance and capacitance per
micrometre. The layout stages now read the kit's extraction rules, the same
that sign-off extracts with, into the router's estimates, and the repairs aim
0.1 ns past the clock and keep a fifth of each slew and load limit in hand.

Each run below is a whole pass from synthesis to GDS of the RTL as it stood,
judged by sign-off's timing, electrical and layout groups.

======================= ============== ============== ============== ==============
Figure                  Run 2          Run 3          Run 4          Run 5
======================= ============== ============== ============== ==============
wire estimates          fitted values  extraction     extraction     extraction
setup aim, load margin  0 ns, none     0.1 ns, none   0.1 ns, 20%    0.1 ns, 20%
bus repeaters           no             no             no             yes
flow's setup estimate   +0.08 ns       -0.01 ns       +0.12 ns       +0.01 ns
setup, func slow        -0.090 ns      -0.006 ns      +0.239 ns      +0.109 ns
hold, func fast         +0.064 ns      +0.046 ns      +0.042 ns      +0.044 ns
electrical              pass           fail (4 pins)  fail (5 pins)  fail (1 pin)
placed cells            61,019         60,889         60,624         59,959
clock latency, skew     1.63, 0.31 ns  1.66, 0.34 ns  1.62, 0.26 ns  1.70, 0.40 ns
utilization             50.7%          50.5%          50.7%          50.7%
router violations       0              0              0              0
======================= ============== ============== ============== ==============

The RTL changed between runs (the walker and the flow unit were being
finished), so the figures compare flows only roughly. With the extraction
rules the flow's estimate after routing came within 0.01 ns of sign-off in
run 3.

Runs 3 and 4 failed only on electrical limits, all of them on the crossing
bus between its two stages:

::

    capacitance  rebuffer2690/X   414.8 fF (at most 300)
    slew         u_crossing_bus.stage2_data[81]$_DFF_P_/D   2.755 ns (at most 2.507)

Each bit's wire from stage 1 in the frame band to stage 2 in the parse band is
about 900 um. Timing repair had put an sg13g2_buf_1 at its start, and the
margins for the repair of loads did not reach it, because the load that
detailed routing gave it was well above the estimate. Run 5 places one
sg13g2_buf_4 repeater on each of the 272 bits in the channel beside the
middle rows, as the channel's partial blockage intends, and keeps them out of
repair's reach.

Run 5 passed every check of the groups but one pin:

::

    slew  u_flow_unit.u_program0.u_macro/A_DIN[44]  0.613 ns (at most 0.595)

The write data of the register port reaches format program 0 and the flow
table on one net, from the north row to the middle-upper row, about 780 um.
The slew margin of the repair of loads went from 20% to 30% of the limit for
the next run.

Run 6, with the slow margin at 30%, passed every check of the groups that were
run: placement, macros, grid, routing, antenna, electrical, clocks, sdc,
constrained, exceptions and slack.

============================= ==============
Figure                        Run 6
============================= ==============
setup slack, func slow        +0.230 ns
hold slack, func fast         +0.032 ns
placed cells                  57,994
utilization                   50.6%
core                          2,337.60 x 1,799.28 um
clock latency, skew           1.63 ns, 0.23 ns
clock slew                    79 ps
port skew                     0.10 ns
wire length                   5.98 m
router violations             0
============================= ==============

The synthesized netlist, with its flops counted as scan flops, held
0.913 mm2 of cells, and the routed layout 1.041 mm2, a growth of 1.14 where
the floorplan had allowed 1.20. The utilization therefore ended 1.4 points
under the 52% of the plan.

First routed layout
===================

The first run through clock tree, routing and GDS, judged by sign-off's
timing, electrical and layout groups (placement, macros, grid, routing,
antenna). It decided how the SRAM clock pins join the tree, and it left one
miss: setup at the slow corner.

Clock tree
----------

Three ways of building the tree were tried on one placement:

=============================================== ============ ============ ============
Tree                                            Sink spread  Setup WNS    Hold cells
=============================================== ============ ============ ============
trunk up the channel, a tree per clock gate     0.65-2.82 ns -0.11 ns     2,650
one tree from the pin, SRAMs on their own tree  1.01-1.88 ns +0.66 ns     403
one tree, SRAMs on the nearest ungated leaf     1.69-1.91 ns +0.10 ns     897
one tree, SRAMs one level above that leaf       1.59-1.94 ns +0.17 ns     620
=============================================== ============ ============ ============

Spreads are at the slow corner on placement estimates, over every register
and SRAM clock pin of ``clk``. Separate trees behind the clock gates were not
balanced against each other. The tree builder's own macro tree clocked the
SRAMs 0.7 ns before their registers, which helps the reads and hold but
breaks the 0.6 ns skew limit. Hanging each SRAM clock pin on the branch above
the nearest ungated leaf of its own clock keeps the spread at 0.35 ns and
clocks the macros about 0.3 ns early, and was kept. A first version took the
leaf that clocks the capture registers, which for the flow unit lies behind a
clock gate, so the macros' clocks would have been gated; it also once chose a
``cfg_clk`` leaf. The script now follows each leaf to its clock pin and
refuses a gated one.

Sign-off
--------

========================== ============= ===========================================
Check                      First attempt Second attempt
========================== ============= ===========================================
placement                  fail          pass (regions dropped after placement)
electrical                 fail          pass (fanout room, repair of loads)
grid, macros, antenna      pass          pass
routing                    pass          pass, 0 router violations
clocks, sdc, constrained   pass          pass
slack                      -0.028 ns     -0.090 ns setup, +0.064 ns hold
========================== ============= ===========================================

The first attempt failed placement on 45 repair buffers that had joined the
capture-register regions but stood outside them, and electrical on five clock
leaves with 10 or 11 loads (the SRAM pins had been added to full leaves) and
three buffers over 300 fF on the crossing bus's 890 um stage-to-stage wire.

Figures of the second attempt:

============================= ==========
Figure                        Value
============================= ==========
placed cells                  61,019
utilization                   50.7%
core                          2,358.24 x 1,814.40 um
clock latency (clk, slow)     1.63 ns
clock skew                    0.31 ns
setup slack, func slow        -0.090 ns
setup slack, func typical     +2.21 ns
hold slack, func fast         +0.064 ns
wire length                   6.30 m
router violations             0
============================= ==========

The setup miss is in the walker's one-cycle loop (20 endpoints, -0.605 ns in
all):

::

    u_walker.select_len[106]$_DFF_P_/Q  ->  u_walker.sec_pending$_DFFE_PP_/D   -0.090 ns

The router's own estimate after global routing read +0.08 ns, so its wire
model was 0.17 ns kinder than extraction. The next run reads the extraction
rules that sign-off uses into the router's estimates.

Not run: power, IR drop, DRC, LVS, gate-level simulation, equivalence of the
routed netlist and crossings, which need the whole sign-off run.

First whole sign-off run, and the resized outline
=================================================

Run A is the first whole run of the sign-off command, in both modes, on the
routed layout of run 6 (RTL of commit ``fbe4091``, flow of ``9de573f``). It
decided two RTL and flow changes and one open item. Run B is the layout that
followed them, made by ``make gds`` from commit ``bb18667``, and run C the
layout of the next flow change, made the same way from the flow that is now
committed. Run C is the final layout of this record.

Run A
-----

Every check passed but two:

::

    FAIL  structure    5 of 6 items passed
            fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output":
            m_axis_tuser[12], m_axis_tuser[13], m_axis_tuser[14], m_axis_tuser[15]
    FAIL  gatesim      22 of 24 items passed
            fail synth/test=reset_both: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
            ERROR 743333.217 ns, cycle 91341: cfg_error for  read of 0x01
            fail final/test=reset_both: (the same)
    PASS  lvs          12 of 12 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed

The four ``m_axis_tuser`` bits are zero by the specification and are now
listed as constant outputs with that reason.

The gate-level failure was traced by probing the command's own compile of
the synthesized netlist. Once ``test_mode`` rises in the run's capture-mode
case, the net of cell ``_035991_`` (a NAND of ``test_mode`` and ``rst_n``)
kept its old value 1 while both inputs read 1, so the core's reset select
read "in reset" and the register port answered with ``cfg_error``. The same
netlist in a small bench of its own compiled the same way gave the right
value, the RTL passes the run from random starts, and the command's rtl check
proves the routed netlist equal to the RTL. The same bench run passes on both
netlists in the team's four-state simulator. The item stands in
``signoff/pending`` as a fault of the two-state compile, and ``make
check-netlist-reset`` runs the bench's reset run on both netlists in its
place. A netlist with the core reset pin tied low fails that check.

The project's own checks on the same layout gave a second finding. The
four-state reset check (``make check-reset``) showed ``s_axis_tready`` and
``m_axis_tvalid`` unknown 6 and 10 cycles after both resets ended, because
the register port's request register took no reset and, from an unknown
start, launched a core access with unknown address and data. The request now
clears with ``cfg_rst_n`` (commit ``00f9d24``), and the address, write and data
registers still take no reset, so the review's case R8 stays fixed.

Run A's utilization was 50.65% against 52%, because the cell area grew by
1.14 from the synthesized netlist (with scan flops counted) to the routed
layout where the floorplan had allowed 1.20. The growth factor is now 1.14.

Runs B and C
------------

Sign-off's timing, electrical, clocks, placement, routing and antenna groups
were run on B and C, not the whole command. On B the electrical group failed
on two crossing-bus stage-1 flops:

::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
    u_crossing_bus.stage1_data[218]$_DFF_P_/Q 343.4 fF (at most 300),
    u_crossing_bus.stage1_data[25]$_DFF_P_/Q 332.2 fF (at most 300)

Each stage-1 flop drives its wire across the middle-lower row to its
repeater. Stage 1 now uses sg13g2_sdfrbpq_2, whose output allows 600 fF, and
those nets cleared in run C. Five other pins stayed over in run C, all on
nets of timing repair:

::

    fail capacitance/func/slow_1p08V_125C: 5 pins over; worst rebuffer5953/X
    333.9 fF (at most 300), _050823_/Y 324.3 fF (at most 300)

A run D raised the load margin of repair from 20% to 40% on the same
flow. It cleared those pins but left one net unbuffered (3.84 ns of slew
against 2.51) and a setup miss of 0.20 ns, so it was not kept. The five
pins stand in ``signoff/pending``, and the fix planned is a repair stage on
the routed database.

======================================== ============== ==============
Figure                                   Run A          Run C
======================================== ============== ==============
core, um                                 2,337.60 x     2,307.84 x
                                         1,799.28       1,776.60
utilization (own check)                  50.65%         51.99%
outline (own check)                      1.294 to 1     1.294 to 1
placed cells (sign-off)                  57,994         58,746
setup slack, func slow                   +0.230 ns      +0.131 ns
hold slack, func fast                    +0.032 ns      +0.054 ns
clk insertion, slow (own check)          1.774 ns       1.985 ns
clk skew, slow (own check)               0.305 ns       0.444 ns
router violations, antenna               0, 0           0, 0
electrical                               pass           5 pins over
static IR drop, VDD and VSS              0.13%, 0.09%   not run
DRC and LVS                              0, clean       not run
power, workload run                      59.8 mW        not run
scan chains (own check)                  8, pass        8, pass
four-state reset check                   fail           pass
bench reset run on both netlists         not run        pass
======================================== ============== ==============

Run C's chains hold 1,297 flops each on chains 0 to 5, 1,296 on chain 6 (all
on ``clk``) and 83 on chain 7 (``cfg_clk``), and each flushed a walking one
out after exactly its traced length. The IR figures of run A are taken with
the grid fed over every TopMetal1 strap. Run A's DRC, with the kit's main
and extra rules, took 99 minutes and found no marker. Its record check
failed because no whole run has written ``runs/signoff.csv`` yet.

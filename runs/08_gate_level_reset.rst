Gate-level reset run in capture mode
====================================

The sign-off command's gate-level check runs every bench run on the
synthesized and the routed netlist. On both netlists of run A and of run 11,
``+test=reset_both`` fails in its last case, both resets in capture mode. Once
``test_mode`` rises, register reads are answered with ``cfg_error`` and the
queued frames never drain, as if the core were held in reset. The same bench
run passes on the RTL from every start state, the command's rtl check proves
the routed netlist equal to the RTL, and the project's four-state run of the
same bench run passes on both netlists.

::

    CASE traffic after the resets pass
    ERROR 743333.217 ns, cycle 91341: cfg_error for  read of 0x01
    ERROR 743473.217 ns, cycle 91358: cfg_error for  read of 0x02
    ERROR 2371083.611 ns, cycle 291359: traffic did not drain: 10 frames queued, 0 awaiting records, 0 awaiting output
    BENCH FAIL

The core reset select is ``reset = test_mode ? ~rst_n : ~rst_n_sync``. In the
routed netlist of run 11 it is a NAND of ``test_mode`` and ``rst_n``
(``_035991_``) and an AND-OR that merges the synchronized reset
(``_039176_``). The reset feeds the enables of the clock gates, so that gated
registers reset too.

Findings
--------

The flat netlist that the command writes in its check folder for run 11
(``gatesim/final/flat.sv``) was read whole, 29,013 combinational assignments
and 9,225 registers.

=============================================== ===========================================
Question                                        Finding
=============================================== ===========================================
drivers of the reset select nets                exactly one each (``_035991_``,
                                                ``_039176_``, and the NOR of ``test_mode``
                                                and the synchronized reset); no net of the
                                                netlist has two drivers
combinational loop through them                 none; a search for strongly connected sets
                                                over every assignment found no loop in the
                                                whole netlist
simulator build warnings                        one, a reserved C++ word in the bench's
                                                stimulus package; none on the netlist. The
                                                command's build line turns loop warnings
                                                off, so the search above stands in for them
what the nets feed                              the clock gates' latch enables among other
                                                logic: the cone of the 66 latch inputs
                                                holds 7,141 nets, the reset select among
                                                them
bench stimulus                                  the same task, with the same statements,
                                                raises ``test_mode`` in the RTL run, which
                                                passes: a nonblocking assignment after a
                                                rising edge of ``clk``, four cycles before
                                                the first register read
=============================================== ===========================================

A probe bound into a build of the same routed netlist printed, at each
rising edge of ``clk``, the gates' inputs and outputs. From the first edge
after ``test_mode`` rose, both inputs of the NAND read 1 while its output
stayed 1, and the AND term of the AND-OR stayed 0 (``other`` is the NOR, which
took its new value), for every cycle until the run ended. That build raised
``test_mode`` at a falling edge of ``clk`` by a blocking assignment, in place
of the bench's nonblocking assignment after a rising edge, and the same
probe on the netlist of run A with the bench unchanged gave the same stale
gates, so the timing of the stimulus is not the cause.

::

    PROBE            743178436 test_mode -> 1
    PROBE            743182505 stale: test_mode 1 rst_n 1 nand(_035991_) 1 or(_039176_) 1 other 1
    PROBE            743190643 stale: test_mode 1 rst_n 1 nand(_035991_) 1 or(_039176_) 0 other 0
    PROBE            743198781 stale: test_mode 1 rst_n 1 nand(_035991_) 1 or(_039176_) 0 other 0

A gate with one driver, in no loop, whose output disagrees with its inputs
for thousands of cycles is a fault of the simulator's two-state compile of
the flat netlist, not of the design or the bench. The two rows of
``signoff/pending`` for ``gatesim`` ``test=reset_both`` stand as ``tool:``
rows, and ``make check-netlist-reset``, which runs the same bench run on both
netlists in the four-state simulator, stays as the check in their place.

Not done: the probe was not run on the synthesized netlist, whose failure in
the command's run has the same messages.

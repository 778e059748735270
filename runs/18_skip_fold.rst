Payload skip in the section's last step
=======================================

On the RTL of record 16 a payload skip took a walker cycle of its own. The
section step captured the PRB count, the skip cycle multiplied it by
``bytes_per_prb`` and added it to the offset, and the next step then aimed
its byte selects at the new offset in a third cycle. The lead priced the
skip at one cycle, so review case Z4 (messages of 4-byte sections with
payloads of one to four bytes, past a frame's first four beats) reached 21
cycles. An unkeyed message's skip also left the walker behind the beat of
the next message, which cost Z3 a cycle in two frames of three.

Fix
---

The step that ends a section's extension chain now adds the skip. The PRB
count is read from the head bytes at a position that is set up with the
byte selects, so it arrives with the length field, and the product joins
the advance in the next byte selects and in the bytes-left check. The beats
that the step drops come from the beat counts of the advance and of the
product, each held at three, and not from the whole sum. A payload that
passes the message end withdraws the section in the next cycle, as before,
so the issue and the clock gates stay off the product. When the skip lands
further on, the selects are aimed in the cycle that drops the last passed
beat. An unkeyed message's header step drops the beats that it passes.

The lead now sets aside two cycles once for a program with a payload rule,
for the beat at the new offset to reach the aligner and the drop of passed
beats, in place of one cycle per ``m`` bytes. For 4-byte sections of one
extractor cycle the limit rises from 16 to 24 bytes, and the costliest
program still gives 6.

Several forms were synthesized on the way and not kept. The loop slack is
that of the walker's loop at the slow corner with ideal clocks and wires,
and the estimate is synthesis's own estimate of the layout for the whole
design, where a met clock is set by the program macros' paths.

========================================================= ========== ========== ====== =========
Form                                                      Loop slack Estimate   Cells  Area um2
========================================================= ========== ========== ====== =========
PRB count from the aligner's window at the offset         +0.710 ns  -1.10 ns   49,837 1,926,330
one-hot PRB selects beside the length field's             +1.551 ns  met        54,022 1,957,693
the first, with step bytes from the window before an aim  +0.555 ns  -1.23 ns   52,225 1,948,920
PRB position set up with the selects, one sum for drops   +1.124 ns  -0.61 ns   49,554 1,919,680
the same with beat counts held at three                   +1.633 ns  met        49,650 1,919,190
========================================================= ========== ========== ====== =========

The window read of the step's bytes would have saved the set-up cycle after
a far skip, and the aim in the cycle of the last drop saves it with logic
outside the step. Without the two cycles in the lead (32 bytes) review V2
reached 15 cycles while that set-up cycle remained, and with one cycle (28
bytes) it reaches 13 on this RTL, against 11 with two.

Results
-------

The bench was run from the RTL of commit ``2df37d4`` and of this change,
with every run of the design's bench list, ``+test=review`` at seeds 1 to
10 and ``+test=two_pass_latency`` at seeds 1 to 12. The review figures are
the same at every seed. Trial synthesis used ``make synth``, and the loop's
paths were timed on its netlist at the slow corner with the functional
constraints::

    before  u_walker.offset[10]$_DFFE_PP_/D       7.683    5.729    1.954 (MET)
    after   u_aligner.read_onehot[4]$_DFFE_PP_/D  7.690    6.038    1.652 (MET)

================================= =============================== ===============================
Figure                            ``2df37d4``                     this change
================================= =============================== ===============================
review Z4 (cycles, 14)            21                              14
review Z3 (Gb/s, 10)              9.19 (8.99 cycles a frame)      9.92 (8.32 cycles a frame)
review T1, T2, T3 (Gb/s, 10)      10.02, 10.02, 10.02             10.02, 10.02, 10.02
review V2 (cycles, 14)            12                              11
review Z2, Z5, Z6, Z8 (cycles)    16, 15, 15, 16                  16, 15, 15, 16
review cases failing              6 of 60                         5 of 60
two-pass latency, seeds 1 to 12   11 to 12 (12 at seeds 2 to 4,   11 to 12 (12 at seeds 8 and 10)
                                  8 and 10)
workload, 64 bytes                11.78 Gb/s                      11.78 Gb/s
latency run                       11 cycles                       11 cycles
synthesized cells                 48,187                          48,647
synthesized area                  1,895,660 um2                   1,905,886 um2
loop slack, ideal                 +1.954 ns (``select_len[125]``  +1.652 ns (``read_onehot[4]``
                                  to ``offset[10]``)              to ``read_onehot[4]``)
loop slack, layout estimate       +0.162 ns (``select_len[74]``   +0.106 ns (``select_len[45]``
                                  to ``read_onehot[3]``)          to ``offset[11]``)
================================= =============================== ===============================

Every other case and run gives the same figure before and after. Z4's 14
cycles now come from the frame's first message, whose fourth beat is taken
before the program is known, and no longer from the sections behind the
skips. Z3 keeps its second cause. The next frame's fourth beat is taken only
at the walker's frame end, so behind an unkeyed first message the walker
waits three cycles at the application header and a frame of ``H`` 6 takes
nine. The estimate's loop figures come from runs in which the program
macros' paths to the section need were left out, since those paths are the
design's latest in the estimate (+0.12 ns before and +0.01 ns after).

Not checked
-----------

No layout was built. The synthesized area grew by 10,226 um2, mostly as
cells of larger drive strength, which is about 0.25 points of utilization
over run 28's 52.99%, past the outline's upper bound of 53%, so a layout of
this RTL needs area found elsewhere. The routed loop slack is
not known. The gate-level bench runs, coverage and mutants were not run.
Of the unit testbenches, ``tb_io_top`` and ``tb_io_datapath`` pass before
and after, ``tb_flow`` and ``tb_io_cfg`` fail the same way before and after,
and ``tb_parse`` does not build on either, because it still connects the
walker's former port ``walk_lead_small``.

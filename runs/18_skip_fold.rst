Payload skip and the next section's byte selects
================================================

On the RTL of record 16 a payload skip took a walker cycle of its own. The
section step captured the PRB count, the skip cycle multiplied it by
``bytes_per_prb`` and added it to the offset, and the next step then aimed
its byte selects at the new offset in a third cycle. The lead priced the
skip at one cycle, so review case Z4 (messages of 4-byte sections with
payloads of one to four bytes, past a frame's first four beats) reached 21
cycles. An unkeyed message's skip also left the walker behind the beat of
the next message, which cost Z3 a cycle in two frames of three.

Skip folded into the step, not kept
-----------------------------------

Commit ``a55cb5b`` added the skip in the step that ends a section's
extension chain. The PRB count was read from the head bytes at a position
set up with the byte selects, the product joined the advance in the next
selects and the bytes-left check, and the beats to drop came from the beat
counts of the advance and of the product, each held at three. A payload
past the message end withdrew the section in the next cycle. The lead set
aside two cycles once for a program with a payload rule. The bench gave the
same figures as the form that was kept (table below), and trial synthesis
left the walker's loop at +1.652 ns against +1.954 ns, with 10,226 um2 more
area. Its layout (run 31) missed setup on the loop::

    Startpoint: u_aligner.g_entry[4].last$_DFF_P_
    Endpoint: u_aligner.read_onehot[3]$_DFFE_PP_
    -0.465   slack (VIOLATED)

The path runs from an entry's last flag through the in-frame mask of the
head bytes, the PRB count and the product into the drop. The paths from the
byte selects missed too, by 0.14 to 0.24 ns. The route stage's report gives
a total of -66.675 ns after repair, and the layout grew to 69,350 cells and
54.61% utilization.

Earlier forms of the fold were synthesized and dropped. The loop slack is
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

Skip cycle that sets up the next step
-------------------------------------

The kept form leaves the skip in a cycle of its own, where the product
comes from registers, and does the rest of the work there. The skip's cycle
drops the beats that the skip passes, up to three, and sets up the next
section's byte selects at the offset after the skip, so a section with a
payload takes two walker cycles, as the lead's ``p + k`` already prices it.
When the walker still has beats to drop after a step or a skip, it aims the
selects in the cycle that drops the last of them, where it used to take a
cycle of its own after them. An unkeyed message's header step drops the
beats that it passes.

Results
-------

The bench was run on each RTL with every run of the design's bench list,
``+test=review`` at seeds 1 to 10 and ``+test=two_pass_latency`` at seeds 1
to 12. The review figures are the
same at every seed. Trial synthesis used ``make synth``, and the loop was
timed on its netlist at the slow corner with the functional constraints.
The layouts were built by ``make route`` with four threads, which gives run
28's figures again on its RTL.

================================= ====================== ====================== ======================
Figure                            ``2df37d4``            ``a55cb5b`` (fold)     this change
================================= ====================== ====================== ======================
review Z4 (cycles, 14)            21                     14                     14
review Z3 (Gb/s, 10)              9.19                   9.92                   9.92
review T1, T2, T3 (Gb/s, 10)      10.02 each             10.02 each             10.02 each
review V2 (cycles, 14)            12                     11                     11
review Z2, Z5, Z6, Z8 (cycles)    16, 15, 15, 16         16, 15, 15, 16         16, 15, 15, 16
review cases failing              6 of 60                5 of 60                5 of 60
two-pass latency at 12 cycles     seeds 2, 3, 4, 8, 10   seeds 8, 10            seeds 8, 10
synthesized cells                 48,187                 48,647                 48,442
synthesized area                  1,895,660 um2          1,905,886 um2          1,900,076 um2
loop slack, ideal                 +1.954 ns              +1.652 ns              +1.965 ns
loop slack, layout estimate       +0.162 ns              +0.106 ns              +0.135 ns
setup, routed (runs 28, 31, 32)   +0.169 ns              -0.465 ns              +0.126 ns
hold, routed                      +0.059 ns              +0.008 ns              +0.049 ns
placed cells (no fill)            62,815                 69,350                 63,913
routed utilization                52.99%                 54.61%                 53.34%
================================= ====================== ====================== ======================

The other two-pass seeds reach 11 cycles on each RTL, and every other case
and run gives the same figure on all three. Z3 now runs at 8.32 cycles a
frame against 8.99. Z4's 14 cycles now come from the frame's first message,
whose fourth beat is taken before the program is known, and no longer from
the sections behind the skips. Z3 keeps its second cause. The next frame's
fourth beat is taken only at the walker's frame end, so behind an unkeyed
first message the walker waits three cycles at the application header and a
frame of ``H`` 6 takes nine.

The ideal loop paths are ``select_len[125]`` to ``offset[10]`` before and
``select_len[93]`` to ``message_index[0]`` after (``offset[0]`` at
+1.968 ns). The estimate's loop figures come from runs in which the program
macros' paths to the section need were left out, since those paths are the
design's latest in the estimate. The routed worst path is ``select_len`` to
``offset[6]`` in runs 28 and 32.

Failed and not checked
----------------------

Run 32 is at 53.34% utilization, over the outline's upper bound of 53%, so
the outline check fails on it and the change needs area found elsewhere
before it can be signed off. The placed design's check passes at 0.521.
Run 28 was already at 52.99%, and the 4,415 um2 that synthesis adds grow to
about 14,000 um2 of placed cells. Record 16 names the tie cells as the
largest spare area. Sign-off was run on the bench and design checks alone,
where the review run is the listed miss. The gate-level bench runs,
coverage and mutants were not run. Of the unit testbenches, ``tb_io_top``
and ``tb_io_datapath`` pass before and after, ``tb_flow`` and ``tb_io_cfg``
fail the same way before and after, and ``tb_parse`` does not build on
either, because it still connects the walker's former port
``walk_lead_small``.

The change was not taken into the main line. Beside the lookup at the pins
(record 19) it lays out at 53.43% with setup missed by 0.097 ns even with
the flow's area changes (record 20, run 37), and the lookup meets three
review cases where the skip meets one. Its RTL is in the history as commits
``a55cb5b`` (the fold) and ``c0c7944`` (the kept form).

Revision B as an ECO on the routed base
=======================================

Run 14 is revision B, made by ``make revb`` from the routed layout of run 11
in ``build/flow``. The ECO script moves the 130 descriptor pins to the north
edge over the north-east strip, moves their port buffers under them, repairs
on extracted wires and routes the changed nets again. The constraints are
``constraints/revb/func.sdc`` and ``shift.sdc``, and the sign-off
configuration is ``signoff/toubkal_hdr_revb.toml``.

Trials
------

The first trial repaired on the global routes with the base's margins. The
estimate read setup +0.07 ns where the extracted wires read +0.15 ns, and
the repair resized 5,666 gates, added 719 buffers and took out 686, so 569
cells were added and 1,401 moved, over the limit of 1,500. The script now
routes the moved pins in detail first and times the extracted wires.

The second trial repaired on the extracted wires with the base's hold margin
of 0.1 ns. Hold repair found no end that missed, but padded 1,558 ends that
met hold by less than the margin, with 1,692 buffers. The ECO now mends only
ends that miss hold.

The third trial met setup at +0.073 ns in sign-off, on the new budget's path
from ``desc_ready`` to the descriptor FIFO's count, which the router's own
extraction read at +0.19 ns. Sign-off's slow corner takes 1.12 times the
capacitance of the rules. Its repair of slew and load, with the base's
margins of 30% and 20%, also added 7 buffers and resized 15 cells on base
nets far from the descriptor port. The ECO now aims setup repair at 0.25 ns,
and repairs slew and load only where a limit is broken.

::

    0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |    0.191 |       -0.1 |      1 | u_desc_fifo.count\[3\]$_DFF_P_/D
   1c |       0 |       1 |        0 |      0 |     0 |    +0.0% |    0.312 |        0.0 |      0 | u_flow_unit.table_capture\[0\]$_DFF_P_/D
  eco: 0 cells added, 130 moved, 1 resized, 0 removed, in 27 s

The one resized cell is a ``sg13g2_nor2_1`` on that path, now
``sg13g2_nor2_2``.

Results
-------

Sign-off ran the timing, logic and layout groups
(``signoff run signoff/toubkal_hdr_revb.toml --only timing,logic,layout -j 4
--out build/so_revb_all``), and all 21 checks passed. The project's own
checks ran with ``make revb-checks`` and its bad inputs with ``make
revb-checks-cases``, and the latency run on both netlists with ``make
revb-bench``.

================================= ================== ==================
Figure                            Run 11 (base)      Run 14 (revision B)
================================= ================== ==================
descriptor pins                   east, M3 and M5    north, M2 and M4
descriptor budget, out and in     3.7 ns             4.4 ns
ingress input budget              3.3 ns             4.1 ns
setup slack, func slow            +0.186 ns          +0.186 ns
setup slack, shift slow           n/a                +5.327 ns
hold slack, func fast             +0.068 ns          +0.068 ns
hold slack, shift fast            n/a                +0.068 ns
cells added, moved, resized       n/a                0, 130, 1
nets routed again                 n/a                268
clock insertion, skew (slow)      1.879 ns, 0.323 ns 1.879 ns, 0.323 ns
placed cells                      58,411             58,411
utilization                       52.0%              52.01%
router violations                 0                  0
static IR drop                    n/a                0.12%
power, workload run               n/a                60.8 mW
ECO run time                      n/a                27 to 34 s in the
                                                     script, 85 to 97 s
                                                     for ``make revb``
================================= ================== ==================

The clock figures come from the project's clock-tree check (``make
check-clock`` on the base, ``make revb-checks`` on the revision), which
counts the SRAM clock pins as sinks. Sign-off, which does not, read
1.765 ns and 0.188 ns on run 14. The tree did not change (the frozen check's
clock_tree item), and the check gave the same figures on both layouts. It
passed at all three corners in both modes on the revision. The worst setup
path of run 14 is the walker's, as in the base. The ``desc_ready`` path
reads +0.49 ns and the worst descriptor output +1.90 ns on the router's own
extraction.

The frozen check compares the routed base's DEF with the revision's, keeping
logic, outline, clock tree, pins and pin order, and passed with the 130
descriptor pins listed as the intended change. Its figures give the goal of
the revision's limits, ``eco_cells`` (cells added and moved), as 130 against
1,500 (``--only frozen,goals``, which left the bench and layout goals
unmeasured). The proof of the routed
netlist against the RTL passed in make (``build/revb/equiv.pass``) and in
sign-off's equiv and rtl checks.

The latency run of the bench printed the same figures on the synthesized
netlist and on the revision's routed netlist:

::

    build/flow/1_synth.v: descriptor latency at most 13 cycles, 7964 bus words out after two cycles
    build/revb/6_final.v: descriptor latency at most 13 cycles, 7964 bus words out after two cycles

The pin check with the revision's settings failed on the revision with its
descriptor pins moved back to the east edge, and on the base layout:

::

    PASS case descriptor_pins_east: FAIL pin-sides: 130 faults, such as {desc_data[0] on the east edge} ...
    PASS case base_pins: FAIL pin-sides: 130 faults, such as {desc_data[0] on the east edge} ...

The sign-off command's gate-level simulation (``--only gatesim``) ran the
bench on the synthesized netlist and on the revision's routed netlist. It
passed 22 of 24 items and failed ``test=reset_both`` on both, with the same
message as on the base (``runs/05_first_signoff.rst``), a fault of its
two-state compile that stands in ``signoff/pending``. The latency run printed
``FIGURE desc_latency_max 13`` and 7,964 bus words on both netlists there too.
The four-state run of ``test=reset_both`` passed on both netlists in ``make
revb-checks``.

Not run on run 14: the DRC and LVS decks, the sign-off command's bench,
coverage and mutant checks, and a whole sign-off run.

Run 19
------

Run 19 is the same script on run 18, the final layout of revision A. It
moved the 130 port buffers under the new pins and needed no other change:
the repair after routing had left the base's descriptor paths with margin
under the new budgets.

::

    eco: north-east strip 1878.80 to 2317.92 um
    eco: descriptor pins from 2167.68 to 2291.52 um, centred on their cells at 2229.42 um
    eco: 0 cells added, 130 moved, 0 resized, 0 removed, in 12 s

Its sign-off ran as two runs of the command beside revision A's whole run:
one of the decks (``--only drc,lvs``) and one of every other group
(``--only function,logic,timing,layout,project``), both with ``--record``,
and the function group once more after the review run gained cases V1 to V3.
They are run G of ``12_final_closure.rst``.

================================= ==================
Figure                            Run 19
================================= ==================
setup slack, func slow            +0.232 ns
setup slack, shift slow           +4.896 ns
hold slack, func and shift fast   +0.052 ns
cells added, moved, resized       0, 130, 0
nets routed again                 264
eco_cells (limit 1,500)           130
clock latency, skew (sign-off)    1.767 ns, 0.301 ns
clock insertion, skew (own check) 1.958 ns, 0.449 ns at slow
static IR drop                    0.14% (1.72 mV)
power, workload run               59.8 mW
placed cells                      58,828
utilization                       51.98%
================================= ==================

The project's checks of the revision (``make revb-checks``) passed, the
clock-tree check at every corner and mode among them, and so did the latency
run on the synthesized netlist and on the revision's routed netlist (``make
revb-bench``):

::

    build/flow/1_synth.v: descriptor latency at most 12 cycles, 15939 bus words out after two cycles
    build/revb/6_final.v: descriptor latency at most 12 cycles, 15939 bus words out after two cycles

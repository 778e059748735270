Toubkal-HDR integration
=======================

``toubkal_hdr`` is delivered to the chip as one hard block, four instances of
which serve the four ingress ports of the switch. It is delivered in two
revisions. Revision A is the base layout. Revision B is the same RTL after the
top-level pin ECO, which moves the descriptor link to the north edge and
changes three port budgets. The chip places the block as a macro, joins its
supply straps from TopMetal2, and times it through the Liberty views below.

Figures in this document come from the views of revision A (run 18 of the
run records) unless they name revision B (run 19). The known misses come
from the main line: its review run and its run with six extractor slots
(run record 32). The latest layout is run 80, with revision B's ECO on it;
the views of both were built and pass the checks below, and their figures
were not brought into this document.

Hand-off views
--------------

``make handoff`` builds the views of revision A into ``build/handoff/a``, and
``make handoff-b`` builds those of revision B into ``build/handoff/b`` from the
routed ECO and revision B's constraints. Both read the revision's routed
results and never rebuild them. Revision B's build folder and constraints are
the make variables ``REVB_BUILD``, ``REVB_FUNC_SDC`` and ``REVB_SHIFT_SDC``
(``build/revb`` and ``constraints/revb/`` by default). ``make check-handoff``
(``check-handoff-b``) checks the views, and ``make handoff-cases`` shows each
of those checks failing on a spoiled view.

========================== =====================================================
File                       Content
========================== =====================================================
``toubkal_hdr.gds``        layout stream of the routed block, cells and SRAMs
                           merged, top cell ``toubkal_hdr``
``toubkal_hdr.lef``        abstract: outline, signal and supply pins, and
                           obstructions by layer
``toubkal_hdr.v``          routed netlist, fill cells included, without supply
                           connections
``toubkal_hdr_slow.lib``   timing model at the slow corner, library
                           ``toubkal_hdr_slow``
``toubkal_hdr_typ.lib``    timing model at the typical corner, library
                           ``toubkal_hdr_typ``
``toubkal_hdr_fast.lib``   timing model at the fast corner, library
                           ``toubkal_hdr_fast``
``toubkal_hdr_slow.spef``  parasitics at the slow corner, max wires
``toubkal_hdr_typ.spef``   parasitics at the typical corner, nominal wires
``toubkal_hdr_fast.spef``  parasitics at the fast corner, min wires
``toubkal_hdr_func.sdc``   constraints of the functional mode
``toubkal_hdr_shift.sdc``  constraints of the scan shift mode
``toubkal_hdr_pins.csv``   pin order, each pin with its edge, layer and position
========================== =====================================================

The checks read the abstract back and compare its 1,083 signal pins with the
pin table, and require both supply pins on TopMetal1 alone and the block's
layers closed over the outline. They place the abstract in a trial chip whose
TopMetal2 straps (10 um wide, a pair every 120 um) join it through
``add_pdn_connect``, and require a via on every supply strap of the block (the
trial makes 585 vias on ``VDD`` and 570 on ``VSS``). They time a wrapper that
passes every port of the block straight through against the three timing
models, and require an arc at each pin at every corner and every output to
leave earlier at each faster corner. They compare every figure of each model
(the setup and hold that an input needs and the time at which an output
leaves, with 20 fF on each output) with the routed block timed alone at the
same corner on its extracted parasitics, with the same clocks, port delays and
load, and allow 10 ps between them. The largest difference is 1.9 ps (run 18). Last,
they read each SPEF onto the routed layout and require every driven net to be
annotated. The 128 nets without parasitics are the unused read data outputs of
the frame buffer's write port, which drive no load.

The pin table of each revision is committed as ``doc/pins_a.csv`` (and
``doc/pins_b.csv``), generated from the routed DEF by ``scripts/pin_order.py``.
``make check-pin-order`` and the sign-off command's rebuilt check fail when the
committed table differs from the one just built.

Each constraint view is one file. Revision B's constraints add their budgets
to the base constraints of the mode, which the view holds in full, so a view
reads the same from any working folder (``scripts/sdc_view.tcl`` writes it).
The views source the sign-off command's helper (``/opt/signoff/sdc.tcl``) to
count port budgets from the mean clock arrival at the block's registers, so
they need that file where they are read. The checks read each view with the
routed layout from an empty folder outside the repository, in which any path
relative to the working folder fails, and require both clocks.

Outline and placement
---------------------

============================ ==============================================
Item                         Value
============================ ==============================================
outline                      2,328.00 x 1,799.28 um (4.19 mm2)
core                         2,307.84 x 1,776.60 um, inset 10.08 um (east
                             and west) and 11.34 um (south and north)
placement grid               site 0.48 um, row 3.78 um
orientation                  R0 only
signal pins                  1,083: 370 south, 293 east, 272 north, 148 west
============================ ==============================================

The block must be placed in R0, because any other orientation moves the pin
groups to other edges. Signal pins lie on the routing tracks of the block, at
multiples of 0.48 um in x on the south and north edges and of 0.42 um in y on
the east and west edges, counted from the block's origin. The block must
therefore be placed with its origin on the chip's track grid, so that every
pin lands on a chip track. The abstract closes Metal1 to TopMetal1 over the
whole outline, so the chip places no cell and routes no wire inside it below
TopMetal2.

Pins
----

The order and position of every pin are those of the pin tables. Each table
lists the pins edge by edge (south, east, north, west), and along each edge
from the south-west end. Positions are the pin shape's centre in micrometres
from the block's origin. Every signal pin is a rectangle 0.2 um wide that
reaches 1.0 um into the block. Pins on the south and north edges alternate
between Metal2 and Metal4, and pins on the east and west edges between Metal3
and Metal5.

Revision A:

=================== ===== ===== ========= ======== ==========================
Group               Edge  Pins  Layers    Pitch    Position (um)
=================== ===== ===== ========= ======== ==========================
test ports          south 18    M2, M4    1.92     x 92.64 to 125.28
``pb_in``           south 272   M2, M4    0.48     x 922.56 to 1066.56
``clk``, ``rst_n``  south 2     M2, M4    4.80     x 992.16 and 996.96
register port       south 78    M2, M4    1.92     x 1974.72 to 2122.56
``pb_out``          north 272   M2, M4    0.48     x 922.56 to 1066.56
ingress             west  148   M3, M5    1.68     y 1157.10 to 1404.06
frames out          east  163   M3, M5    1.68     y 221.34 to 493.50
descriptors         east  130   M3, M5    1.68     y 1569.12 to 1785.84
=================== ===== ===== ========= ======== ==========================

The crossing bus enters and leaves at the two mouths of the block's vertical
channel, in two halves of 136 pins on each side of ``clk`` and ``rst_n``.
Each bit of ``pb_out`` has the x position of the same bit of ``pb_in``.
``cfg_clk`` (x 2047.68) and ``cfg_rst_n`` (x 2049.60) stand in the middle of
the register port group.

Revision B moves the 130 descriptor pins (``desc_data``, ``desc_valid`` and
``desc_ready``) to the east half of the north edge, on Metal2 and Metal4. All
other groups keep their place. The exact positions are those of
``doc/pins_b.csv``.

Layers
------

============ ================================================ ===============
Layer        Use in the block                                 Chip over block
============ ================================================ ===============
Metal1       cell pins, supply rails along the rows           closed
Metal2       signals, pins on the south and north edges       closed
Metal3       signals, pins on the east and west edges         closed
Metal4       signals, pins on the south and north edges       closed
Metal5       signals, pins on the east and west edges,        closed
             supply straps over the SRAMs
TopMetal1    supply straps, which are the block's supply pins closed
TopMetal2    not used                                         free
============ ================================================ ===============

The GDS draws nothing on TopMetal2, so the chip's TopMetal2 straps and
signals may cross the whole block.

Supply
------

The block has one supply, ``VDD`` and ``VSS``. The SRAMs' ``VDD!`` and
``VDDARRAY!`` are joined to ``VDD`` inside the block. The supply pins are the
TopMetal1 straps, which run north to south over the whole core from y 11.12 to
1788.16 um:

====== ======= ===== ===================================== ==============
Net    Width   Count Centre x (um)                         Layer
====== ======= ===== ===================================== ==============
VDD    8.0 um  39    25 + 60k, k = 0 to 38                 TopMetal1
VSS    8.0 um  38    55 + 60k, k = 0 to 37                 TopMetal1
====== ======= ===== ===================================== ==============

The chip joins them from its own TopMetal2 straps, which run east to west
over the block, with a TopVia2 array at each crossing of a strap of the same
net. TopMetal2 is the chip's alone, and its straps and rings over and around
the block must keep the kit's rule TM2.bR (SG13G2 design rules, section 5.25
TopMetal2): 5.0 um between TopMetal2 lines where at least one is wider than
5.0 um and they run side by side for more than 50 um. The kit's rule deck
checks TM2.bR only among its recommended rules, so the chip must run those or
measure the spacing itself.

The block's grid is designed to half of the 3% static drop limit, 18 mV
(Toubkal-HDR floorplan and clocking, section Power grid). Sign-off measured
0.14% (1.72 mV) of static drop on revision A (run F of the run records), with the
workload's power of 59.8 mW at the typical corner, and 0.14% (1.72 mV) on revision B. That
figure takes every TopMetal1 strap as fed along its whole length, so it holds
for a chip whose TopMetal2 straps cross every strap of each net at a short
pitch. Fed only at its two ends, each TopMetal1 strap adds up to 3.8 mV at the
grid's design power of 150 mW (estimate).

The chip's TopMetal2 feed that this assumes runs east-west across the block,
with one ``VDD`` and one ``VSS`` strap at most every 100 um, each joined to
every TopMetal1 strap of its net that it crosses. The block takes 18 mV, 1.5%
of the supply, of the chip's static-drop budget of 3% on each rail, and the
chip's TopMetal2, bumps and package take the rest.

Clocks and resets
-----------------

=========== ========== ========= ============================ ===============================
Port        Func       Shift     Clock tree path in the views Minimum reset length (func)
=========== ========== ========= ============================ ===============================
clk         122.88 MHz 25 MHz    1.29 to 1.82 ns slow,        \-
                                 0.89 to 1.22 ns typical,
                                 0.64 to 0.88 ns fast
cfg_clk     50 MHz     25 MHz    0.42 to 0.44 ns slow,        \-
                                 0.29 to 0.30 ns typical,
                                 0.20 to 0.22 ns fast
rst_n       \-         \-        \-                           8 cycles of clk, 65.1 ns
cfg_rst_n   \-         \-        \-                           8 cycles of cfg_clk, 160 ns
=========== ========== ========= ============================ ===============================

The two clocks are asynchronous. The block was closed with each clock driven
as from ``sg13g2_buf_8``. The clock tree path is the range of the block's
insertion delay from its clock pin to its registers, as the timing models give
it. The chip balances its own registers on a port's path against that delay.

Both resets are active low, asserted and released through a two-stage
synchronizer in their own domain. A reset is taken when its pin is low for at
least 8 cycles of its clock with the clock running, and at power-up both pins
must be low together for their minimum lengths. In test mode (``test_mode`` =
1) each pin drives its domain's reset directly, and in shift mode both are
held at 1. The effect of each reset on the ports is given in the Toubkal-HDR
interface, section Resets.

Port budgets
------------

A budget is the external delay of a port in ``func`` mode, counted from the
mean arrival of its clock at the block's registers. The block was closed with
every input driven as from ``sg13g2_buf_4``, every output loaded with 20 fF,
and a minimum external delay of 0 ns on every port.

================ ======================================= ======= ======== ========
Interface        Ports                                   Clock   Rev. A   Rev. B
================ ======================================= ======= ======== ========
ingress          ``s_axis_tdata``, ``s_axis_tkeep``,     clk     3.3 ns   4.1 ns
                 ``s_axis_tlast``, ``s_axis_tuser``,
                 ``s_axis_tvalid`` (in)
ingress          ``s_axis_tready`` (out)                 clk     3.3 ns   3.3 ns
frames out       ``m_axis_*`` (out), ``m_axis_tready``   clk     3.3 ns   3.3 ns
                 (in)
descriptors      ``desc_data``, ``desc_valid`` (out)     clk     3.7 ns   4.4 ns
descriptors      ``desc_ready`` (in)                     clk     3.7 ns   4.4 ns
crossing bus     ``pb_in_*`` (in), ``pb_out_*`` (out)    clk     4.1 ns   4.1 ns
register port    ``cfg_*`` (in and out)                  cfg_clk 8 ns     8 ns
core reset       ``rst_n``                               clk     4.069 ns 4.069 ns
register reset   ``cfg_rst_n``                           cfg_clk 10 ns    10 ns
test ports       ``test_mode``, ``scan_en``,             clk     2.035 ns 2.035 ns
                 ``scan_in[6:0]``, ``scan_out[6:0]``
test ports       ``scan_in[7]``, ``scan_out[7]``         cfg_clk 5 ns     5 ns
================ ======================================= ======= ======== ========

The resets have half of their clock's period and the test ports a quarter. In
``shift`` mode both clocks run at 40 ns, every port other than the clocks has
a budget of 10 ns and the resets 20 ns, in both revisions.

Timing views
------------

Each timing model is written by OpenSTA (``write_timing_model``) in a session
that loads its own corner alone, because with several corners loaded the fast
model takes the slow corner's delays. The session reads the routed DEF, the
corner's cell and SRAM libraries and the corner's SPEF, then the ``func``
constraints with clocks propagated.

============ ================================ ================================ ===========
Corner       Cells                            SRAMs                            Wires
============ ================================ ================================ ===========
slow         1.08 V, 125 C                    1.08 V, 125 C                    max
typical      1.20 V, 25 C                     1.20 V, 25 C                     nominal
fast         1.32 V, -40 C                    1.32 V, -55 C                    min
============ ================================ ================================ ===========

The parasitics are extracted with the kit's OpenRCX rules, as in the flow.
Those rules describe nominal wires only, so the capacitance is scaled by 1.12
for max wires and 0.88 for min wires, the factors of the sign-off command's
own corners, and kept as extracted for the typical corner. Resistance stays
nominal. The constraints' ``set_driving_cell`` and ``set_load`` lines are
ignored while a model is written, because the model would count the driver
and the load into every arc on top of its own input slews and load points, and
the chip drives and loads the pins with cells of its own. Kept in, the clock
driver added 0.14 ns to the slow model's clock tree path and to every arc that
counts from it, and the 20 fF load added up to 0.11 ns to each output at the
slow corner.

Each model holds, for every data pin, the setup and hold checks of an input
or the clock-to-output arc of an output against its clock pin, with the
clock tree path of each clock and the pin capacitances. Counted from the
clock edge at the block's clock pin, with 20 fF on each output, they give:

=================== ============================== ==============================
Ports               Slow                           Fast
=================== ============================== ==============================
inputs on clk       setup up to 1.66 ns, hold up   setup up to 0.46 ns, hold up
                    to 1.16 ns                     to 0.55 ns
inputs on cfg_clk   setup up to 0.99 ns, hold      setup up to 0.32 ns, hold
                    under 0                        under 0
outputs on clk      2.24 to 3.38 ns                0.99 to 1.38 ns
outputs on cfg_clk  1.52 to 1.89 ns                0.60 to 0.72 ns
``scan_out``        3.14 to 5.18 ns (bit 7:        1.30 to 2.02 ns (bit 7:
                    2.35 ns)                       0.88 ns)
=================== ============================== ==============================

``m_axis_tready`` and ``desc_ready`` drive the load enable of their whole
output stage. ``s_axis_tvalid`` and ``s_axis_tlast`` also select between
the aligner's grant decisions in the cycle in which they are sampled, in
front of ``s_axis_tready`` and the aligner's ``second_keyless`` register.
That select does not set the longest input setup, ``desc_ready`` does.

The models leave out:

* the ``shift`` mode, whose 25 MHz scan timing is signed off in the block
  alone;
* the 5% on-chip variation derates of the block's constraints, which the
  model writer does not apply (a slow model written without them came out
  the same), so the chip applies its own derates to the block's arcs;
* ``test_mode`` and ``scan_en``, which ``func`` holds at 0, and the constant
  outputs ``m_axis_tuser[15:12]``, which have no arcs;
* paths inside the block and the crossing between its two clocks, which the
  block's own sign-off covers;
* crosstalk and power.

The models also list ``VDD`` and ``VSS`` as plain inputs without arcs.

Known misses
------------

* Neither revision is signed off (Toubkal-HDR README, section Open items).
  The review run misses the specification's bounds in five cases: Q3 at 19
  cycles of descriptor latency against 14, Z8 at 16 from the beat of the
  last byte read, L1 at 15, L4 at 16, and N1, in which back-to-back frames
  take more than ``max(B, H)`` cycles and 65-byte frames whose message runs
  to their end are carried at 9.28 Gb/s. Their traffic shapes are those of
  the specification's list of misses (Toubkal-HDR specification, section
  Latency and throughput). In those shapes the chip's queue manager must
  allow for descriptors up to 19 cycles late, the longest that the review
  run measured, and the MAC sees N1's traffic held back to 9.28 Gb/s. The
  delivered block has nine extractor slots. With six, which the bench also
  runs, descriptors stay within 14 cycles but where one beat completes
  more two-pass sections than the fixed part leaves room for (far-field
  frames, 17 cycles), and while a stored program of sections shorter than 8
  bytes names more fields than slots, some 64-byte streams of such
  programs, or behind two tags, are carried at 8.26 to 9.99 Gb/s. The sign-off
  command's gate-level compile also fails on one reset run.
* The abstract carries no antenna values, so the chip's antenna check cannot
  see the block's gates. The chip places an antenna diode
  (``sg13g2_antennanp``) beside each input pin of the block and beside each
  gate that the block drives.
* The abstract has been tried in a trial chip for its grid connection only.
  Routing to its pins has not been tried, and the models have not been used
  in a chip's own timing.
* The timing models cover the ``func`` mode only.
* The block carries no metal fill, and its DRC runs leave out the kit's
  density rules. The chip fills over the block and checks density there.

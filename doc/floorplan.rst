Toubkal-HDR floorplan and clocking
==================================

``toubkal_hdr`` is laid out as one flat level. Its eight SRAMs stand in four
rows of two, split into a west and an east column by one vertical channel.
Between the rows lie two bands of standard cells: the frame band, which serves
the frame buffer, and the parse band, which holds the header datapath. Frames
enter at the west edge and leave with their descriptors at the east edge. The
crossing bus runs up the channel from the south edge to the north edge, and
the clock enters at the channel's south mouth. Signals use Metal1 to Metal5.
The supply grid uses Metal1, Metal5 and TopMetal1, and TopMetal2 is left to
the chip.

All coordinates below are in micrometres from the south-west corner of the
die. Figures marked (estimate) rest on the cell area before the first full
pass, on the macros' typical Liberty data, or on hand calculation, and the
Estimates section names the run that replaces each one. Figures of a layout
name its run in Run results.

Macros
------

The sizes are those of the kit's LEF views.

========================== ================================= ===== =============== ===========
Instances                  Macro                             Count Size            Area each
========================== ================================= ===== =============== ===========
flow table, flow context   RM_IHPSG13_1P_512x64_c2_bm_bist   2     784.48 x 191.34 150,102 um2
format program 0 and 1     RM_IHPSG13_1P_256x64_c2_bm_bist   2     784.48 x 118.78 93,181 um2
frame buffer 0 to 3        RM_IHPSG13_2P_512x32_c2_bm_bist   4     685.49 x 219.77 150,650 um2
========================== ================================= ===== =============== ===========

The macros take 1,089,166 um2, or 1.089 mm2. Every signal pin of each macro
lies on Metal2 along one long edge, the south edge in R0. The clock pins sit
near the middle of that edge (``A_CLK`` at 386.4 um from the macro's west edge
on the single-port macros, ``B_CLK`` and ``A_CLK`` at 327.9 and 357.3 um on
the two-port macros), and the data pins spread over its whole length. The
supply pins are vertical Metal4 stripes over the whole macro: ``VSS!``,
``VDD!`` and ``VDDARRAY!``, at 11.24 um pitch on the single-port macros and
17.68 um on the two-port macros. ``VSS!`` stripes run the full height. Most
``VDD!`` stripes cover only the 38.8 um (two-port: 47.0 um) next to the pin
edge, and the ``VDDARRAY!`` stripes cover the rest. Both connect to ``VDD``.
The macros obstruct Metal1 to Metal4, so only Metal5 and above cross them.

Core and outline
----------------

The utilization is counted as standard cells and macros over the core, on the
final layout, and the target is 52% within one point, at 1.3 wide to 1 tall.
The outline was derived once, at RTL freeze, from the synthesized netlist,
with every flop counted as its scan twin and a growth factor for the clock
tree and repair:

    core area = (macro area + growth x synthesized cell area) / 0.52

The core width was rounded up to whole sites of 0.48 um and the height to
whole rows of 3.78 um. The core is inset by the first site and row boundary
past 10 um on each side (10.08 and 11.34 um), to keep the rows clear of the
edge pins. Since RTL freeze the outline is a fixed setting of the floorplan
(``CORE_WIDTH`` and ``CORE_HEIGHT``), so that a later RTL change cannot move
the outline that the chip has placed. The floorplan script still prints the
expected utilization from the netlist and the growth factor, and the outline
check holds the final layout to 52% within one point.

The growth factor was first taken as 1.20. In run 6 the cells grew by 1.14
over the synthesized area, so its utilization ended 1.35 points under the
target, and the outline of RTL freeze was derived with 1.14.

The RTL has grown since the freeze, and the routed cells with it: the main
line reached 53.16% in run 49. Placement packs the cells to a density of
0.80, which shortens the walker's loop and lowers the placement repair's
area, and the repairs give the slack beyond their aim back to area and pay
at most 0.6% of area for 1% of the period. The main line's layout (run 64)
ends at 52.96%, 0.04 of a point inside the bound, which a later change of
the RTL can take (run record 26).

============================ ======================= ===============================
Item                         Run 6                   Fixed at RTL freeze
============================ ======================= ===============================
synthesized cell area        913,342 um2             913,342 um2
growth factor                1.20                    1.14
cells after placement and    57,994 cells, 1.041 mm2 1.041 mm2
repair
macros                       1.089 mm2               1.089 mm2
core                         2,337.60 x 1,799.28     2,307.84 x 1,776.60
core area                    4.206 mm2               4.100 mm2
die                          2,357.76 x 1,821.96     2,328.00 x 1,799.28
die area                     4.296 mm2               4.189 mm2
utilization                  50.65%                  52.0%
============================ ======================= ===============================

Registers dominate the cell area, because every register is a scan flop of
63.5 um2 (``sg13g2_sdfrbpq_1``). Each 1,000 registers add 0.072 mm2 of cells
with the growth factor, or about 1.8 points of utilization on the fixed core,
so an RTL change of more than about 550 registers would leave the one-point
band.

The middle-upper and north rows set the least core width. Two 784.48 um macros,
four 10 um side halos, a 160 um channel and strips of 100 um (west) and 160 um
(east) need 2,028.96 um, which holds for 0.55 mm2 of cells or more. The core
of the first estimate, 2,089.44 um, left 60.5 um over, and the cores in the
table above leave 279 to 309 um. The spare width goes to the east strip. A
narrower core would give up the west strip down to 90 um first and then the
channel down to 150 um, the least that holds the pins at its mouths. The rows
then need 2,008.96 um.

Rows and columns
----------------

The positions in this section and in the Channel, Pins, Clock tree and
Revision B preparation sections were worked out for the first estimate of
the core, 2,089.44 x 1,602.72 um (estimate). On a larger core the script
keeps the west strip, the channel, the frame band and the three lower macro
rows at the same distance from the south-west corner of the core, holds the
north row against the north edge, and gives the added width to the east strip
and the added height to the parse band.

The rows are the kit's 3.78 um rows on a 0.48 um site, cut by the macros and
their halos. The kit's cells need no well taps. Halos are 40 um on the pin
side of each macro, for the pin escape and the capture registers' fan-in, and
10 um on the other three sides. The floorplan script snaps each macro's lower
edge to the nearest row boundary and its west edge to the site grid, so the
positions below move by less than one row.

From south to north:

==================== ================= ====================================== ===========
Row or band          y                 Contents                               Orientation
==================== ================= ====================================== ===========
south halo           10.00 - 20.00
south row            20.00 - 239.77    frame buffer 0 (west), 1 (east)        MX
pin halo             239.77 - 279.77
frame band           279.77 - 429.77   frame buffer write and capture
                                       registers, frames out, crossing bus
                                       stage 1
pin halo             429.77 - 469.77
middle-lower row     469.77 - 689.54   frame buffer 2 (west), 3 (east)        R0
side halos           689.54 - 709.54
middle-upper row     709.54 - 900.88   flow table (west), flow context (east) MX
pin halo             900.88 - 940.88
parse band           940.88 - 1443.94  ingress register, aligner, key
                                       scanner, walker, flow unit, extractor,
                                       descriptor FIFO, crossing bus stage 2
pin halo             1443.94 - 1483.94
north row            1483.94 - 1602.72 format program 0 (west), 1 (east)      R0
north halo           1602.72 - 1612.72
==================== ================= ====================================== ===========

The macros and their halos take 949.66 um of the core's height, and the two
bands share the other 653.06 um. The frame band gets 150 um and the parse band
503.06 um, so that both sit between 30% and 45% local density with about
0.10 mm2 and 0.45 mm2 of cells (estimate). The pins of the south and
middle-lower rows face the frame band, and those of the middle-upper and north
rows face the parse band.

From west to east:

============= ======================= ======================= ===================
Column        Middle-upper and north  South and middle-lower  Width
============= ======================= ======================= ===================
west strip    10.00 - 110.00          10.00 - 208.99          100.00 and 198.99
west macros   120.00 - 904.48         218.99 - 904.48         784.48 and 685.49
channel       914.48 - 1074.48        914.48 - 1074.48        160.00
east macros   1084.48 - 1868.96       1084.48 - 1769.97       784.48 and 685.49
east strip    1878.96 - 2099.44       1779.97 - 2099.44       220.48 and 319.47
============= ======================= ======================= ===================

The strip and channel widths are between halos. The frame buffers of each
column are aligned with the channel, so it runs straight from edge to edge
and the 99 um by which they are narrower widens the strips beside them. The
west strip carries the ingress beats down from the parse band to the frame
buffer's write registers. The east strip holds the descriptor output registers
at the north-east, the frames-out output registers beside the frame band, and
the register port in the south-east corner beside frame buffer 1.

Every SRAM read lands in a capture register beside the macro's pins, and the
read leaves about 0.6 ns for the wire and the capture register's setup. The
capture registers are therefore placed along the pin edge, just outside the
40 um halo. The hold repair into the SRAM pins (500 to 900 delay cells of
about 16.3 um2, 8,200 to 14,700 um2, estimate) is placed in the bands beside
the same halos.

SRAM read data loads
--------------------

Each SRAM data output drives one wire to the logic beside its pin edge. The
kit's Liberty views of all three macros limit the load on the read data
buses (``A_DOUT``, and ``B_DOUT`` on the two-port macro) to 0.064 pF at every
corner, and give no ``default_max_capacitance``. The delay and slew tables of
these pins are indexed by load from 0.0008 to 0.064 pF, so the limit is the
end of the tables, and a load within it is never extrapolated.

The flow's platform folder holds its own copies of the single-port views, in
which the same limit is written ``"6.4e-14"``, a value in farads in a library
whose unit is the picofarad. Read from those copies, the 256 read data pins
of the four single-port macros were each over a limit of almost nothing, so
the repairs buffered them and the repair after routing still reported every
one of them. Sign-off reads a copy of those views with the limit mended to
0.064 pF, and its electrical check passes every SRAM output of run 18, whose
largest SRAM load is under half of the limit (worst ``B_DOUT[0]`` of frame
buffer 3 at 31.1 fF typical and 31.6 fF fast). The flow now reads the SRAMs'
Liberty from the kit (``macro_lib`` in the flow settings).

The largest loads below were taken at the slow corner on sign-off's
extraction of run 18 and of run 20, which is the same RTL rebuilt with the
kit's Liberty for the SRAMs. Run 20 no longer buffers the single-port outputs
at the pin, so their wires run further to the logic.

=================================== ======== =========== ======= ======= =============================================
Macro                               Limit    Table index Run 18  Run 20  Pin of the largest load, run 18
=================================== ======== =========== ======= ======= =============================================
flow table and context (1P 512x64)  0.064 pF 0.8-64 fF   12.6 fF 42.4 fF ``u_flow_unit.u_flow_ctx.u_macro/A_DOUT[13]``
format programs (1P 256x64)         0.064 pF 0.8-64 fF   10.1 fF 37.1 fF ``u_flow_unit.u_program0.u_macro/A_DOUT[39]``
frame buffer (2P 512x32)            0.064 pF 0.8-64 fF   31.5 fF 35.0 fF ``u_frame_buffer.u_lane2.u_macro/B_DOUT[8]``
=================================== ======== =========== ======= ======= =============================================

Every load lies within the tables' range on both layouts, so no capture
register was moved for it. Sign-off's electrical check on run 20 read the
same largest load, 42.44 fF of 64 fF.

Channel
-------

The channel carries the crossing bus on Metal2 and Metal4, so that the bus
never passes over an SRAM. Its 272 wires on two layers at 0.48 um take 65.3 um
of each layer, 41% of the channel's vertical tracks. Beside the macro rows the
channel has a partial placement blockage with a maximum density of 30%
(estimate), which keeps room for the bus, its repeaters and the clock trunk.

Stage 1 of the bus holds 272 scan flops, 17,273 um2. The channel's width of
the frame band (160 x 150 um) would be 72% full, so stage 1 has a region of
320 x 150 um centred on the channel (834.48 to 1154.48), at 36%. Stage 2 has
the channel's width of the north half of the parse band (160 x 252 um), at
43%. Each pin is then at most about 520 um from its stage, against the
3.788 ns left inside the budget, and the two stages are 760 to 1,170 um apart
with a whole cycle between them.

Pins
----

Pins on the south and north edges use Metal2 and Metal4, and pins on the west
and east edges use Metal3 and Metal5. Within a group, neighbouring pins
alternate between the two layers, and each pin lies on a track of its layer.

======================= ===== ===== ========= ======== ====== ======================
Group                   Edge  Pins  Layers    Pitch    Span   Position
======================= ===== ===== ========= ======== ====== ======================
test ports              south 18    M2, M4    1.92     32.6   x 93.2 - 125.8
pb_in, clk, rst_n       south 274   M2, M4    0.48     144.0  x 922.48 - 1066.48
register port           south 78    M2, M4    1.92     147.8  x 1865.8 - 2013.6
pb_out                  north 272   M2, M4    0.48     144.0  x 922.48 - 1066.48
ingress                 west  148   M3, M5    1.68     247.0  y 1068.9 - 1315.9
frames out              east  163   M3, M5    1.68     272.2  y 218.7 - 490.9
descriptors             east  130   M3, M5    1.68     216.7  y 1383.3 - 1600.0
======================= ===== ===== ========= ======== ====== ======================

The block has 1,083 signal pins: 370 on the south edge, 272 on the north, 148
on the west and 293 on the east. Each group is centred on the region that its
registers occupy: the test ports on the west strip, the register port on the
east strip, the ingress on the parse band and frames out on the frame band.
The descriptor pins end at the north-east corner, beside their output
registers.

The crossing bus pins are at a pitch of two tracks on each layer, 0.96 um,
with Metal2 and Metal4 interleaved, so neighbouring pins are 0.48 um apart.
At 1.5 um a layer the 272 pins would need 204 um, more than the channel. Each
mouth holds two halves of 136 pins, each 64.8 um wide. At the south mouth
``clk`` (x 992.08) and ``rst_n`` (x 996.88) stand between the halves, 4.8 um
from each other and from the bus. ``pb_in_data[0]`` to ``pb_in_data[135]``
run west to east in the west half, and ``pb_in_data[136]`` to
``pb_in_data[255]`` and then ``pb_in_ctrl[0]`` to ``pb_in_ctrl[15]`` in the
east half. ``pb_out`` uses the same x for the same bit, so each bit runs
straight up the channel. The 144 um group leaves 8 um to each side of the
160 um channel. ``cfg_clk`` and ``cfg_rst_n`` stand at the centre of the
register port group.

Clock tree
----------

``clk`` enters at the south mouth of the channel. Its trunk runs up the
channel's centre line, in the gap between the two halves of the crossing bus,
to the middle of the core (y 811), 60 um west of the core's centre line. The
tree is balanced from the end of the trunk over all sinks of ``clk``,
the twelve SRAM clock pins included. Each SRAM clock pin is balanced with the
capture registers along its macro's pin edge.

The longest path runs from the pin to the descriptor output registers at the
north-east, about 2,700 um. Insertion delay is budgeted at 2.4 ns at the slow
corner (estimate), 0.3 ns under the limit of 2.7 ns. Skew is limited to 0.6 ns
over all sinks. The tree is built to 0.3 ns (estimate), which leaves 0.3 ns
for the difference between the tree builder's figure and the extracted one at
each corner and mode. The project's clock-tree script measures both figures
at every corner and mode, SRAM clock pins included.

``cfg_clk`` enters with the register port at the south-east. Its registers,
about 150 (estimate), sit in the south-east corner, and its tree stays local,
with an insertion delay under 1 ns (estimate). In ``shift`` mode both clocks
run at 25 MHz on the same trees. No chain mixes the two clocks, so the trees
are not balanced against each other.

Power grid
----------

The grid has three layers:

============ =========== ========= ========== ====================================
Layer        Direction   Width     Pitch      Placement
============ =========== ========= ========== ====================================
Metal1       east-west   0.44      3.78       rails on the row boundaries,
                                              ``VDD`` and ``VSS`` alternating
Metal5       east-west   2.0       20 a pair  over each SRAM, ``VDD`` and ``VSS``
                                              10 um apart
TopMetal1    north-south 8.0       60 a pair  over the whole core, ``VDD``
                                              centred at x 25 + 60k, ``VSS`` at
                                              x 55 + 60k
============ =========== ========= ========== ====================================

The TopMetal1 straps, 35 of each net, are the block's supply pins. The chip
connects its TopMetal2 straps to them, and the block draws no TopMetal2.
Where a TopMetal1 strap crosses a Metal1 rail of its net outside the macros,
a via stack joins them. Over each SRAM the Metal5 straps cross the macro's
Metal4 stripes and are joined to them by Via4 arrays, and the TopMetal1 straps
feed them through TopVia1. The Metal5 straps start 5 um from the pin edge, so
that at least two ``VDD`` straps cross the short ``VDD!`` stripes and the rest
cross ``VDDARRAY!``. A ``VDD`` strap that would fall in the gap between the
two (38.8 to 45.5 um from the pin edge, two-port 47.0 to 53.4 um) moves north
out of it. The straps take 20% of Metal5 over the SRAMs, which leaves the
rest for signals.

The power estimate at the typical corner (1.2 V, 25 C) and the workload's line
rate is:

========================== ======== ================================================
Consumer                   Power    Basis (estimate)
========================== ======== ================================================
frame buffer               24.5 mW  four lanes, one write and one read a beat at
                                    78.1 M beats/s, 42.3 and 36.0 pJ an access
flow memories              19.5 mW  flow table, context and format programs at
                                    one message every two cycles: table read,
                                    context read and write, two program reads
clock                      25 mW    register clock pins, about 9,000 registers
                                    at 26 fJ a cycle, 29 mW ungated, half of it
                                    in gated banks, plus the tree's wires and
                                    buffers
logic                      10 mW    31,000 cells, 10% activity, 12 fJ a
                                    toggle, doubled for glitches
crossing bus               5 mW     272 bits, half toggling each cycle, 400 fF each
leakage                    1 mW
total                      85 mW
========================== ======== ================================================

The grid is sized for 150 mW, 1.75 times the estimate, which is 125 mA on each
rail, or 37.3 mA/mm2 over the core. The limit is a static drop of 3% of 1.2 V,
36 mV, on each rail. The chip's TopMetal2 and its vias add their drop to the
block's, so the block's grid is designed to half of the limit, 18 mV.

The pitch of 60 um puts both nets over every strip and over the channel,
because any 64 um of width holds one strap of each net. The width follows from
the TopMetal1 drop in the worst case, where the chip feeds each strap only at
its two ends. A strap then drops J * P * rho * L^2 / (8 * W), with J the
current density, P the pitch, rho 0.021 ohm per square and L the core height.
With the densest column at twice the average and 9 mV of the 18 mV allowed,
W must be at least 3.4 um. TopMetal1's minimum density of 25% sets 8 um, which
gives 26.1% over the die.

================================= ========= =====================================
Part                              Drop      Basis (estimate)
================================= ========= =====================================
TopMetal1, fed at both ends only  3.8 mV    8 um straps, densest column at twice
                                            the average
via stacks, Metal1 to TopMetal1   0.3 mV    25 uA a stack at three times the
                                            average density, about 12 ohm
Metal1 rails                      0.06 mV   30 um to the nearer strap, 0.44 um
                                            wide
Metal5 over the flow context      0.04 mV   11.4 mA over the macro
total                             4.2 mV    against 18 mV
================================= ========= =====================================

Sign-off feeds each net over its TopMetal1 pins, which leaves out the
TopMetal1 term, so its figure should be near 0.4 mV at 150 mW. Both figures scale with
the measured power, and the grid keeps its 18 mV share up to about four times
the design figure. The current in each TopMetal1 strap stays under 4 mA,
against 120 mA allowed for an 8 um strap, and in each Metal5 strap between
TopMetal1 crossings under 0.1 mA, against 4 mA.

The sign-off figure assumes that the chip feeds every TopMetal1 strap along
its length. The chip's TopMetal2 must therefore run east-west over the block,
across the TopMetal1 straps, with one ``VDD`` and one ``VSS`` strap at most
every 100 um, and each TopMetal2 strap joined by a TopVia2 array to every
TopMetal1 strap of its net that it crosses. A TopMetal1 strap then drops at
most 0.015 mV between two crossings, at twice the average current density,
so the block's figure stands. With the chip fed only at the ends of the
TopMetal1 straps, the TopMetal1 term above (3.8 mV) is added instead.

Of the static-drop limit of 36 mV on each rail, the block takes 18 mV (1.5% of
1.2 V), measured from its TopMetal1 pins, and the chip's TopMetal2, bumps and
package take the other 18 mV. The drops of the two levels add, so the chip's
grid must hold its own part to 18 mV at the TopMetal2 crossings over the
block.

Revision B preparation
----------------------

Revision B moves the descriptor pins to the east half of the north edge and
keeps the clock tree, macros and grid, with each register on its clock leaf.
The base floorplan prepares for it. The 129 descriptor output registers sit in
the east strip beside format program 1 (x 1879 to 2099, y 1444 to 1613), at
22% density. The east strip is 220.48 um wide at the north edge, and the 130
pins fit in it at 1.5 um on each of Metal2 and Metal4, interleaved, in a span
of 96.75 um (x 1940.8 to 2037.6). Both the base pins on the east edge and
these pins then lie within about 200 um of the registers, against 3.488 ns
inside the output budget of 4.4 ns. The ingress input registers sit at the
west pins, so the higher input delay of 4.1 ns leaves 3.788 ns for a wire of
a few tens of micrometres.

Revision B
----------

Revision B is made as an ECO on the routed base layout, so its cells, clock
tree, macros and grid are those of the base. ``make revb`` runs
``eco/revb.tcl`` on ``build/flow/6_final.odb`` and writes the database, DEF,
netlist and GDS to ``build/revb``, with its own constraints in
``constraints/revb``. The script finds everything by query, so it runs on any
routed base:

1. The fillers are removed, and every cell that drives a clock net is marked
   don't-touch.
2. The north row is the row of macros nearest the north edge. The north-east
   strip runs from the east edge of its east-most macro plus the 10 um halo
   to the core's east edge, and never west of the die's centre line.
3. The 130 descriptor pins are placed on the north edge in bit order from
   west to east (``desc_data[0]`` to ``desc_data[127]``, ``desc_valid``,
   ``desc_ready``), on Metal2 and Metal4 in turn. The group is centred on the
   mean x of the cells behind the ports and kept 20 um inside the strip.
4. Each port buffer is moved to the top row under its pin, and the wires of
   the port nets and of the buffers' other nets are removed. Every cell that
   keeps its master and place is locked while the legalizer runs.
5. The changed nets are routed again globally and in detail, and the layout
   is timed on its extracted wires, with the kit LEF's cut resistance that
   sign-off reads. Repair changes only paths that miss 0.25 ns of setup or
   miss hold, and then paths that miss 0.05 ns of setup on the wires
   extracted with the slow corner's scaled capacitance, without moving other
   cells.
6. The changed nets are routed again, and the fillers return.

========================= ======================= ================================
Item                      Run 27 (revision A)     Revision B of it
========================= ======================= ================================
north-east strip          x 1878.80 - 2317.92     the same
descriptor pins           east edge, M3 and M5,   north edge, M2 and M4,
                          1.68 um pitch           0.96 um pitch (1.92 um a layer)
descriptor pin span       y 1569.12 - 1785.84     x 2173.92 - 2297.76
cells behind the ports    mean x 2235.84          the same
========================= ======================= ================================

The pin pitch is the crossing bus's pitch doubled, so each layer has three
free tracks between two pins. The group is centred on the cells behind the
ports, at 2235.84. The north halo of format program 1 ends 21 um below the
die edge, so no pin or wire of the group crosses a macro.

The budgets of revision B leave 3.488 ns inside the block on the descriptor
link (8.138 ns less 4.4 ns and 0.25 ns of setup uncertainty), each way, and
3.788 ns on the ingress inputs. The output registers need about 1.3 ns of
that at the slow corner with the moved port buffers. ``desc_ready`` drives
the descriptor FIFO's count through nine gates, and loses 0.7 ns to the new
budget. On release 1.1's base (run 27) the ECO adds no cell, moves 132 and
resizes 4. The count of changed cells and the timing are recorded with the
release's sign-off runs.

Estimates
---------

=================================================== =============================================
Figure                                              Replaced by
=================================================== =============================================
cell area 0.65 mm2                                  replaced by 0.913 mm2 synthesized and
                                                    1.041 mm2 in run 6
about 9,000 registers                               first synthesis, then the first full pass
growth factor 1.20                                  replaced by 1.14 from run 6
core and die size of the first estimate             replaced by run 6, whose utilization
                                                    is 50.65%
core and die size derived with 1.14                 fixed at RTL freeze, and held by the final
                                                    layout at 52%
band heights and strip widths                       the final layout
local densities of the bands and stage regions      placed run
channel blockage density of 30%                     placed run (routing congestion)
hold delay cells, 500 to 900                        placed run, then the sign-off runs
clock insertion delays and tree skew                clock-tree script on the placed run and on
                                                    the sign-off runs
power 85 mW and its parts                           the workload's measured power on the final
                                                    netlist, in the sign-off runs
static drop and strap currents                      sign-off runs, static IR drop
=================================================== =============================================

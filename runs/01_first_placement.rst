First placement of the full RTL
===============================

The first run of the whole top through placement, with every unit in the
RTL. It decided the core size and showed where the placed design stands
against the clock before the tree is built.

Synthesis gave 46,582 cells, 9,442 of them registers, and 0.809 mm2 of
standard cells, against the 31,000 cells and 0.54 mm2 that the plan
expected. Counting each flop as its scan twin (63.5 um2 in place of 49.0 um2)
gives 0.947 mm2, and with a growth factor of 1.20 for the clock tree and
repair the core at 52% is 2,358.72 by 1,814.40 um (4.280 mm2), not the
3.34 mm2 of the plan. The rows fit with the west strip at 100 um, the
channel at 160 um and an east strip of 490 um.

=============================== ============ ============
Figure                          Plan         This run
=============================== ============ ============
synthesized cells               31,000       46,582
registers                       9,000        9,442
placed standard cells           31,000       57,036
core                            3.34 mm2     4.280 mm2
utilization after placement                  49.7%
global placement overflow                    0.099
=============================== ============ ============

Placement repaired setup at the slow corner with ideal clocks. The worst
paths are the frame buffer reads into their capture registers, which were
placed in a 15 um region along each macro's pin edge:

::

    u_frame_buffer.capture_data[92]$_DFF_P_/D   required 7.54  arrival 7.54  slack  0.00
    u_frame_buffer.capture_data[79]$_DFF_P_/D   required 7.54  arrival 7.53  slack  0.01
    u_frame_buffer.capture_data[15]$_DFF_P_/D   required 7.53  arrival 7.47  slack  0.06
    u_walker.sec_valid$_DFFE_PP_/D              required 7.53  arrival 7.45  slack  0.07
    u_walker.state[1]$_DFFE_PP_/D               required 7.53  arrival 7.44  slack  0.09

A frame buffer read takes 6.96 ns from ``B_CLK`` at the slow corner with the
late derate, and the synchronous reset of the capture register adds an AND
gate of about 0.2 ns in front of it, which leaves nothing for the wire. Hold
reads -0.60 ns, into the SRAM address and data pins, before any hold repair
and with ideal clocks.

The floorplan and scan check passed all six groups: utilization, macros,
keep-outs, pin sides, routing layers and chains (seven chains of 1,337 or
1,338 clk flops and one of 83 cfg_clk flops). The placed netlist was proved
equal to the RTL with ``scan_en`` held low. The early sign-off passed its
sdc, constrained and exceptions checks.

Open
----

- The cell count is half again the plan's, which makes the core 28% larger.
- The SRAM read paths have no setup margin at placement. A capture register
  without the reset gate would gain about 0.2 ns.
- Clock tree, hold repair, routing and sign-off timing are not run yet.

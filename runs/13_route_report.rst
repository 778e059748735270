Route report on extracted wires
===============================

The route stage ended with a timing report on global-route estimates, taken
after the repair on extracted wires had changed the cells. On run 18 it read
setup 0.75 ns worse than sign-off, on paths that sign-off does not list
among its worst:

::

    u_cfg_core.response_rdata[23]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    9.28    9.75   -0.47 (VIOLATED)
    u_cfg_core.descriptors[23]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.88    9.15   -0.26 (VIOLATED)
    u_walker.state[0]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    9.16    9.36   -0.20 (VIOLATED)

The estimate follows the global routes, which the repair and detailed
routing no longer match, so the log gave no figure that could be held
against sign-off's.

Fix
---

The route stage now writes its database and DEF and then runs
``flow/route_report.tcl`` in OpenROAD on the DEF, with its log in
``logs/6_route_report.log``. The script extracts the routed wires as
sign-off does: the kit's nominal rules, each cut at the technology LEF's
resistance, and the capacitance scaled by 1.12 for the slow corner and 0.88
for the fast one. It writes a SPEF for each corner, reads both and the
functional constraints with the clocks propagated, and reports setup at the
slow corner, hold at the fast one, and slew, load and fanout against their
limits. ``make route-report`` runs it again on an existing routed DEF.

The report was made on the DEF of run 18, which commit ``7723315`` rebuilds
with the same checksum, with the kit's SRAM Liberty (Toubkal-HDR floorplan
and clocking, section SRAM read data loads):

======================= =================================== =================================== ===================================
Figure                  Route log, before                   Route report, after                 Sign-off, run F
======================= =================================== =================================== ===================================
wires                   global-route estimate               extracted                           extracted
setup slack, func slow  -0.47 ns                            +0.273 ns                           +0.273 ns
setup TNS               -1.62 ns                            0                                   0
worst setup endpoint    ``u_cfg_core.response_rdata[23]``   ``u_flow_unit.table_capture[0]``    ``u_flow_unit.table_capture[0]``
hold slack, func fast   +0.09 ns                            +0.052 ns                           +0.052 ns
worst hold endpoint     ``u_crossing_bus.stage1_data[211]`` ``u_ingress.in_data[64]``           ``u_ingress.in_data[64]``
pins over a limit       256 in the repair's last warning    0                                   0
worst load, slow        not reported                        ``rebuffer6663/X``, 296.5 of 300 fF ``rebuffer6663/X``, 296.5 of 300 fF
======================= =================================== =================================== ===================================

Setup and hold agree with sign-off to the picosecond, on the same
endpoints. The first version of the script scaled the fast corner by 0.88
over 1.12, because ``adjust_rc`` scales the extracted values and not those
of its last call, and read hold at +0.057 ns.

Extraction
----------

The router's own extraction was tried first and left larger gaps, so the
report uses the extractor that sign-off runs:

=========================================== ============ =====================================
Extraction of run 18, scaled 1.12 and 0.88  Setup slack  Worst setup endpoint
=========================================== ============ =====================================
router, cuts as in the router's session     +0.262 ns    ``u_walker.state[0]``
router, cuts at the LEF's resistance        +0.197 ns    ``u_walker.u_head_gate.u_gate/GATE``
OpenROAD, as sign-off                       +0.273 ns    ``u_flow_unit.table_capture[0]``
=========================================== ============ =====================================

The router's extraction reads 2.0% more capacitance than OpenROAD's over all
nets of run 18, and 2.8% more at the median net. The router's session also
holds the platform's wire values, whose ``set_layer_rc -via`` lines set Via1
to Via4 to 2 ohm, a tenth of the LEF's 20 ohm, and the repair on extracted
wires extracts with those. Both differences stay in the repair, whose setup
margin (``ROUTED_SETUP_MARGIN``) was set from the measured gap to sign-off.

Rebuild with the kit's SRAM Liberty
-----------------------------------

Run 20 is the flow rebuilt by make from the RTL of run 18 with the kit's
SRAM Liberty. Synthesis and placement no longer buffer the single-port
SRAMs' read data for a limit of almost nothing, and the repair after routing
ends with no pin over a limit.

================================ ============== ==============
Figure                           Run 18         Run 20
================================ ============== ==============
synthesized cells                44,808         44,286
placed cells                     58,828         58,569
design area                      2,131,370 um2  2,133,657 um2
setup slack, route report        +0.273 ns      +0.321 ns
setup slack, sign-off            +0.273 ns      +0.321 ns
hold slack, route report         +0.052 ns      +0.048 ns
hold slack, sign-off             +0.052 ns      +0.048 ns
pins over a limit, route report  0              0
pins over a limit, sign-off      0              0
largest SRAM load, slow          31.5 fF        42.4 fF
router violations                0              0
================================ ============== ==============

Sign-off's slack and electrical groups ran on run 20 (``--only
slack,electrical``) and passed, with the same endpoints as the route report:

::

    setup/func/slow_1p08V_125C | 0.32127 ns (at least 0), u_aligner.g_entry[7].data[7]$_DFF_P_/Q to u_walker.u_head_gate.u_gate/GATE
    hold/func/fast_1p32V_m40C | 0.048429 ns (at least 0), u_frames_out.g_entry[0].beat[59]$_DFF_P_/Q to u_frames_out.read_ptr[1]$_DFFE_PP_/SCD
    capacitance/func/slow_1p08V_125C | 0 pins over; worst u_flow_unit.u_flow_ctx.u_macro/A_DOUT[59] 42.44 fF (at most 64)

No other group of sign-off ran on run 20, and neither DRC, LVS nor the
project's checks of the routed layout were run. Its placed netlist was
proved equal to the RTL (``make equiv``, with the kit's SRAM Liberty), and
its placed design passed the floorplan and scan check. Run 20 was built with
the flow's default of eight router threads, and its route stage, run again
from its clock tree database with four threads and the route stage of this
record, wrote a DEF of the same checksum and printed the report's figures in
the table. The route report of run 18 came from ``make route-report`` on the
routed DEF, not from a route of the flow. The report covers the functional
mode only, and the shift mode and the typical corner stay with sign-off.

Runs
====

Each row is one run of the flow that decided something. Slack is at the slow
corner with the 5% derates and 0.25 ns of setup uncertainty, and before the
clock tree it is taken with ideal clocks, so hold is only indicative there.
Area is the standard cells and macros, and utilization counts both over the
core.

=== ================================== ========= ====== ======= ======= ======== ===== ======== ======== =====
Run Record                             Stage     Cells  WNS ns  TNS ns  Hold ns  DRC   Overflow Area mm2 Util
=== ================================== ========= ====== ======= ======= ======== ===== ======== ======== =====
1   ``01_first_placement.rst``         placement 57,036 -0.00   -0.00   -0.60    n/a   0.099    2.113    49.7%
2   ``02_first_route.rst``             route     61,019 -0.090  -0.605  +0.064   0     n/a      2.168    50.7%
3   ``03_extraction_and_margins.rst``  route     60,889 -0.006  -0.007  +0.046   0     n/a      2.166    50.5%
4   ``03_extraction_and_margins.rst``  route     60,624 +0.239  0.00    +0.042   0     15,514   2.152    50.7%
5   ``03_extraction_and_margins.rst``  route     59,959 +0.109  0.00    +0.044   0     n/a      2.151    50.7%
6   ``03_extraction_and_margins.rst``  route     57,994 +0.230  0.00    +0.032   0     13,327   2.130    50.6%
7   ``05_first_signoff.rst``           route     59,034 n/a     n/a     n/a      0     n/a      2.133    52.0%
8   ``05_first_signoff.rst``           route     58,746 +0.131  0.00    +0.054   0     n/a      2.132    52.0%
9   ``05_first_signoff.rst``           route     n/a    -0.202  -0.202  n/a      0     n/a      n/a      52.0%
10  ``06_route_repair.rst``            route     58,754 +0.131  0.00    +0.076   0     16,734   2.132    52.0%
11  ``06_route_repair.rst``            route     58,411 +0.186  0.00    +0.068   0     15,927   2.132    52.0%
12  ``07_two_pass_lead.rst``           placement 55,947 +0.16   0.00    -0.68    n/a   0.095    2.094    51.4%
13  ``07_two_pass_lead.rst``           placement 56,579 +0.16   0.00    -0.66    n/a   0.094    2.100    51.8%
14  ``11_revision_b.rst``              ECO       58,411 +0.186  0.00    +0.068   0     n/a      2.132    52.0%
15  ``12_final_closure.rst``           route     60,024 -0.115  n/a     +0.010   0     12,297   2.142    52.2%
16  ``12_final_closure.rst``           route     n/a    +0.211  0.00    +0.029   0     12,467   2.135    52.1%
17  ``12_final_closure.rst``           route     n/a    n/a     0.00    n/a      0     n/a      n/a      n/a
18  ``12_final_closure.rst``           route     58,828 +0.273  0.00    +0.052   0     15,309   2.131    52.0%
19  ``11_revision_b.rst``              ECO       58,828 +0.232  0.00    +0.052   0     n/a      2.131    52.0%
20  ``13_route_report.rst``            route     58,569 +0.321  0.00    +0.048   0     n/a      2.134    52.0%
21  ``14_walker_budget.rst``           route     n/a    +0.127  0.00    +0.099   0     n/a      2.184    53.3%
22  ``14_walker_budget.rst``           route     62,693 +0.124  0.00    +0.104   0     n/a      2.162    52.7%
23  ``14_walker_budget.rst``           route     62,805 +0.170  0.00    +0.057   0     n/a      2.166    52.8%
24  ``14_walker_budget.rst``           route     n/a    +0.196  0.00    +0.071   0     n/a      2.167    52.9%
25  ``14_walker_budget.rst``           route     63,025 +0.180  0.00    +0.055   0     n/a      2.169    52.9%
26  ``14_walker_budget.rst``           route     64,238 +0.175  0.00    +0.020   0     n/a      2.186    53.3%
27  ``15_release_signoff.rst``         route     63,028 +0.180  0.00    +0.055   0     n/a      2.169    52.9%
28  ``16_late_line_need.rst``          route     62,815 +0.169  0.00    +0.059   0     n/a      2.172    53.0%
29  ``19_held_lookup.rst``             route     64,337 +0.098  0.00    +0.019   0     n/a      2.184    53.3%
30  ``19_held_lookup.rst``             route     64,380 +0.167  0.00    +0.053   0     n/a      2.189    53.4%
31  ``18_skip_fold.rst``               route     69,350 -0.465  -66.675 +0.008   0     n/a      2.239    54.6%
32  ``18_skip_fold.rst``               route     63,913 +0.126  0.00    +0.049   0     n/a      2.187    53.3%
33  ``20_area_for_lookup.rst``         route     65,398 -0.169  -5.654  +0.076   0     n/a      2.203    53.7%
34  ``20_area_for_lookup.rst``         route     62,261 +0.220  0.00    +0.069   0     n/a      2.173    53.0%
35  ``20_area_for_lookup.rst``         route     62,076 +0.118  0.00    +0.060   0     n/a      2.160    52.7%
36  ``20_area_for_lookup.rst``         route     62,104 +0.097  0.00    +0.060   0     n/a      2.163    52.8%
37  ``20_area_for_lookup.rst``         route     64,837 -0.097  -2.459  +0.059   0     n/a      2.191    53.4%
38  ``20_area_for_lookup.rst``         route     62,147 +0.119  0.00    +0.048   0     n/a      2.165    52.8%
39  ``21_main_line_checks.rst``        route     62,750 +0.063  0.00    +0.063   0     n/a      2.168    52.9%
40  ``22_skip_and_next_beats.rst``     route     61,813 -0.028  -0.028  +0.030   0     n/a      2.158    52.6%
41  ``22_skip_and_next_beats.rst``     route     63,023 -0.032  -0.032  +0.036   0     n/a      2.170    52.9%
42  ``22_skip_and_next_beats.rst``     route     63,028 -0.150  -3.450  +0.062   0     n/a      2.167    52.9%
43  ``22_skip_and_next_beats.rst``     route     62,133 +0.163  0.00    +0.051   0     n/a      2.162    52.7%
44  ``22_skip_and_next_beats.rst``     route     62,330 +0.206  0.00    +0.039   0     n/a      2.164    52.8%
45  ``22_skip_and_next_beats.rst``     route     62,280 +0.041  0.00    +0.067   0     n/a      2.166    52.8%
46  ``24_step_estimate.rst``           route     n/a    +0.138  0.00    +0.042   n/a   n/a      2.177    53.1%
47  ``24_step_estimate.rst``           route     n/a    +0.105  0.00    +0.060   n/a   n/a      2.191    53.4%
48  ``24_step_estimate.rst``           route     62,968 +0.154  0.00    +0.035   0     n/a      2.171    53.0%
49  ``24_step_estimate.rst``           route     63,327 +0.066  0.00    +0.046   0     n/a      2.179    53.2%
50  ``26_dropped_lookup.rst``          route     63,781 +0.102  0.00    +0.037   0     17,820   2.185    53.3%
51  ``26_dropped_lookup.rst``          tree      n/a    n/a     n/a     n/a      n/a   n/a      n/a      n/a
52  ``26_dropped_lookup.rst``          route     62,716 +0.118  0.00    +0.070   0     14,746   2.172    53.0%
53  ``26_dropped_lookup.rst``          route     63,571 n/a     n/a     n/a      0     13,499   2.176    53.1%
54  ``26_dropped_lookup.rst``          route     62,641 +0.143  0.00    +0.071   0     14,514   2.173    53.0%
55  ``26_dropped_lookup.rst``          route     62,784 +0.154  0.00    +0.048   0     14,366   2.172    53.0%
56  ``26_dropped_lookup.rst``          route     62,281 +0.128  0.00    +0.033   0     13,972   2.168    52.9%
57  ``26_dropped_lookup.rst``          route     62,618 +0.137  0.00    +0.039   0     12,400   2.174    53.0%
58  ``26_dropped_lookup.rst``          route     62,647 +0.194  0.00    +0.043   0     13,619   2.171    53.0%
59  ``26_dropped_lookup.rst``          route     62,640 +0.182  0.00    +0.026   0     13,619   2.171    52.9%
60  ``26_dropped_lookup.rst``          route     62,596 +0.179  0.00    +0.065   0     13,026   2.175    53.0%
61  ``26_dropped_lookup.rst``          route     62,466 n/a     n/a     n/a      0     13,836   2.178    53.1%
62  ``26_dropped_lookup.rst``          route     62,640 n/a     n/a     n/a      0     13,619   2.168    52.9%
63  ``26_dropped_lookup.rst``          tree      n/a    n/a     n/a     n/a      n/a   n/a      n/a      n/a
64  ``26_dropped_lookup.rst``          route     62,649 +0.194  0.00    +0.043   0     13,619   2.171    53.0%
65  ``28_frame_values_and_rate.rst``   route     n/a    +0.194  0.00    +0.043   0     n/a      n/a      n/a
66  ``28_frame_values_and_rate.rst``   route     n/a    n/a     n/a     n/a      0     n/a      2.188    53.4%
67  ``28_frame_values_and_rate.rst``   tree      n/a    n/a     n/a     n/a      n/a   n/a      n/a      n/a
68  ``28_frame_values_and_rate.rst``   placement n/a    n/a     n/a     n/a      n/a   n/a      2.209    53.9%
69  ``28_frame_values_and_rate.rst``   route     62,129 +0.113  0.00    +0.053   0     13,411   2.176    53.1%
70  ``28_frame_values_and_rate.rst``   route     62,631 n/a     n/a     n/a      0     8,601    2.178    53.1%
71  ``28_frame_values_and_rate.rst``   route     59,700 +0.201  0.00    +0.077   0     13,312   2.154    52.5%
72  ``28_frame_values_and_rate.rst``   route     60,877 +0.096  0.00    +0.074   0     18,678   2.161    52.7%
73  ``29_lead_and_key_issue.rst``      route     60,612 +0.103  0.00    +0.068   0     18,990   2.159    52.6%
74  ``29_lead_and_key_issue.rst``      route     61,789 +0.081  0.00    +0.071   0     10,813   2.170    52.9%
75  ``29_lead_and_key_issue.rst``      route     61,789 +0.081  0.00    +0.071   0     10,813   2.170    52.9%
76  ``30_type_store_far_ends.rst``     route     61,414 +0.141  0.00    +0.079   0     15,901   2.167    52.8%
77  ``31_timing_word.rst``             route     62,358 +0.156  0.00    +0.071   0     n/a      2.180    53.2%
78  ``31_timing_word.rst``             route     60,761 +0.240  0.00    +0.052   0     16,340   2.164    52.8%
79  ``32_waiting_timing_word.rst``     route     61,709 +0.200  0.00    +0.072   0     9,098    2.168    52.9%
80  ``32_waiting_timing_word.rst``     route     61,488 +0.157  0.00    +0.052   0     12,434   2.168    52.9%
81  ``32_waiting_timing_word.rst``     route     61,934 +0.135  0.00    +0.084   0     11,561   2.174    53.0%
82  ``33_application_header_lead.rst`` route     63,003 +0.167  0.00    +0.070   0     n/a      2.179    53.2%
83  ``33_application_header_lead.rst`` route     63,048 +0.199  0.00    +0.076   0     n/a      2.186    53.3%
84  ``33_application_header_lead.rst`` route     62,403 +0.132  0.00    +0.058   0     n/a      2.178    53.1%
85  ``33_application_header_lead.rst`` route     61,934 +0.135  0.00    +0.084   0     n/a      2.174    53.0%
86  ``33_application_header_lead.rst`` route     61,934 +0.136  0.00    +0.084   0     n/a      2.174    53.0%
87  ``33_application_header_lead.rst`` route     61,488 +0.157  0.00    +0.052   0     n/a      2.168    52.9%
88  ``33_application_header_lead.rst`` route     62,713 +0.113  0.00    +0.083   0     n/a      2.180    53.2%
89  ``33_application_header_lead.rst`` route     62,140 +0.160  0.00    +0.071   0     n/a      2.177    53.1%
90  ``33_application_header_lead.rst`` route     62,364 +0.100  0.00    +0.074   0     n/a      2.175    53.0%
=== ================================== ========= ====== ======= ======= ======== ===== ======== ======== =====

Runs 7, 8 and 9 are runs B, C and D of their record, and run 11 (record 06) is the final layout. Runs 1, 12 and 13 give the router's own figures with ideal clocks, runs 12 and 13 on the RTL before and after the two-pass change. Run 14 is revision B, an ECO on run 11. Runs 15 to 17 are layouts of the two-pass RTL, run 18 is the final layout of revision A and run 19 revision B, the ECO on it. Run 20 is the RTL of run 18 rebuilt with the kit's SRAM Liberty, and gives sign-off's figures from its slack and electrical groups alone, which the route stage's report equals. Runs 21 to 25 are layouts of the RTL of record 14: run 21 with nine extractor slots and run 22 with eight, both with the router's own extraction figures, runs 23 and 24 with eight slots, the kit's SRAM Liberty and the route stage's report, run 25 with nine slots on the final RTL, and run 26 with line 1's field bytes read in the step after a late line 1, not kept. Run 27 is the layout of release 1.1, which ``make signoff`` built from a clean checkout, with sign-off's figures from its whole run H (record 15). Run 28 is the RTL of record 16, with a late line 1's field bytes in the section need from the application step. Run 29 adds the lookup of a beat that waits at the pins and holds the next frame's second beat, and its outline check fails; run 28's RTL rebuilt beside it gave run 28's figures again. Run 30 is a smaller form of run 29's RTL, not kept. Runs 31 and 32 are layouts of the RTL of record 18, the payload skip folded into the section's last step and the skip in a cycle of its own that sets up the next step's byte selects, neither taken. Runs 33 to 38 are record 20's layouts with shared tie cells and area recovery after routing, and run 38 is the lookup at the pins with the register port's fix. Run 39 adds the fix of review case P1 and is the layout of the main line after release 1.2, with sign-off's groups run on it (record 21). Runs 40 to 44 are record 22's layouts of the payload skip's cycle on the lookup at the pins, the keyless second beat, the section head bank and the fourth beat behind two tags, each added to the run before; run 44 is run 43's RTL with the repair on extracted wires taking each cut at the kit LEF's resistance, the RTL and flow of commit ``e252ab5`` and the layout of release 1.3, which ``make signoff`` rebuilt bit for bit (record 23). Run 45 adds the fix of review case K1 and is the layout of release 1.4, which ``make signoff`` rebuilt bit for bit (record 25). Runs 46 to 48 are layouts of record 24's lead rules: runs 46 and 47 of its first form, with and without the own frame's hold at twelve estimated steps, run 48 of the change as it first landed, and run 49 of it with the second review's fixes, the main line's layout; fourteen sign-off groups pass on runs 48 and 49. Runs 50 to 64 are record 26's layouts: run 50 recovers area after the clock tree, run 51 (stopped after the tree) has clock clusters of 12, runs 52 to 58 place at density 0.80 or give the repairs' slack beyond their aim back to area, on three netlists, run 59 is run 58 with the antenna repair's diode before detailed routing, runs 60 to 63 try limits on the clock tree's leaves on run 59 (run 63 stopped in routing), and run 64 is run 58 with the route stage's antenna ECO, record 26's main line layout. Runs 65 to 72 are record 28's: run 65 rebuilds run 64's commit from an empty build folder, run 66 is the first form of the input select with the waiver for frames of at most eight steps (53.36%), runs 67 and 68 take synthesis buffers out before placement (stopped), runs 69 and 70 synthesize run 66's RTL at high and highest effort, run 71 adds the router's optimization settings to run 69, and run 72 is the main line's layout with every change of the record, on which the whole sign-off run S of revision A ran. Runs 73 to 75 are record 29's: run 73 adds the section step's lead to run 72's RTL, run 74 the key issue past an empty output register, and run 75 rebuilds run 74's layout, byte for byte, from the main line with the two-pass flags, which leave the nine-slot netlist unchanged; the whole sign-off runs T and U of both revisions ran on it. A ``make signoff`` from a clean checkout of run 72's commit rebuilt run 72's routed DEF byte for byte and was stopped in revision A's DRC when the main line moved on. Run 76 is record 30's layout of the main line with one set of type values per frame and section ends checked at any distance, which the six-slot pricing leaves unchanged at nine slots; the whole sign-off runs V and W of both revisions ran on it. Runs 77 and 78 are record 31's layouts of the application header that steps without its timing word: run 77 of its first form, whose clock-gate enable repair left it outside the outline (53.16%), and run 78 of the form that landed, the main line's layout, on which the whole sign-off runs Y and Z of both revisions ran. Runs 79 to 81 are record 32's layouts of the waiting section's timing word: run 79 with the core reset's select kept as one net, run 80 without it, the main line's layout, on which the whole sign-off runs AA of revision A and AB and AC of revision B ran (AB on the ECO's first form, which missed setup), and run 81 with the application header's lead for its first section's payload as well, which reads 53.02% and was not kept. Runs 82 to 90 are record 33's layouts of the application header's lead in seven forms, each from scratch by the make targets with four layout threads: runs 82 to 84 and 88 to 90 of new forms, run 85 record 32's form rebuilt with run 81's figures, run 86 that form with area recovery on routed wires, and run 87 run 80's RTL rebuilt with run 80's figures. None is inside the outline (53.02% to 53.32% by the outline check), and run 80 stays the main line's layout. Run 73 adds the section step's lead of record 29, and run 74 also the key issue that passes the key queue's output register. Utilization here is rounded; the outline check reads 52.96% on runs 58 and 64 and 52.94% on run 59. Runs 2 to 6 give
sign-off's figures on the extracted layout (setup at the slow corner, hold at
the fast one). Overflow is the placer's density overflow for runs 1, 12 and 13, and for
the routed runs the tracks that global routing left over capacity, which
detailed routing then cleared. DRC counts the markers of the router's own
checker, as sign-off's routing check runs it, and the kit's DRC deck was not
run. A figure marked n/a was not kept.

Records without a flow run of their own: ``04_slot_count.rst`` (the
extractor's slot count, from trial synthesis), ``08_gate_level_reset.rst``
(the gate-level reset run in capture mode, on the netlists of runs A and 11),
``09_two_pass_second_attempt.rst`` (the key hold on a frame's third beat
and the shorter grant path, from bench runs and trial synthesis) and
``10_lead_third_attempt.rst`` (a lead between frames counted in walker
cycles, not adopted). Runs E to G, the whole sign-off runs of run 11 and of
both final revisions, are in ``12_final_closure.rst``, runs H and I, the
whole runs of release 1.1, in ``15_release_signoff.rst``, and runs J to L,
those of release 1.2, in ``17_release_signoff.rst``.

``signoff.csv`` is written by the sign-off command's ``--record`` option, one
row of figures for each level (``toubkal_hdr`` for revision A and
``toubkal_hdr_revb`` for revision B). The rows come from runs AA and AC, the
whole runs of both revisions on run 80 (record 32).

Runs
====

Each row is one run of the flow that decided something. Slack is at the slow
corner with the 5% derates and 0.25 ns of setup uncertainty, and before the
clock tree it is taken with ideal clocks, so hold is only indicative there.
Area is the standard cells and macros, and utilization counts both over the
core.

=== ============================ ========= ====== ======= ======= ======== ===== ======== ======== ==========
Run Record                       Stage     Cells  WNS ns  TNS ns  Hold ns  DRC   Overflow Area mm2 Util
=== ============================ ========= ====== ======= ======= ======== ===== ======== ======== ==========
1   ``01_first_placement.rst``   placement 57,036 -0.00   -0.00   -0.60    n/a   0.099    2.113    49.7%
=== ============================ ========= ====== ======= ======= ======== ===== ======== ======== ==========

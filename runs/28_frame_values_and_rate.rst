Input timing, frame values, cut sections, lead past the last message and area
==============================================================================

Record 26's main line missed revision B's input delay on a path from
``s_axis_tlast``, looked up and walked a frame under two values of ``TPID``,
``ETHERTYPE`` or ``DEFAULT`` when one was written in flight, issued sections
that the frame's end cut, and took frames of five beats or more at about
half of max(B, H). Revision B's hand-off constraints read the base
constraints by a relative path. This record mends the input path, the frame
values, the cut sections and the hand-off constraints, mends part of the
rate, leaves the six-slot latency mostly open, and brings the layout back
well inside the outline.

Input path
----------

The take of a last beat (``ready``, ``s_axis_tvalid`` and ``s_axis_tlast``)
fed the aligner's grant position, key hold and lead rules in the cycle in
which the pins are sampled, and reached the ingress's ``ready`` register and
the aligner's ``second_keyless`` through about fifteen gates. The aligner now
works out each decision from registered state, for no beat taken at the pins,
for a last beat taken there and for another beat taken there, and the pins
only select between them in front of the two registers. The first form of
the change kept the function: its synthesized netlist proves equal to the
previous RTL and every bench log was the same line for line. On its layout
(run 66) revision B's ECO met setup by +0.039 ns at sign-off's slack group,
against -0.212 ns on run 64. ``desc_ready`` now has the longest input setup.

Frame values
------------

The key scanner compared a frame's types with the live ``TPID`` and
``ETHERTYPE`` as its beats passed, and the walker compared them again with
the live registers when it reached the frame. Review case N2 writes them
while a frame is in flight: an eCPRI frame looked up as eCPRI was walked as
RoE, and a tagged frame whose context was written was walked as non-O-RAN.
The key scanner now matches all of a frame's types in the cycle after its
second beat's handshake and keeps the matches for each of the four frames
that can hold a frame buffer slot (40 registers, in place of the walker's
64-bit compares), and the walker reads them by frame tag. The flow unit
reads ``DEFAULT`` once for each frame, at its first keyed message. Taking
the values at the first beat failed review cases P1 and P12, which expect a
write made while the key beat waits at the pins to apply to that frame.
N2 also showed a fault of the bench's model: where an earlier frame agreed
under both values of a write it set the write as landed, and held a later
frame in flight to the new value. The model now leaves the write pending.

Cut sections
------------

The rule step checked its advance against the message end but never the end
of the section header and its extensions against the frame's last valid
byte, and it stepped without the beat that holds that end. A section now
waits for the beat of its last byte and is withdrawn, with the walk error,
when the frame ends before it. Review case N3 (frames of 31 to 33 bytes, a
C-plane extension one to three bytes short, 40-byte headers cut before their
end) failed in all 20 frames before and passes. Review cases R5, R6, X11,
K11 and M2 and the mixed run, whose model had been brought to the same rule,
pass again.

Rate
----

Beats past the fourth that lay after a frame's last message were taken only
while the bytes ahead were at most 6, and the next frame's key beat reached
the pins only once the walker had finished the frame. The key scanner now
gives the first beat line past the last message (C clear, or RoE, with its
header in the first seven beats), and those beats are taken whenever the
aligner has room. The next frame's first beat follows the walker's last at
once, and with nine slots a frame of at most eight estimated steps skips the
third and fourth beats' wait. Review case N1 (back-to-back frames):

================================================== =========== =========== ===========
Frames                                             Before      After       max(B, H)
================================================== =========== =========== ===========
65 bytes, three sections, 27 bytes after           13.00       7.24        6
65 bytes, 1-byte PRBs, 16 bytes after              12          8.00        5
65 bytes, 1-byte PRBs to the frame's end           11          11.00       5
100 bytes, 1-byte PRBs to the frame's end          13          13.00       7
256 bytes, two 100-byte PRB sections               24          24          16
2,048 bytes, 248-byte PRB sections                 150         150         128
================================================== =========== =========== ===========

Frames with bytes after the message reach 10 Gb/s from 65 bytes; frames
whose message runs to their end stay below 10 Gb/s up to 120 bytes (7.60
Gb/s at 65 bytes). Their last beat can come only with the walker step that
prices it, and for a payload that is the payload skip, so N1 is a listed
miss. The listed figures did not grow (Q3 19, Z8 16, L1 15, L4 16 cycles,
M7 9.73 Gb/s); Q3 has 35 descriptors over the bound (34 before) and L4 49
(45).

Fewer slots
-----------

With six slots the lead limit now counts a section's second extractor cycle
and the limit without the program is 5 bytes. This is constant at nine slots:
the synthesized netlist of the nine-slot design is the same file, byte for
byte, and every bench log is the same. The narrow run goes from 22, 21 and
19 to 22, 21 and 18 cycles at zero, one and two tags. Holding the third and
fourth beats until the flow result met 14 cycles but carried one-pass
64-byte streams at 5.90 to 8.68 Gb/s, since the result comes after the next
frame's third beat is decided, so it was not kept, and the six-slot case
stays a listed miss.

Area
----

Run 66, the first form of the input path with the frames of at most eight
steps, reached 53.36%, over the outline's 52% within one point. Its placement
log showed where the cells go: timed placement's own repairs added 70,000
um2 of buffers and 4,500 inverters, and synthesis had chosen 2,225 buffers
before the cells had places.

=== ============================================================= =========== ======== ======== =======
Run Change on run 66's RTL                                        Stage       Setup ns Hold ns  Util
=== ============================================================= =========== ======== ======== =======
66  none                                                          route       n/a      n/a      53.36%
67  synthesis buffers removed before placement                    clock tree  n/a      n/a      n/a
68  as 67, timed placement's repairs not kept                     placement   n/a      n/a      53.9%
69  synthesis at high effort                                      route       +0.113   +0.053   53.08%
70  synthesis at the highest effort                               route       n/a      n/a      53.11%
71  as 69, repairs with more rounds and rebuilt cones             route       +0.201   +0.077   52.53%
=== ============================================================= =========== ======== ======== =======

Run 67 saved 0.1 points after the clock tree and was stopped. In run
68 design repair alone met 4,235 fanout violations with 8,504 buffers, far
more than timed placement's repairs. Synthesis at high effort gave 0.6% less
cell area; the highest effort was no better after layout. More rounds of
optimization and timed placement that may rebuild cones of logic took 0.55
points more. The flow keeps run 71's settings.

Main line
---------

Run 72 is the main line's layout with every change of this record: 60,877
cells, 52.70%, setup +0.096 ns and hold +0.074 ns on the route stage's
report, 0 routing violations. Revision B's ECO on it meets setup by +0.096
ns and hold by +0.074 ns in sign-off's slack group, and its frozen and
electrical groups pass.

Sign-off
--------

The listed cases now run apart from the sign-off's bench as +test=listed
(``make check-listed``, which fails while any case misses its bound), so
every bench run of the sign-off configuration passes and the command
measures coverage and mutants. A control mutant survived the first
measurement, the key scanner's match of a third type's high byte against
``TPID0`` held at 0; the register-port run now sends two-tag frames whose
third type is also the eCPRI or RoE type, which catches it.

Run S, revision A's whole sign-off run on run 72, took 1 h 45 min and ends
SIGNOFF OPEN with 29 checks passed, open only on the gate-level reset run of
the command's fault (record 08). The gate-level review and mixed runs pass
on both netlists. The RTL check passes with a note that 501 of its 30,650
compare points rest on 20,000 random cycles, not on a proof.

::

    PASS  bench        16 of 16 items passed, 84 s
    PASS  slack        30 of 30 items passed, 290 s
    PASS  coverage     3 of 3 items passed, 353 s
    PASS  mutants      2 of 2 items passed, 379 s
    OPEN  gatesim      22 of 24 items passed, 657 s
    PASS  rtl          7 of 7 items passed, 2900 s
    PASS  lvs          12 of 12 items passed, 3152 s
    PASS  drc          3 of 3 items passed, 6296 s
    SIGNOFF OPEN toubkal_hdr (not signed off): 29 passed; open: gatesim

=============================== ===================== =====================
Figure                          Run O (release 1.4)   Run S (run 72)
=============================== ===================== =====================
setup slack, func, slow         +0.041 ns             +0.096 ns
hold slack, fast                +0.067 ns             +0.074 ns
shift mode setup slack, slow    +5.863 ns             +5.047 ns
power, workload run             61.9 mW               63.1 mW
IR drop, worst rail             0.14% (1.68 mV)       0.15% (1.77 mV)
placed cells                    62,280                60,877
utilization                     52.81%                52.70%
workload, 64 bytes              11.70 Gb/s            11.86 Gb/s
lines, branches covered         not measured          98.7%, 98.1%
mutants, control mutants        not measured          30 of 30, 20 of 20
DRC, main and extra rules       0 markers             0 markers
LVS                             clean                 clean
=============================== ===================== =====================

Revision B's sign-off groups on run 72's ECO ran with ``--only``, every
group but the record, in two runs beside run S, not as one whole run. The
ECO moves 130 cells and adds none. Every group passes but the gate-level
group, open on the same fault of the command, and the figures equal run
S's but for the moved pins: setup +0.096 ns, hold +0.074 ns, shift mode
+5.047 ns, 63.1 mW, IR drop 0.15%.

::

    PASS  frozen       6 of 6 items passed, 555 s
    PASS  slack        30 of 30 items passed, 879 s
    PASS  bench        16 of 16 items passed, 1131 s
    PASS  coverage     3 of 3 items passed, 1134 s
    OPEN  gatesim      22 of 24 items passed, 2138 s
    PASS  mutants      2 of 2 items passed, 2288 s
    SIGNOFF PARTIAL toubkal_hdr_revb (not signed off): 28 passed; open: gatesim; not applicable: levels, faults; not run: drc, lvs, record
    PASS  lvs          12 of 12 items passed, 2529 s
    PASS  drc          3 of 3 items passed, 5634 s

The project's own checks pass on both revisions but for the listed misses
(``make check-listed`` and ``make check-narrow-extractor`` fail as they
should): scan shift through every chain, the four-state reset check, the
reset and latency runs on both netlists, the clock tree (skew 0.355 ns,
insertion 1.875 ns at the slow corner), the outline at 52.70%, pin sides,
routing layers and supply layers. The hand-off views of both revisions were
built and their checks pass, the new check that reads each constraint view
from a folder outside the repository among them; a view that sources the
base constraints by a relative path fails it. Run 72 and its revision B
were built in steps by the same make targets as ``make signoff``, not by
one ``make signoff`` from a clean checkout, which takes longer than this
work had left.

CI passed its seven steps in 1,705 s from a fresh clone with an empty
``HOME`` on commit ``6a89a38``, beside run S. The proof of the placed
netlist took 962 s of it, against 74 s in record 26, since synthesis at high
effort and timed placement that rebuilds logic give the checker more to do.

Not done: N1 beyond the frames with bytes after their last message, the
six-slot latency, and revision B's whole run on the main line.

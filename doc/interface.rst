Toubkal-HDR interface
=====================

``toubkal_hdr`` takes Ethernet frames from the MAC on the ingress stream,
returns them on the frames-out stream with a frame tag, and sends one
descriptor for each O-RAN section, followed by one end-of-frame record for
each frame, on the descriptor link. The packet buffer's egress bus passes
through the block on the crossing bus. Software configures the block through
the register port, which runs on its own clock. All other interfaces run on
``clk``.

Every input is registered at its pin and every output comes from a register.
The exceptions are ``m_axis_tready`` and ``desc_ready``, which drive the load
enable of their output stage directly, and ``s_axis_tvalid`` and
``s_axis_tlast``, which also select, in the cycle in which they are sampled,
between three grant decisions that the aligner computes from registered
state (no beat taken, a last beat taken, another beat taken). The selected
decision is registered in ``s_axis_tready``. ``desc_ready`` has the longest
input setup. No combinational path runs from an input port to an output port.

The encodings of the section descriptor, the end-of-frame record, the frame
tag and status, the format program, the SRAM words and the register map are
those of the Toubkal-HDR specification, cited here by section title.

Ports
-----

The budget of a port is its external delay in ``func`` mode, counted from the
mean arrival of its clock at the block's registers. Inputs are driven by
``sg13g2_buf_4`` and the two clocks by ``sg13g2_buf_8``. Each output drives
20 fF. The minimum external delay is 0 ns on all ports.

Clocks and resets:

=========== ===== ========= ======= ======================= ==================
Port        Width Direction Clock   Edge                    Budget
=========== ===== ========= ======= ======================= ==================
clk         1     in        \-      south, channel          \-
rst_n       1     in        clk     south, channel          50% of the period
cfg_clk     1     in        \-      south, east part        \-
cfg_rst_n   1     in        cfg_clk south, east part        50% of the period
=========== ===== ========= ======= ======================= ==================

Ingress stream:

=============== ===== ========= ===== ===== ======
Port            Width Direction Clock Edge  Budget
=============== ===== ========= ===== ===== ======
s_axis_tdata    128   in        clk   west  3.3 ns
s_axis_tkeep    16    in        clk   west  3.3 ns
s_axis_tlast    1     in        clk   west  3.3 ns
s_axis_tuser    1     in        clk   west  3.3 ns
s_axis_tvalid   1     in        clk   west  3.3 ns
s_axis_tready   1     out       clk   west  3.3 ns
=============== ===== ========= ===== ===== ======

Frames-out stream:

=============== ===== ========= ===== ================ ======
Port            Width Direction Clock Edge             Budget
=============== ===== ========= ===== ================ ======
m_axis_tdata    128   out       clk   east, lower part 3.3 ns
m_axis_tkeep    16    out       clk   east, lower part 3.3 ns
m_axis_tlast    1     out       clk   east, lower part 3.3 ns
m_axis_tuser    16    out       clk   east, lower part 3.3 ns
m_axis_tvalid   1     out       clk   east, lower part 3.3 ns
m_axis_tready   1     in        clk   east, lower part 3.3 ns
=============== ===== ========= ===== ================ ======

Descriptor link:

=============== ===== ========= ===== ================ ======
Port            Width Direction Clock Edge             Budget
=============== ===== ========= ===== ================ ======
desc_data       128   out       clk   east, upper part 3.7 ns
desc_valid      1     out       clk   east, upper part 3.7 ns
desc_ready      1     in        clk   east, upper part 3.7 ns
=============== ===== ========= ===== ================ ======

Crossing bus:

=============== ===== ========= ===== ===== ======
Port            Width Direction Clock Edge  Budget
=============== ===== ========= ===== ===== ======
pb_in_data      256   in        clk   south 4.1 ns
pb_in_ctrl      16    in        clk   south 4.1 ns
pb_out_data     256   out       clk   north 4.1 ns
pb_out_ctrl     16    out       clk   north 4.1 ns
=============== ===== ========= ===== ===== ======

Register port:

=============== ===== ========= ======= ================ ======
Port            Width Direction Clock   Edge             Budget
=============== ===== ========= ======= ================ ======
cfg_req         1     in        cfg_clk south, east part 8 ns
cfg_write       1     in        cfg_clk south, east part 8 ns
cfg_addr        8     in        cfg_clk south, east part 8 ns
cfg_wdata       32    in        cfg_clk south, east part 8 ns
cfg_ack         1     out       cfg_clk south, east part 8 ns
cfg_error       1     out       cfg_clk south, east part 8 ns
cfg_rdata       32    out       cfg_clk south, east part 8 ns
=============== ===== ========= ======= ================ ======

Test ports:

=============== ===== ========= ================ ================ =================
Port            Width Direction Clock            Edge             Budget
=============== ===== ========= ================ ================ =================
test_mode       1     in        clk              south, west part 25% of the period
scan_en         1     in        clk              south, west part 25% of the period
scan_in         8     in        clk (bit 7:      south, west part 25% of the period
                                cfg_clk)
scan_out        8     out       clk (bit 7:      south, west part 25% of the period
                                cfg_clk)
=============== ===== ========= ================ ================ =================

In ``shift`` mode both clocks run at 25 MHz, and all ports other than the
clocks has a budget of 25% of the 40 ns period.

The time left inside the block for a path between a port and its register is
the period less the budget and the 0.25 ns setup uncertainty:

==================================== ======== =========
Ports                                Period   Inside
==================================== ======== =========
ingress, frames out                  8.138 ns 4.588 ns
descriptor link                      8.138 ns 4.188 ns
crossing bus, each way               8.138 ns 3.788 ns
rst_n                                8.138 ns 3.819 ns
test ports on clk                    8.138 ns 5.853 ns
register port                        20 ns    11.75 ns
cfg_rst_n                            20 ns    9.75 ns
scan_in[7], scan_out[7]              20 ns    14.75 ns
==================================== ======== =========

For ``m_axis_tready`` and ``desc_ready`` the inside time covers the fanout to
the load enable of the whole output stage (162 and 129 registers), and for
``s_axis_tvalid`` and ``s_axis_tlast`` the select of the grant decision.

Clocks
------

``clk`` runs at 122.88 MHz (8.138 ns) and ``cfg_clk`` at 50 MHz (20 ns). The
two clocks are asynchronous. The register port is the only interface that
crosses between them, and it does so through its handshake. In ``func`` mode
``test_mode`` and ``scan_en`` are 0.

Ingress stream
--------------

The ingress is an AXI4-Stream sink. A beat is taken at a rising edge of
``clk`` at which ``s_axis_tvalid`` and ``s_axis_tready`` are both 1. The source
must hold the beat and ``s_axis_tvalid`` until it is taken. The block looks up
the key of a beat while it waits (specification, Flow lookup), so a beat that
changes before it is taken gives undefined results for its frame.

Byte ``i`` of a beat is ``s_axis_tdata[8*i+7:8*i]``, and beat ``k`` of a frame
holds frame bytes ``16*k`` to ``16*k+15``, as in the specification's Byte
order. Every beat other than the last of a frame must have all 16 bits of
``s_axis_tkeep`` set. The last beat has bits 0 to ``n-1`` set, for ``n`` from 1
to 16, and the frame length is ``16*k + n``. The block does not check these
rules. A beat that breaks them gives undefined bytes for that frame only, and
the frame still ends at its ``tlast``.

``s_axis_tlast`` marks the last beat of a frame, and the next beat taken starts
a new frame. ``s_axis_tuser`` is the MAC error flag. It is read only on the
beat with ``s_axis_tlast`` and is ignored on the others. A frame with the
flag set is stored and walked, and any of its section descriptors may already
have left on the descriptor link. Its end-of-frame record has ``macerr`` and
``dropped`` set, the frame is not sent on the frames-out stream, its RoE stream
offset update is not written, and it counts in ``FRAMES`` and ``DROPPED``.

A frame longer than 2,048 bytes is oversize. Its first 2,048 bytes are stored
and walked, and its further beats are taken and discarded up to its ``tlast``.
Its record has ``oversize`` and ``dropped`` set, ``macerr`` 0 and ``bytes`` =
2,048.

``s_axis_tready`` comes from a register. It can fall in the middle of a frame.
It is 0:

* while the core is in reset, and while ``CONTROL.enable`` is 0;
* at a frame start when no frame buffer slot is free;
* while the aligner or the key queue is nearly full;
* while the lead rules hold the next beat (specification, Latency and
  throughput). They hold no beat that lies past the end of its frame's last
  message once the key scanner has found that end;
* for a waiting beat whose lookup a register-port access has dropped, until
  the access ends and the lookup goes out again (specification, Flow
  lookup);
* for the cycle after one in which it was 1 for a frame's third beat that
  had not been seen waiting at the pins outside a register-port access, in
  frames of nine estimated steps or more (specification, Latency and
  throughput).

Clearing ``CONTROL.enable`` in the middle of a frame stops the stream, and
``s_axis_tready`` is 0 by the time the write is acknowledged. The frame is not
cut, and it continues when ``CONTROL.enable`` is set again.

Every frame taken while the block is enabled gets a tag, an 8-bit count of
the frames accepted since the core reset, starting at 0 and wrapping after 255.
Frames take the four frame buffer slots in ring order.

Frames-out stream
-----------------

A frame leaves on the frames-out stream once its end-of-frame record has been
taken on the descriptor link, in the order of arrival. Frames whose record has
``dropped`` set do not leave. A frame with a walk error, a miss, a sequence
error or no O-RAN content leaves with the corresponding flag set.

The beats follow the AXI4-Stream rules. Once ``m_axis_tvalid`` is 1, the data,
``m_axis_tkeep``, ``m_axis_tlast`` and ``m_axis_tuser`` are held until the beat
is taken with ``m_axis_tready``. The bytes and their order are those received
on the ingress, and the length is the record's ``bytes`` field. ``m_axis_tkeep``
follows the ingress rule above. ``m_axis_tlast`` is set on the last beat.
``m_axis_tuser`` holds the tag and status of the specification's Output stream
table, and has the same value on all beats of a frame. The stream can have
idle cycles between frames and between the beats of a frame.

Holding ``m_axis_tready`` at 0 stops only this stream. The descriptor link
goes on. Frames out reads up to five beats ahead of ``m_axis_tready`` and
frees a slot once it has read the frame's last beat, so while
``m_axis_tready`` is held at 0 the ingress can take more than four short
frames. The ingress stops at the next frame start once all four slots hold
frames that frames out has not read to their last beat.

Descriptor link
---------------

``desc_valid`` and ``desc_ready`` follow the valid and ready rules: a
descriptor is taken at a rising edge at which both are 1, and ``desc_data`` is
held while ``desc_valid`` is 1 and ``desc_ready`` is 0. ``desc_ready`` can be
held at 0 for any time. The walker then stops, and the ingress stops once its
queues are full.

For each accepted frame the link carries the section descriptors of the
frame's sections, in the order in which the sections lie in the frame, and
then one end-of-frame record. Frames follow in the order of arrival. A frame
that is dropped, or that has no section, still gets its record. The formats
are the section descriptor and end-of-frame record tables of the
specification's Descriptors section, and bit 127 tells them apart. The
receiver pairs descriptors with frames by tag. The record of a frame is always
taken before the frame's first beat is sent, and a receiver discards the
descriptors of a frame whose record has ``dropped`` set.

The latency of a section descriptor and the throughput of the walk are given
in the specification's Latency and throughput section, counted at these
ports.

Register port
-------------

The register port is synchronous to ``cfg_clk``. A transfer starts at a rising
edge at which the port is idle and samples ``cfg_req`` at 1. The master holds
``cfg_req``, ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` until it samples
``cfg_ack`` at 1, and then drives ``cfg_req`` to 0 for at least one cycle.
``cfg_ack`` is 1 for one cycle, and ``cfg_error`` and ``cfg_rdata`` are valid
in that cycle. The port takes ``cfg_req`` as a new request only after it has
sampled it at 0 following ``cfg_ack``. The request crosses to ``clk`` in a
four-phase handshake, and the next transfer can start once that handshake is
back at rest.

From an idle port, ``cfg_ack`` comes at most 10 cycles of ``cfg_clk`` after
the edge at which the transfer starts, for any address other than
``MEM_CMD``. A request raised within 5 cycles after the previous ``cfg_ack``
can wait up to 5 more cycles while the handshake returns to rest. The exact
cycle depends on the phase between the two clocks.

The example below writes 1 to ``CONTROL`` and then reads ``ID``. Edges are
rising edges of ``cfg_clk``, and each row shows the values sampled at that
edge.

===== ======= ========= ======== ============ ======= ========= ============ =============================
Edge  cfg_req cfg_write cfg_addr cfg_wdata    cfg_ack cfg_error cfg_rdata    Note
===== ======= ========= ======== ============ ======= ========= ============ =============================
1     1       1         0x01     0x00000001   0       0         \-           transfer starts
2-7   1       1         0x01     0x00000001   0       0         \-           request crosses to ``clk``
8     1       1         0x01     0x00000001   1       0         0x00000000   write done
9     0       \-        \-       \-           0       0         \-           request low for one cycle
10    1       0         0x00     \-           0       0         \-           next request, held
11-17 1       0         0x00     \-           0       0         \-           waits for rest, then crosses
18    1       0         0x00     \-           1       0         0x54484452   read data
19    0       \-        \-       \-           0       0         \-
===== ======= ========= ======== ============ ======= ========= ============ =============================

A write is answered with ``cfg_rdata`` = 0. ``cfg_error`` is 1 for an unmapped
address, for an access that reaches the core while it is in reset, and for a
``MEM_CMD`` value of 1 or 2 to a memory number of 4 to 7. Such a read
returns 0 and such a write has no effect. Writes to read-only registers are
ignored without an error. The registers and their reset values are those of
the specification's Register port section.

Indirect access
~~~~~~~~~~~~~~~

The SRAMs are reached through ``MEM_ADDR``, the four staging registers
``MEM_DATA0`` to ``MEM_DATA3`` and ``MEM_CMD``. To write a line, software
loads the staging registers, writes the line and memory number to
``MEM_ADDR``, and writes 2 to ``MEM_CMD``. To read a line, it writes
``MEM_ADDR``, writes 1 to ``MEM_CMD``, and then reads the staging registers.
A 64-bit memory (flow table and flow context) uses staging bits 63:0. Its read
leaves staging bits 127:64 as they were. The format program uses line bits
7:0 of ``MEM_ADDR`` and ignores bit 8. A ``MEM_CMD`` value other than 1 and 2
does nothing and is answered without an error, whatever the memory number.

The write to ``MEM_CMD`` is acknowledged only when the SRAM access is
complete. The access waits for a cycle in which the datapath leaves the
memory's port free, so its latency depends on the traffic. With
``CONTROL.enable`` at 0 and both streams idle, ``cfg_ack`` comes at most 12
cycles of ``cfg_clk`` after the edge at which the transfer starts. The port
takes one transfer at a time, so the staging registers and ``MEM_ADDR`` do
not change during an access.

Crossing bus
------------

``pb_in_data`` and ``pb_in_ctrl`` are taken into the first register stage at
every rising edge of ``clk``, and the first stage is copied into the second
at the next edge. ``pb_out_data`` and ``pb_out_ctrl`` are the second stage. A
word sampled on ``pb_in`` at edge ``n`` is driven on ``pb_out`` from edge
``n+1``, and a register beyond the north edge samples it at edge ``n+2``. The
latency is two cycles in every state of the block: during and after either
reset, with ``CONTROL.enable`` at 0 or 1, and under any traffic. The 16
control bits pass like the data, and the block gives no meaning to either.

The stages take no reset and their clock is not gated. After ``clk`` starts,
``pb_out`` is unknown until the second rising edge. In ``shift`` mode the
stages are part of the scan chains, so ``pb_out`` carries chain data while
``scan_en`` is 1.

Test ports
----------

Every register is a scan flop, stitched into eight chains. Chain ``i`` runs
from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold the registers on
``clk`` and chain 7 holds the registers on ``cfg_clk``, so that no chain mixes
the two clocks. The chain lengths are those of the stitched netlist.

======== ========= ======= ======================== ========================
Mode     test_mode scan_en rst_n                    cfg_rst_n
======== ========= ======= ======================== ========================
func     0         0       through the synchronizer through the synchronizer
shift    1         1       held at 1                held at 1
capture  1         0       direct                   direct
======== ========= ======= ======================== ========================

In ``shift`` mode both clocks run at 25 MHz. ``scan_in[i]`` is sampled at the
rising edge of the chain's clock, and ``scan_out[i]`` changes after that edge.
The clock gates are open while ``scan_en`` is 1. With ``test_mode`` at 1 each
reset pin drives its domain's reset directly, without the synchronizer. In
``func`` mode ``scan_in`` is ignored and ``scan_out`` follows the last register
of each chain.

Resets
------

A reset is taken when its pin is low for at least 8 cycles of its clock, with
the clock running. Taking the first rising edge of the domain's clock after the
pin falls as edge 1, the registers hold their reset values from edge 3 on.
Taking the first rising edge after the pin rises as edge 1, edge 2 is the last
at which they are reset and edge 3 is the first of normal operation. The pins
pass two-stage synchronizers, so each of these edges can come one cycle later.
At power-up both pins must be low together for their minimum lengths.

Ports of the core reset (``rst_n`` alone):

=============== ============================== =====================================
Port            In reset                       After the reset
=============== ============================== =====================================
s_axis_tready   0                              0 until ``CONTROL.enable`` is set,
                                               then beats up to and including the
                                               first ``tlast`` are taken and
                                               discarded
m_axis_tvalid   0, a frame being sent is cut   0 until the first frame accepted
                without ``tlast``              after the reset has its record taken
desc_valid      0, a descriptor being offered  the first descriptor or record
                is withdrawn                   carries tag 0
cfg_ack         requests are answered with     normal, registers at reset values
                ``cfg_error``
pb_out          unaffected                     unaffected
=============== ============================== =====================================

The core reset returns the configuration registers and counters to their
reset values, so ``CONTROL.enable`` is 0. Frames, descriptors, records, tags,
flow results and pending RoE offset updates in flight are lost. SRAM contents
are kept. A context write-back or register-port write that has not reached
the SRAM pins when the reset is taken is dropped whole, so no SRAM entry is
written in part. Beats discarded after the reset get no tag and no record,
start no lookup, and are not counted. If the MAC was between frames when the
reset was taken, the whole first frame after it is discarded. An access in
progress when the reset is taken is answered with ``cfg_error``, and a write
may or may not have taken effect.

Ports of the register-port reset (``cfg_rst_n`` alone):

=============== ============================== =====================================
Port            In reset                       After the reset
=============== ============================== =====================================
cfg_ack         0, requests are ignored        a request is taken from the first
                                               cycle, and acknowledged once the
                                               earlier transfer has drained
all others      unaffected                     unaffected
=============== ============================== =====================================

The request side returns to idle and the configuration in the core is
unchanged. A transfer in progress ends without a ``cfg_ack``. The core latches
the address and data as it starts an access, so a write cut by this reset
takes effect whole or not at all.

With both resets together, each side behaves as above. After power-up the SRAM
contents are undefined, so software clears the flow table before it sets
``CONTROL.enable``.

Whether a request is served or answered with ``cfg_error`` is decided by the
state of the core in the cycle in which the synchronized request first reaches
it. A request that reaches the core in the first cycle after its reset has
ended is served normally.

Shared resources
----------------

Where two requests can meet on one address or resource, the outcome is the
one below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - Register port and a lookup on the flow table
     - The datapath has priority, and the indirect access waits for a cycle in
       which the lookup leaves the port free. A lookup that reads the entry
       before the write sees the old entry, and one that reads it after sees
       the new one. An entry is written in one cycle, so no lookup sees part
       of an old and a new entry.
   * - Register port and messages on the flow context
     - Accesses to one entry are ordered at the flow unit by the cycle of
       their context read. A register read returns the entry with all
       update of the messages read before it, including write-backs not yet
       at the SRAM. A register write stands for the messages read after it,
       and the write-back of a message read before it lands first, so it
       does not overwrite the written value.
   * - Context write-back and register write to the same entry in one cycle
     - The message's write-back is ordered first and the register write
       second, so the entry holds the written value.
   * - Register write and a pending RoE offset update
     - The stream offset addition is applied when it is committed at the end
       of its frame, to the value that the entry holds then. A register write
       between the message and its frame's end is therefore followed by the
       addition.
   * - Register port and a lookup on the format program
     - A line is written in one cycle, both halves at once, so a one-line
       program is read whole, old or new. A two-line program rewritten in
       place can be read half old and half new. To change a program during
       traffic, software writes the new program to unused lines and then
       writes the flow table entry with the new program index, which is one
       64-bit write. The rule for reusing the old lines is the
       specification's (Format program). Below nine extractor slots, a
       program that names more fields than slots and has a section rule of
       ``min_adv`` below 8 is flagged, and a flow table entry takes the
       flag of the program that it names as it is written, so a flagged
       program is written before the entry that names it, and an entry is
       written again after its line is rewritten with another pass count.
       After a core reset the line 0 of every program of more fields than
       slots, and then every valid entry that names a flagged one, are
       written again before ``CONTROL.enable`` is set. While a flagged
       program is stored, a frame's third and fourth beats are counted in
       walker cycles as if its keyed messages held sections of two
       extractor cycles, until the lookups of its messages up to byte 41
       have found none flagged, and wait for the walker where that count is
       too high, which lowers the rate of such frames (specification,
       Format program and Latency and throughput).
   * - Frame buffer line written through port A while port B reads it
     - The read returns undefined data and the write completes. Frames out
       reads a slot only after its ``tlast`` is written and its record is
       taken, so the datapath never meets itself on a line. A register-port
       read can, so software reads and writes the frame buffer only while
       ``CONTROL.enable`` is 0 and the frames-out stream is idle. A
       register-port write during traffic can change the bytes of a stored
       frame, and nothing else.
   * - Slot release and allocation in one cycle
     - A slot freed by frames out in a cycle is seen by the ingress from the
       next cycle, so a slot is not released and allocated in the same
       cycle, and the new frame's first line is written after the old
       frame's last line has been read.
   * - Register write and counter event in one cycle
     - Counters are read-only, so the write is ignored and the event is
       counted. A read in the cycle of an event returns the count from
       before the event, and the event is counted.
   * - Configuration write during traffic
     - ``TPID``, ``ETHERTYPE``, ``HASH_SEED`` and ``DEFAULT`` apply to frames
       that start after the write is acknowledged. A frame in flight can use
       the old or the new value, and uses one of them throughout: ``TPID``
       and ``ETHERTYPE`` as they stand in the cycle after its second beat is
       taken (its first, for a frame of one beat), and ``DEFAULT`` as its
       first keyed message is looked up. Flow table entries installed under
       one ``HASH_SEED`` miss under another, so software changes the seed only
       with ``CONTROL.enable`` at 0 and the block idle, rewrites the table,
       and then sets ``CONTROL.enable``.

Revision B
----------

Revision B moves the descriptor link to the east half of the north edge and
changes two budgets. The link's budget of 4.4 ns holds both ways, for
``desc_ready`` too. All other ports, rules and outcomes above are unchanged.
The descriptor pins lie in bit order from west to east, ``desc_data[0]`` to
``desc_data[127]`` and then ``desc_valid`` and ``desc_ready``, 0.96 um apart
on Metal2 and Metal4 in turn. In the current layout they run from x 2173.92
to 2297.76 um, and the ECO places them anew on each routed base.

=================== ======= ========= =======================
Ports               Budget  Inside    Edge
=================== ======= ========= =======================
desc_data           4.4 ns  3.488 ns  north, east half
desc_valid          4.4 ns  3.488 ns  north, east half
desc_ready          4.4 ns  3.488 ns  north, east half
s_axis inputs       4.1 ns  3.788 ns  west
s_axis_tready       3.3 ns  4.588 ns  west
=================== ======= ========= =======================

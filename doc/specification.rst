Toubkal-HDR specification
=========================

Toubkal-HDR is the ingress header normalizer of one port of a four-port
10 Gb/s fronthaul switch. It takes Ethernet frames from the MAC on a 128-bit
AXI4-Stream, stores each frame in a frame buffer, walks its headers, looks up
the flow of each message and issues one 128-bit descriptor for each O-RAN
section to the queue manager. The frame leaves on a second 128-bit
AXI4-Stream, tagged, once all its descriptors and its end-of-frame record have
issued. The block also carries the packet buffer's egress bus from its south
edge to its north edge through two register stages. The switch holds four
instances. The design is one flat level, ``toubkal_hdr``, in IHP SG13G2.

Byte order
----------

Byte ``i`` of a beat is ``tdata[8*i+7:8*i]``, and beat ``k`` of a frame holds
frame bytes ``16*k`` to ``16*k+15``. Byte ``i`` is valid when ``tkeep[i]`` is
set. Only the last beat of a frame may have clear ``tkeep`` bits, and those
are the highest bytes. Multi-byte header fields are big-endian, as on the wire.
Bit ``n`` of a byte is its bit of weight ``2**n``.

Where this document reads a field "at byte ``p`` of a header", it forms the
24-bit word ``W = {b[p], b[p+1], b[p+2]}`` from the header's bytes and takes
``(W >> lsb) & (2**width - 1)``. A width of 0 reads 0. A word that reaches
past byte 31 of the header's 32-byte window reads 0 there (the program's
fields, its rules' fields and the timing word).

Clocks and resets
-----------------

========== ========== ============ ==================================================
Clock      Frequency  Shift mode   Domain
========== ========== ============ ==================================================
clk        122.88 MHz 25 MHz       datapath, crossing bus, core side of register port
cfg_clk    50 MHz     25 MHz       request side of the register port
========== ========== ============ ==================================================

The two clocks are asynchronous. Each domain has an active-low reset pin,
``rst_n`` for ``clk`` and ``cfg_rst_n`` for ``cfg_clk``. Both the assertion and
the release of each reset pass a two-stage synchronizer in the reset's own
domain, and the registers of the domain are reset synchronously from the
synchronizer's output. The crossing bus and the address, write and data
registers of the register port's request side take no reset. The synchronous
assertion keeps a reset from changing any SRAM input inside the macro's setup
and hold window, so a reset never
writes a wrong SRAM entry. In test mode (``test_mode`` = 1) each reset pin
drives its domain's reset directly.

A reset is taken when its pin is low for at least 8 cycles of its clock, with
the clock running. The synchronizer's output rises at the second rising edge
after the pin falls, so the registers are reset at the third edge, and they
run normally from the third edge after the pin rises. Either count can be one
edge later where the pin changes close to an edge. At power-up both pins must
be low together for their minimum lengths.

Core reset alone (``rst_n``)

* Configuration registers return to their reset values, so ``CONTROL.enable``
  is 0 and no frame is accepted until software sets it again.
* Frames, descriptors, end-of-frame records, tags and flow results in flight
  are lost. ``m_axis_tvalid`` and ``desc_valid`` are low in reset, and a frame
  cut off on the output stream is not completed. The frame tag restarts at 0.
* SRAM contents are kept, flow table, flow context and format programs
  included. A context write-back or a register-port write that has not reached
  the SRAM pins when the reset is taken is dropped whole. A message whose beat
  was never taken writes no context.
* ``s_axis_tready`` is low in reset. After the reset, the ingress discards
  every beat up to and including the first beat with ``tlast``, because the MAC
  may be in the middle of a frame.
* A register-port request that reaches the core while it is in reset is
  answered at once with ``cfg_error``. An access in progress when the reset is
  taken is answered with ``cfg_error``, and a write may or may not have taken
  effect.
* The crossing bus has no reset and keeps its two-cycle latency through any
  reset.

Register-port reset alone (``cfg_rst_n``)

* The request side returns to idle and ``cfg_ack`` is low. Configuration in
  the core is unchanged.
* A transfer in progress ends without a ``cfg_ack``. The request falls with
  the reset, but the address, write and data registers of the request side
  take no reset and the core latches them as it starts an access, so the
  transfer takes effect whole or not at all. After the reset the request side
  raises no new request until its synchronized acknowledge is low.
* A request presented while the request side is in reset is ignored. A request
  presented in the first cycle after the reset is taken normally, and is
  acknowledged once the earlier transfer has drained.

Datapath
--------

Every input is registered at the pin and every output comes from a register.
``m_axis_tready`` and ``desc_ready`` drive the load enable of their output
stage directly (load when not valid or ready). ``s_axis_tvalid`` and
``s_axis_tlast`` also select, in the cycle in which they are sampled, between
grant decisions that the aligner computes from registered state: for no beat
taken at the pins, for a last beat taken there, which closes its frame in
that cycle, and for another beat taken there. The selection is registered in
``s_axis_tready`` and, for a last beat, in the aligner's ``second_keyless``
register. ``desc_ready`` has the longest input setup. No path runs from port
to port.

Ingress
~~~~~~~

The ingress registers the beat at the west pins. A frame starts with the first
beat after a ``tlast``. ``s_axis_tuser`` is the MAC error flag and is read
with ``tlast``. The ingress starts a frame only when a frame buffer slot is
free, accepts beats only while ``CONTROL.enable`` is 1 (clearing it in a frame
pauses the frame), and gives each accepted frame a tag, an 8-bit
count of accepted frames since reset. Slots are used in ring order.

A frame longer than 2,048 bytes is oversize. The ingress stores its first
2,048 bytes, marks the frame oversize, ends it there and discards its further
beats up to its ``tlast``.

``s_axis_tready`` comes from a register. It is low while the core is in reset,
while ``CONTROL.enable`` is 0, at a frame start when no slot is free, when the
aligner or the key queue is nearly full, when the lead rules hold the next
beat (see Latency and throughput), and while a waiting beat's lookup is held
after a register-port access dropped it (see Flow lookup).

Walk
~~~~

The walker steps one header a cycle through a 32-byte window that the aligner
presents at the walker's byte offset in the frame.

=========== ================== =====================================================
Step        Advance            Action
=========== ================== =====================================================
Ethernet    14                 Reads the type at bytes 12 and 13
VLAN        4                  Only if the type equals ``TPID0`` or ``TPID1``, at
                               most two. The VLAN ID is bits 11:0 of bytes 0 and 1.
                               The next type is at bytes 2 and 3.
Type        0                  eCPRI type: message steps. RoE type: RoE message.
                               Any other type, or a third tag: the frame has no
                               message (non-O-RAN) and ends.
eCPRI       8                  Common header, eAxC ID and SEQ_ID (below)
RoE         8                  RoE header (below)
Application program            The program's message rule; captures the timing word
Section     program            The program's section rule; then payload skip and
                               extension chain
Extension   program            The program's extension rule
=========== ================== =====================================================

The types at bytes 12, 16 and 20 are compared with ``TPID`` and
``ETHERTYPE`` once for each frame, as they stand in the cycle after the
handshake of the frame's second beat, or of its first where that is also its
last. The key scanner makes the comparisons in that cycle and keeps them for
each frame in flight, and the walker reads them, so a frame is looked up and
walked under one value of each register. A walker that reaches byte 14 before
then waits there until the second beat is in the aligner, which the step at
byte 14 needs in any case.

The flow key's VLAN ID is that of the first tag, or 0 for an untagged frame.

An eCPRI message at frame offset ``M`` has the revision and concatenation bit
``C`` (bit 0) in byte ``M``, the message type in byte ``M+1`` and the payload
size ``P`` in bytes ``M+2`` and ``M+3``. Message types 0 (IQ data) and 2
(real-time control) are keyed: the eAxC ID is bytes ``M+4`` and ``M+5`` and the
sequence number is byte ``M+6``. A message of any other type is skipped whole.
The message ends at ``E = M + 4 + P``. When ``C`` is set, the next message
starts at ``M + 4 + roundup4(P)``. A keyed message with ``P`` below 4 is an
error.

A RoE message at ``M`` has the subtype in byte ``M``, the flow ID in byte
``M+1``, the length ``L`` in bytes ``M+2`` and ``M+3`` and the ordering field in
bytes ``M+4`` to ``M+7``. Its sequence number is byte ``M+7``. It ends at
``E = M + 8 + L``. A RoE frame holds one message.

After the eCPRI or RoE step the walker waits for the message's flow result. It
then steps the application header and the section headers until its offset
reaches ``E``. The application header's step needs none of its timing word's
bytes. A byte of the word that has not arrived is read from the aligner as
its beat passes, and the message's section descriptors go to the extractor
only once the whole word is there. The next message's headers may step
meanwhile, and the waiting descriptors keep their own message's word. A
header that ends its message gives the word to no descriptor and waits for
none of it. With fewer than nine extractor slots the message's sections go
to the extractor at once, and their descriptors wait for the word at the
descriptor FIFO's output, which takes it from the walker once it is whole.
The FIFO holds one such word, so the next message's application header
waits until the word is whole, and that message's sections that wait for a
word of their own until the last descriptor of the earlier word has left. A section header is followed by its extensions while the chain
bit that the rule names is set, and by its payload skip. When a message ends
with ``C`` clear, the frame ends, and any bytes up to ``tlast`` are ignored.
The step that ends the frame's last message, or its payload skip, drops the
frame's remaining beats in the window, so the end-of-frame record and the next
frame's Ethernet step share a cycle when that frame's first beat has
arrived.
When ``C`` is set, the step that reaches ``E`` also moves the walker to the
next message's start, so the next common header is stepped in the following
cycle. A step drops the beats that it passes, up to three. The next header
comes a cycle later when its start lies more than three beats on, or when
the padding after ``E`` crosses into a beat that the step did not drop,
because the walker first drops the beats up to it. A message of an unkeyed
type is skipped whole in its own header step, which drops the beats that the
skip passes in the same way. A message with ``C``
set whose next header would start at or past the frame's last valid byte, and
an unkeyed message whose skip passes it, end the frame with the walk error.

A payload skip takes a walker cycle of its own after its section's last
header step. Its length is a product of a field of the section header, and
the product does not fit in the cycle of the step beside the rule's advance.
The skip's cycle drops the beats that the skip passes, up to three, and sets
up the next step's byte selects at the offset after the skip, so a section
with a payload skip takes two walker cycles. When the skip lands more than
three beats on, the walker drops up to three more beats a cycle and sets up
the byte selects in the cycle that drops the last of them. When it lands in
a beat that has not arrived, the next step waits for that beat.

A rule's advance is ``A = (F << a) + (F << b if b_en) + const``, rounded up to a
multiple of 4 when ``round4`` is set, where ``F`` is the rule's length field read
at the header's start. The payload skip is ``numPrb * bytes_per_prb``, with
``numPrb`` read by the payload rule at the section header's start. A section or
extension step advances at least ``max(min_adv, 4)`` bytes.

Each of these ends the message and the frame with the walk error flag: an
advance below the minimum, a step or payload skip past ``E`` or past the last
valid byte of the frame, a 65th step in one message, a keyed message shorter
than 8 bytes, and a message whose key was cut off by ``tlast`` (truncated flow
result). ``E`` is held at 4,095 at most, so a step or payload skip that lands
past byte 4,095 counts as past ``E``. The walker then discards the frame's
remaining beats. The section in whose header or extension step the error
occurs issues no descriptor, so the error shows in the end-of-frame record.
A section goes to the extractor only once the beat that holds the last byte
of its header and extensions has arrived. The walker can step on before
then, also past the window where a header is longer than it. A section whose
header or extensions pass the frame's last valid byte issues no descriptor
and ends the frame with the walk error.
A section whose payload skip passes ``E`` issues no descriptor either. A
section whose payload skip passes the frame's last valid byte but not ``E``
is issued, and the record carries the error.

A frame that ends inside its Ethernet header or its VLAN tags issues no
descriptor, and its record has the walk error, other, or both.

Bytes past the last valid byte of the frame read as 0. The 64-step cap counts
the eCPRI or RoE header as the first step and does not count payload skips.

Flow lookup
~~~~~~~~~~~

The key scanner reads the beats as they enter the aligner, ahead of the walker,
and queues one entry for each message of the frame: the key, the sequence
number, the RoE length, the frame tag and the message's index in the frame.
Unkeyed eCPRI messages get an entry that needs no lookup. A message whose
key or sequence number lies beyond the frame's last byte gets a truncated
entry.

The key is ``K = {roe, vlan_id[11:0], flow_id[15:0]}`` (29 bits), where
``flow_id`` is the eAxC ID, or ``{8'h00, flow ID}`` for RoE. The flow table
index is::

    a = K ^ seed[28:0]
    b = (a + (a << 5)) mod 2**29
    c = b ^ (b >> 11)
    index = c[8:0] ^ c[17:9] ^ c[26:18] ^ {7'b0, c[28:27]}

where ``seed`` is ``HASH_SEED``. The addition makes the collisions depend on
the seed, so two flows that collide under one seed can be installed under
another.

A message hits when the entry at the index is valid and its ``roe``, VLAN ID
and flow ID equal the key. It then takes the entry's program and queue. A miss
takes ``DEFAULT.program`` and ``DEFAULT.queue``, and its descriptors carry the
miss flag. ``DEFAULT`` is read once for each frame, as its first keyed
message enters the flow unit, or enters again after its lookup at the pins
was dropped, so every message of a frame takes the same value.

A hit reads and writes the flow context entry at its flow table index. When
the context's sequence valid bit is set and the message's sequence number
differs from the expected one, the message's descriptors carry the sequence
error flag. The expected number becomes the message's number plus 1 and the
valid bit is set, whatever the check gave, so a flow resynchronizes after one
flagged message. This update is written back at once.

A RoE message adds its length ``L`` to the flow's stream offset. Its
descriptors carry the stream offset from before the addition. The addition is
held as one pending update until the frame's ``tlast`` has been taken, and is
written back only if the frame has no MAC error and is not oversize. A frame
that arrives with an error so leaves every flow's stream offset as it was.

The walker takes every message's result off the queue in order. A result of a
message that the walker has passed, such as an unkeyed message skipped in its
header step, leaves in any cycle, so a frame can hold any number of unkeyed
messages. A miss, an unkeyed message and a truncated entry write no context.
Messages after the one whose walk fails may still be looked up and update
their flows' contexts. They count in no counter and set no flag of the
record. The flow context is single-ported, so the flow unit takes one
message every two cycles. A later message of the same flow, and a
register-port access to the same context entry, see every earlier update
(forwarding).

A beat that waits at the pins (``s_axis_tvalid`` 1, ``s_axis_tready`` 0) is
read through the pin register, because the source holds it until it is
taken. When the key queue is empty, the first message of such a beat is
looked up at once: the flow table, the program and the flow context are read
as for a taken beat. Its result is held from the walker, and its context
write-back waits in the context's pin register, until the beat is taken. No
other message enters the flow unit behind it before then, so its context read
stays valid, and once the beat is taken its result is where it would be had
the beat been taken in the first cycle of the lookup. The lookup is dropped,
and its result leaves the queue unseen, in a cycle in which
``CONTROL.enable`` is 0 or the register port writes a register or memory or
reads the flow context, unless the beat is taken in that cycle, and in a
core reset. A beat taken in such a cycle keeps its lookup, which went out
before the access, with one exception: a frame's second beat taken in the
cycle in which a register is written drops its lookup, because the frame's
types are matched with the register values of the next cycle. Its first
message is then looked up once the beat is taken. After a drop the ingress holds the beat at the pins until
the first cycle without such an access, in which the beat's first message is
looked up again as above, so the beat is taken no earlier than the cycle
after that lookup starts. A beat whose bytes no longer start a message after
a ``TPID`` or ``ETHERTYPE`` write is looked up only once it is taken. A lookup
of a beat that is never taken therefore leaves every flow context as it was.

Descriptors
~~~~~~~~~~~

The extractor takes the program's fields from the section header's 32-byte
window and packs them, field 0 first, from bit 0 of the descriptor's field
area up. Bits past bit 60 are dropped. The extractor has ``SLOTS`` slots (9 in
this design, so that every program, which names at most nine fields, fills its
descriptor in one extractor cycle). With fewer slots, a section whose program
names more fields than slots takes one more extractor cycle, in which the
extractor takes no other section or record, and the walker waits for it when
its next step is a section header or an application header.

Section descriptor:

============ ========== ================================================================
Bits         Field      Meaning
============ ========== ================================================================
127          kind       0
126:119      tag        frame tag
118          error      0: a walk error ends the frame (see Walk)
117          miss       the message missed in the flow table
116          seqerr     sequence error (above)
115          roe        the message is RoE
114:107      queue      the flow table entry's queue, or ``DEFAULT.queue``
106:96       offset     frame offset of the first byte after the section header
                        and its extensions (the payload), modulo 2,048
95:85        length     payload skip in bytes, modulo 2,048
84:61        timing     eCPRI: the 24-bit timing word of the application header;
                        RoE: the stream offset, bits 23:0, or 0 for a miss
60:0         fields     packed fields
============ ========== ================================================================

End-of-frame record, issued for every accepted frame, after its descriptors:

============ ========== ================================================================
Bits         Field      Meaning
============ ========== ================================================================
127          kind       1
126:119      tag        frame tag
118          error      walk error
117          miss       some message missed
116          seqerr     some message had a sequence error
115          roe        the frame holds at least the first byte of a RoE header
114          other      non-O-RAN frame (no eCPRI or RoE type)
113          macerr     ``s_axis_tuser`` was set with ``tlast``
112          oversize   the frame was longer than 2,048 bytes
111          dropped    the frame is not sent on the output stream (macerr or oversize)
110:103      count      number of section descriptors of the frame, modulo 256
102:91       bytes      frame length in bytes as stored (at most 2,048)
90:0         zero
============ ========== ================================================================

Output stream
~~~~~~~~~~~~~

A frame leaves on the output stream after its end-of-frame record has been
taken on the descriptor link, and in the order of arrival, unless it is
dropped. Every beat carries ``m_axis_tuser``:

========== ======================
Bits       Meaning
========== ======================
7:0        tag
8          error
9          miss
10         seqerr
11         other
15:12      zero
========== ======================

The descriptor link never waits for the output stream: a held
``m_axis_tready`` stops only the output stream and, once every slot is full,
the ingress.

Format program
--------------

A program is one or two 128-bit lines at consecutive addresses of the format
program memory. Bits 63:0 of a line are held in format program 0 and bits
127:64 in format program 1, and both halves of a line are written in one cycle
from the register port's staging register. A two-line program at line 255
takes its line 1 from line 0.

Line 0:

========== ===================================================
Bits       Field
========== ===================================================
0          two_line: line 1 follows at the next address
4:1        field_count (0 to 9; 0 when two_line is clear)
10:5       app_adv: advance of the application header
15:11      timing_byte: byte of the timing word in the application header
57:16      section rule
99:58      extension rule
119:100    payload rule
127:120    zero
========== ===================================================

A rule (section and extension):

========== ==================== ===================================
Bits       Field                Meaning
========== ==================== ===================================
4:0        len_byte             length field: byte
8:5        len_lsb              length field: low bit of the 24-bit word
12:9       len_width            length field: width (0: no field)
15:13      scale_a              first shift
18:16      scale_b              second shift
19         scale_b_en           use the second term
25:20      const                constant in bytes
26         round4               round the advance up to 4 bytes
32:27      min_adv              minimum advance in bytes
33         chain_en             the header may be followed by an extension
38:34      chain_byte           chain bit: byte
41:39      chain_bit            chain bit: bit in that byte
========== ==================== ===================================

The payload rule: bits 4:0 the byte, 8:5 the low bit and 12:9 the width of
``numPrb``, and bits 19:13 ``bytes_per_prb`` (0: no payload skip).

Line 1 holds nine field selections of 13 bits, field ``i`` at bits
``13*i+12:13*i``: bits 4:0 the byte, 8:5 the low bit and 12:9 the width.
Bits 127:117 are zero.

A flow's program can be replaced during traffic without a message reading a
mix of old and new lines: software writes the new program to unused lines and
then writes the flow table entry with the new program index, which is one
64-bit write. The old lines may be reused once the messages in flight have
finished, which takes at most 2 us after the entry write.

With fewer than nine extractor slots, the flow unit keeps a two-pass flag for
each program line and for each flow table entry. A program write sets the
line's flag when the line, read as line 0, has ``two_line`` set, a
``field_count`` above the number of slots (a count above 9 counts as 9) and a
section rule whose ``min_adv`` is below 8, and clears it otherwise. A section
of 8 bytes or more takes its two extractor cycles within the cycles that the
ingress prices for its bytes, one a 4-byte unit, so its program needs no
flag. The same write also marks the line when it names more fields than
slots, whatever its ``min_adv``. A line 1 whose bits read so sets its flag or
mark as well, which costs rate and never latency. A flow table write sets the entry's flag
when the entry is valid and the line that it names has its flag set, and
clears it otherwise. A line's flag and mark apply from the cycle after its
write.
The lookup of a keyed message gives its pass count in the cycle after its
key enters the flow unit, ahead of the key compare: the flag of the entry at
its flow table index, or of the line that ``DEFAULT`` names, since a miss is
walked with ``DEFAULT``. The ingress reads that count for each keyed
message that starts up to a frame's byte 41, whether any line's flag is set,
and whether any line is marked (see Latency and throughput).

An entry keeps the flag that it took when it was written. A flagged program
must therefore be written before the flow table entry that names it. A line that an entry names is rewritten in traffic only
once the entry names other lines, as in the replacement above, and a line
rewritten with another pass count outside traffic is followed by a new write
of every entry that names it. ``DEFAULT``'s flag is read at each lookup, so
``DEFAULT`` may name such a program from the cycle after its line 0 is
written, and its line is rewritten in place only while no frame is in
flight. The core reset clears every flag and mark and keeps the memories,
so after a core reset software writes the line 0 of every program of more
fields than slots again, and then every valid flow table entry that names a
flagged one, before it sets ``CONTROL.enable``. With nine slots there are no
flags or marks.

Memories
--------

================= ====================================== ===============================
Memory            Macro                                  Word
================= ====================================== ===============================
flow table        RM_IHPSG13_1P_512x64_c2_bm_bist        flow table entry
flow context      RM_IHPSG13_1P_512x64_c2_bm_bist        flow context entry
format program 0  RM_IHPSG13_1P_256x64_c2_bm_bist        program line bits 63:0
format program 1  RM_IHPSG13_1P_256x64_c2_bm_bist        program line bits 127:64
frame buffer 0-3  RM_IHPSG13_2P_512x32_c2_bm_bist        beat bytes ``4*n`` to ``4*n+3``
================= ====================================== ===============================

Flow table entry: bit 63 valid, bit 62 roe, bits 61:50 VLAN ID, bits 49:34 flow
ID, bits 33:26 program index, bits 25:18 queue, bits 17:0 zero.

Flow context entry: bit 63 sequence valid, bits 39:32 expected sequence
number, bits 31:0 RoE stream offset, other bits zero.

The frame buffer holds four slots of 128 lines of 16 bytes. Line ``l`` of slot
``s`` is at address ``128*s + l``. Port A is written by the ingress and port B
is read by the output stream.

SRAM contents are not reset, so software clears the flow table before it sets
``CONTROL.enable``.

Register port
-------------

The register port is synchronous to ``cfg_clk``. A transfer starts when
``cfg_req`` is sampled high while the port is idle. The master holds
``cfg_req``, ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` until it samples
``cfg_ack`` high, then drops ``cfg_req`` for at least one cycle. ``cfg_ack`` is
high for exactly one cycle, with ``cfg_rdata`` and ``cfg_error`` valid in that
cycle. The request crosses to ``clk`` in a four-phase handshake through two-stage
synchronizers, with the address and data held stable while the request is
up.

``cfg_addr`` is an 8-bit word address. ``cfg_error`` is set for an unmapped
address and while the core is in reset, and a read then returns 0.

======= ================ ====== ============= =================================================
Address Name             Access Reset         Content
======= ================ ====== ============= =================================================
0x00    ID               R      0x54484452    block identifier
0x01    CONTROL          RW     0             bit 0 enable
0x02    TPID             RW     0x88A88100    bits 15:0 TPID0, bits 31:16 TPID1
0x03    ETHERTYPE        RW     0xFC3DAEFE    bits 15:0 eCPRI type, bits 31:16 RoE type
0x04    HASH_SEED        RW     0             hash seed
0x05    DEFAULT          RW     0             bits 7:0 program index, bits 15:8 queue
0x08    FRAMES           R      0             frames accepted
0x09    DROPPED          R      0             frames dropped (MAC error or oversize)
0x0A    DESCRIPTORS      R      0             section descriptors issued
0x0B    MISSES           R      0             messages that missed
0x0C    ERRORS           R      0             frames with a walk error
0x10    MEM_ADDR         RW     0             bits 8:0 line, bits 18:16 memory (below)
0x11    MEM_DATA0        RW     0             staging bits 31:0
0x12    MEM_DATA1        RW     0             staging bits 63:32
0x13    MEM_DATA2        RW     0             staging bits 95:64
0x14    MEM_DATA3        RW     0             staging bits 127:96
0x15    MEM_CMD          W      \-            1: read the line into staging, 2: write it
======= ================ ====== ============= =================================================

Bits that the table does not name read as 0 and ignore writes. HASH_SEED
holds all 32 bits, and the hash uses bits 28:0. Counters wrap and clear with
the core reset. Writes to read-only registers are ignored without an error.
MEM_CMD reads as 0.

Indirect access uses memory 0 for the flow table (64 bits, line 8:0), 1 for
the flow context (64 bits), 2 for the format program (128 bits, line 7:0) and
3 for the frame buffer (128 bits, line 8:0). A 64-bit memory uses staging bits
63:0. The write to MEM_CMD is acknowledged only once the access is complete.
An indirect access waits for a cycle in which the datapath does not use the
memory's port, so the datapath has priority. The frame buffer is written
through port A and read through port B. A MEM_CMD value of 1 or 2 to a
memory number of 4 to 7 gives ``cfg_error``, other MEM_CMD values do nothing
whatever the memory number, and a read of a 64-bit memory leaves staging bits
127:64 unchanged. A flow context access goes
through the flow unit's forwarding compare, so it sees every earlier
write-back and no later write-back overwrites it with older data. A frame
buffer line read through port B in the cycle in which the ingress writes it
through port A returns undefined data, and software reads the frame buffer
only while ``CONTROL.enable`` is 0 and the output stream is idle.

Latency and throughput
----------------------

A 64-byte frame is four beats and arrives, with 20 bytes of preamble and gap,
every 8.26 cycles at 10 Gb/s. The target for a frame of ``B`` beats is
``max(B, H)`` cycles in steady state, and at least 10 Gb/s at every length.
``H`` counts a cycle for each step of the walk: the Ethernet header
with its type, each VLAN tag, each eCPRI or RoE message header, each
application header, each section header and each extension. It counts one
more cycle for each payload skip, and one more for every three beats, or
fewer, that the walker drops after a skip that lands more than three beats
on (see Walk). With nine extractor slots no section takes a second
extractor cycle.

The key scanner runs ahead of the walker, and a frame takes ``max(B, H)``
walker cycles only when the flow lookup of the next frame overlaps its walk.
That lookup starts once the ingress has taken the frame's last beat, because
the next frame's key follows it, and its result comes at least seven cycles
after that beat's handshake. The third beat of a frame comes at least three
cycles after its second (four under the hold below), so back to back a frame
of three beats or more takes at least ``B + 2`` cycles at the ingress. A
frame whose bytes past its fourth beat lie after its last message takes
``B + 2`` cycles, which is at least 10 Gb/s from 65 bytes.
Otherwise the frame's last beat comes at the earliest with the walker step
that reaches it by the lead limit, or for a payload with the step of the
section header that holds its PRB count, and the frame takes about nine
cycles more than its walk up to that step (review case N1 below).

The flow result of a message comes five cycles after the handshake of the
beat that holds its key, or, for a beat's first message looked up while the
beat waits at the pins, five cycles after the first cycle of its wait, or of
the lookup that follows a drop (see Flow lookup). The five are the ingress
register, the flow table read, the key compare with the program read, and
the program line's capture. The key queue's output register is passed while
it is empty, and a key that waits there for the flow unit adds its cycles.
A key of a context user does not enter the flow unit in the cycle in which a
held context write-back goes out as its beat is taken. The result leaves with line 0 of the program, and line 1
follows a cycle later. The bytes that line 1's fields read join the section
step's need in the cycle of the result, so a section step in the cycle that
line 1 arrives waits only for the bytes that the program names.

The descriptor latency of a section runs from the ingress handshake of the
beat at which its count starts (below) to ``desc_valid`` with its
descriptor, with the descriptor FIFO empty. It is at most 14 cycles. Its
fixed part is six cycles: the ingress register, the aligner's entry register,
the walker's step, the extractor and packer (two) and the output register. A
beat taken at cycle ``t`` therefore meets the bound when the walker steps the
last section header whose count starts at that beat by ``t + 10``. A step
cannot come before the bytes that it reads, and an in-order walker cannot
step a section before the sections ahead of it, so the count starts at the
latest beat that holds a byte that the section's descriptor needs (its
header and extensions, the bytes that the program's fields name, and its
message's timing word), and no earlier than the count of the section before
it. The rest of the latency is the walker's backlog, which the ingress
bounds by holding ``s_axis_tready`` low.

The ingress holds ``s_axis_tready`` low for these reasons, and no other:

* the core is in reset, or ``CONTROL.enable`` is 0;
* a beat could open a frame and no frame buffer slot is free for it;
* the aligner (eight beats) or the key queue (four records) is nearly full;
* a waiting beat's lookup at the pins was dropped by a register-port access
  that has not ended (see Flow lookup);
* the lead rules below.

The lead rules price the bytes that the ingress has taken ahead of the
walker's offset in walker cycles. A program's bytes cost at most ``p + k``
cycles for every ``m`` bytes, where ``m`` is the smallest advance of its
section and extension rules, ``p`` the extractor cycles that a section takes
(1 with nine slots) and ``k`` is 1 when the program has a payload rule, for
the payload skip's cycle. One beat can complete ``n`` headers of that advance
(4 below 6 bytes, 3 below 8, 2 below 16, else 1), whose steps span
``(n - 1) * p`` cycles. The second extractor cycle of the last of them lies
outside the fixed part, so with ``p`` = 2 it takes one more cycle. A beat
decided a cycle before its handshake therefore meets the bound when the bytes
ahead are at most ``floor((12 - n * p) * m / (p + k))`` (the lead limit,
capped at 255).

A beat that lies wholly past the end of its frame's last message (a message
with ``C`` clear, or a RoE message) needs no walker step, and is taken
whenever the aligner has room, in the walker's own frame and in the next
one. The key scanner finds that end when the message's header lies in the
frame's first seven beats, and gives the first beat past it. The grant
concerns the next beat to arrive, which is the beat owed on the last grant
unless the pins take that beat in the same cycle (see Datapath).

The rules for a beat of the walker's own frame:

* Inside a message whose program the walker holds, while the bytes taken end
  within the message, a beat is taken while the bytes ahead, counted from the
  end of a payload skip once its length is known, are within the program's
  lead limit. In the cycle in which the walker steps a section header (not an
  extension) under a program with a payload rule, a beat is also taken when
  the bytes ahead counted from the header's start, less the lead limit and
  divided by the highest power of two in ``bytes_per_prb`` (rounded down),
  are below the ``numPrb`` that the step reads. This counts the payload a
  cycle before the skip and leaves out the header's own advance, at least
  ``m`` bytes, which the limit prices at ``p + 1`` cycles or more, so the
  earlier grant still meets the bound.
* Before the walker holds the program, the frame's first four beats are taken
  at once (the first two or three of a frame that the two-pass price holds,
  see below), and the
  third and fourth no earlier than four cycles after the
  handshake of the second, so that the frame's flow result comes within two
  cycles of them. Four headers of the third beat and four of the fourth
  then take eight walker cycles after the result, which the bound allows for
  programs without a payload rule and a first key in the second beat (review
  case Q3 below). A second beat of a lone frame that waits at the pins
  without a keyed message's key starts no count for this hold, so the third
  and fourth beats then wait four cycles after its handshake (review case
  K1). A frame of at most eight estimated steps (below), counted in cycles
  where the two-pass price applies, needs no such wait.
* Otherwise, past the first four beats (past those that the two-pass price
  lets through), a beat outside a message whose program the walker holds and
  not past the frame's last message (between concatenated messages, or past
  a last message whose end the key scanner has not found) is taken while the
  bytes ahead are at most 6, below the lead limit of any program of one
  extractor cycle a section. While a two-pass flag is set the limit is 5, the
  lead limit of the costliest program (4-byte sections of two extractor
  cycles and a payload skip each).
* A walker that waits for bytes, or whose section waits for its message's
  timing word (with fewer than nine slots, a walker at an application header
  that waits for the earlier message's word), gets one beat at a time, when
  no beat is on its way, and a walker at the frame's end gets the frame's
  remaining beats.

Once the ingress has taken the last beat of the walker's frame, the next
frame's first beat is taken at once, from the cycle after that beat's
handshake and whatever the walker's state. Its second beat, which holds the
frame's first key and can complete a section header, waits at the pins,
where that key is looked up (see Flow lookup), until the walker is near its
frame's end. That is the case when at most eight minimum advances of the
walker's current rule are left in the last message, or four where the
program has a payload rule, counted from the message's application header,
and for a keyed eCPRI message whose program is not yet known when at most
8 bytes follow its common header. It is also the case whenever the third
beat below may be taken. A second beat that holds no keyed message's key
completes no section header, and is taken as soon as it is seen waiting.
At the application header the walker's registered rule is still the last
message's, so the counts of minimum advances there use the incoming
program's smallest advance of its section and extension rules, and count
nothing before its flow result arrives.

The next frame's third beat is taken when at most three minimum advances of
the walker's current rule are left in the last message, counted from the
message's application header or, for a keyed eCPRI message, from its common
header. Its fourth beat is taken by the step estimate: with at most ten
steps when at most one minimum advance is left, when the walker is in the
payload skip that ends the message, or when it has reached the frame's end
(behind two VLAN tags, seen in its second beat, only at the frame's end);
with eleven steps once the walker has reached the frame's end; and with
twelve or more only once the walker has started the frame, by the rules for
its own frame. The third and fourth beats also wait until two cycles after
the second beat's first message is looked up, at the pins or on the bus,
unless the second beat was seen waiting at the pins without a keyed
message's key (the same test as above) while the walker was still in its own
frame, or the frame's estimate is at most eight, counted in cycles where
the two-pass price applies. The next frame's third or fourth beat waits
until the walker starts that frame, and then follows the rules for its own
frame, where the two-pass price holds it (below), and both wait while any
line is marked and the walker's message may take two extractor cycles a
section, which the counts of minimum advances price at one. That is the case
unless the walker is at its frame's end, in a section, extension or skip step
under a program of at most as many fields as slots, or at the application
header with such a program's flow result. No
beat of a frame after that one is taken before the walker
starts the next frame. Three minimum advances and the end of the frame are
at most four walker cycles, the next frame's Ethernet, common and
application headers three more, and the sections of its third beat follow
those of its second.

The step estimate bounds the walker steps that a frame's bytes up to byte 63
can take under a program without a payload rule. The key scanner counts, as
it takes the frame's beats, a step for each VLAN tag and each message
header, and a step for every 4 bytes of each keyed message from its eighth
byte (the application header and the sections) up to its end or byte 64.
The message that starts after the last beat taken counts as keyed up to
byte 64. Each of those steps reads at least 4 bytes, so a walker that starts
the frame at the cycle of its fourth beat's handshake steps the last header
that the beat completes within the estimate, less one, cycles: ten or fewer
meet the bound from the walker's last minimum advance, and eleven from its
frame end.

A frame of at most eight estimated steps needs no wait of its third and
fourth beats after the second. The estimate
includes the second beat only in the cycle after that beat is on the bus, so
the third beat comes at least three cycles after the second's handshake. The
flow result comes at most six cycles after that handshake (five, and one
more for a key behind an unkeyed message in the same beat), so at most three
after the third beat's handshake, and the at most seven steps after the common header
end within ten cycles of it. The estimate prices a section at one walker
cycle, so under the two-pass price (below) the waiver reads the count in
cycles, and like the estimate it covers programs without a payload rule
(review case Q3 below).

The two-pass flags exist because a frame's third and fourth beats are
decided before its flow result, and the rules that take them then, the step
estimate included, price each header at one walker cycle. A section of more
fields than slots holds the walker for a second cycle only where its next
step is another section or an application header, since a payload skip or a
common header does not wait for the extractor. While any line's flag is set,
a frame is priced as with nine slots once every message that starts up to
its byte 41 has been seen and every keyed one among them has been looked up
with a count of one pass (see Format program). A frame without an eCPRI or
RoE message up to byte 41, or whose messages there are all unkeyed, is so
priced once its second beat is seen. The key scanner reads the frame's
messages from its second and third beats, at the pins or on the bus, and a
beat seen at the pins only in cycles of a register write counts as unread. A
message that starts at bytes 10 to 22 is read with the second beat and one at
bytes 26 to 38 with the third. Keys go to the flow unit in message order, and
each count comes in the cycle after its key enters the flow unit, so the last
keyed message's count ends the two-pass price. A lookup at the pins dropped
while the third beat waits keeps the frame at that price, since the second
beat's keys are not looked up again.

Until then the frame takes the two-pass price: the key scanner counts its
steps in cycles, each keyed message's 4-byte units up to byte 64 past its
first two (the application header and a section) at two, and a message that
starts after the last beat read as keyed. Where that message's type byte
lies in the beat read (a message at byte 10 or 14 of that beat) and
reads unkeyed, it counts its header step alone, and the message after it
counts as keyed from 4 bytes on, which no chain of messages there exceeds.
The count up to byte 48, read from
the second beat, decides the third beat: over seven, the most that a frame of
one-pass sections can count there, the third beat waits. The count up to
byte 64, from the beats on the bus and a third beat that waits at the pins,
decides the fourth: over eight, it waits. A beat held so is taken only by the
rules that see the walker's progress, and by the program's own limit once
the walker holds it, and a later frame's beat held so is not taken before the
walker starts that frame. Within those counts the frame's beats follow the
nine-slot rules with the count in cycles in place of the step estimate.

A message that starts at byte 42 or later is read, and its key looked up,
only with the fourth beat, so the frame does not wait for its count. Its
sections up to byte 63 follow its own flow result, and of them only the
second of a message at byte 42 can wait for a second extractor cycle. The
rules that read the step estimate for the fourth beat count that cycle as
well; the waiver for eight estimated steps does not, since the fourth beat's
handshake comes at least a cycle after the third's.

With six slots, back-to-back frames of one message of twelve nine-field
4-byte sections (74 bytes) reach 12 cycles at zero, one and two VLAN tags, as
do frames of a one-section message of a five-field program ahead of ten such
sections, and the two-pass latency run reaches 12 to 13 cycles at seeds 1 to
30. Every configuration of the testbench holds a nine-field program of
4-byte sections. The workload run reaches 12.06 Gb/s, review cases T1 to T3,
X8 and K5 10.01 to 10.03 Gb/s, and the latency run's 64-byte frames whose key
lies in the fourth beat 10.02 Gb/s. Back to back, 64-byte frames of one
message of two nine-field 4-byte sections take 6.73 cycles and 80-byte frames
of three 8.00, within ``max(B, H)`` with one cycle more a section (7 and 9).
A frame whose flagged sections carry PRBs up to byte 63 is counted as if its
payload held 4-byte sections, and waits for the walker (listed below as the
narrow extractor). A configuration whose programs name at most as many
fields as there are slots sets no flag and marks no line, and its beats are
taken by the same rules and at the same rates as with nine slots; programs of
more fields than slots whose sections are 8 bytes or more set no flag.

A keyed message in the third beat that comes behind an unkeyed one there is
looked up only after the other, from the key queue. The sections after it
follow its flow result: the last of its ``n`` steps up to byte 63 comes
``5 + n`` cycles after the flow unit takes its key, with ``n`` counted as
4-byte units from the message's eighth byte. From three such steps the
fourth beat waits until the flow unit has taken the key, and from seven
until ``n - 6`` cycles after, which keeps that step within ten cycles of the
fourth beat's handshake (review case K10). The hold applies only to frames
of eleven estimated steps or more: under it, 64-byte frames of H 8 with
unkeyed messages ahead of such a key (review case M7) were carried at 8.24
to 9.18 Gb/s. The key scanner gives the
message's index in the frame, and the hold follows the lookup of that index.
A keyed message that is the third beat's first message needs no hold, since
its lookup goes out with the beat: holding the fourth beat behind every key
in the third beat carried two of review case L6's 64-byte streams at 9.09
and 9.18 Gb/s.

The fourth beat's grant is decided in the cycle in which the third beat is
taken. A third beat that the source offers late is taken as it arrives, so
the hold above cannot read it, and its first message is looked up from the
bus, a cycle later than at the pins. A key behind that message then goes to
the flow unit a cycle later too. With the key at byte 30, behind a 4-byte
message at byte 26, its six steps up to byte 63 end eleven cycles after the
handshake of a fourth beat taken right behind the third, one more than the
bound allows (review case M1, 15 cycles before this rule). A key at byte 34
or later has at most five such steps and meets the bound. In frames of nine
estimated steps or more, the fourth beat is therefore not granted while the
third beat is granted and has not been seen, at the pins or on the bus. A
third beat seen at the pins only in cycles of a register-port access, which
starts no lookup there (see Flow lookup), counts as not seen. The fourth
beat then comes at least two cycles after the third, which gives the
cycle back, and in frames of eleven estimated steps or more it is decided
with the third beat on the bus, where the hold above applies. A frame whose
third beat can start with a message at byte 26 has an estimate of at least
nine after its second beat: one step for its first message and eight for
the message at byte 26, counted as keyed up to byte 64. The rates of review
cases T1 to T3, Z3, K5 and L6 and of the workload run's 64-byte frames are
the same with this rule, and review case M7 has no more slow streams.

Each VLAN tag of the next frame, and each unkeyed message ahead of its first
keyed one, adds a header step ahead of its sections. With two tags and an
unkeyed first message, a fourth beat taken at the last minimum advance can
complete four section headers that the walker steps eleven cycles later, one
more than the bound allows, so behind two tags the fourth beat waits for the
frame's end. Waiting for it at any tag count carried 64-byte frames whose key
lies in the fourth beat (the latency run) at 826 cycles for 100 frames, below
10 Gb/s. A second beat without a keyed message's key leaves the frame's first
message unkeyed, since a first message's key ends in its second beat at any
tag count, and the first key then lies in the third beat or later. The hold
after the second beat's lookup then waits for no result that the third and
fourth beats need, and it would keep the fourth beat, which can hold the first
key, from the pins until later. Review cases Q1 and Q2 measure these frames
(zero to two tags, an unkeyed first message, the second message's common
header at bytes 26 to 34, with and without an application header) behind
frames of one to six 4-byte sections. The step estimate counts the tags and
the unkeyed messages as steps, and the 4-byte units that they leave to the
sections, so it prices such frames without a tag count of its own.

The review run and the bench with six extractor slots list the cases that
these rules leave unbounded, each as a miss with its figure:

* N1. Back to back with both outputs ready, untagged frames of one keyed
  message take more than ``max(B, H)`` cycles, and 65-byte frames whose
  message runs to their end stay below 10 Gb/s. The last
  beat of a frame whose last message runs to its end can only follow the
  walker step that prices it by the lead limit, and for a payload that step
  is the section header's, which reads the PRB count, so the next frame's key
  and its five-cycle lookup come after it, and the frame takes ``B + 4``
  cycles. Past the ingress register each cycle of the lookup holds an SRAM
  read or its capture, and the access time of the kit's SRAM (6.4 ns at the slow
  corner) fills most of a cycle, so reaching ``max(B, H)`` there needs the
  PRB count in the lead decision at the application header's step. Long frames
  lose about two cycles a section while the walker waits at the next section
  header. A form of that decision takes a cycle off each such frame (65 bytes
  in 8 cycles, 10.44 Gb/s, and 2,048 bytes in 140), but none of its laid-out
  forms fits the outline (53.02% to 53.32% against 53.0%, run record 33), so
  the RTL does not hold it. Even with it a frame takes ``B + 3`` cycles,
  since its flow result comes only with the next frame's lookup, and a frame
  of three beats or more ``B + 2`` at the least (above).

  ================================================================== ============== ========= ============
  Frames                                                             Cycles         max(B, H) Gb/s
  ================================================================== ============== ========= ============
  65 bytes, three sections and 27 bytes after the message            7.00           6         11.94
  65 to 256 bytes, one to three sections and bytes after the message B + 2          6 or B    10 or more
  65 and 80 bytes, one section of 1-byte PRBs and 16 bytes after it  7.48, 8.00     5         11.17, 12.29
  65 and 80 bytes, one section of 1-byte PRBs to the frame's end     9              5, 6      9.28, 10.92
  100 and 120 bytes, either of the two rows above                    11, 12         7, 8      10.72, 11.47
  136 bytes or more, either of the same rows                         B + 4          B         10 or more
  256 bytes, two 100-byte PRB sections                               21             16        12.92
  2,048 bytes, 248-byte PRB sections                                 141            128       14.42
  ================================================================== ============== ========= ============

* Narrow extractor. With six slots and a flagged program stored, every
  descriptor of the six-slot runs stays within 14 cycles but for the
  far-field frames below, and some streams stay below their rate. 64-byte
  frames whose flagged PRB section fills their bytes up to 63 wait for the
  walker: at seed 1 the two-pass rate run's 900 frames span 7,436 cycles
  against at most 7,431 for 10 Gb/s (9.99 Gb/s), and five of its twelve
  random streams reach 9.92 to 9.99 Gb/s. Z3's frames with a message at byte 42 count that
  message's extra cycle and reach 9.90 Gb/s. L6's stream behind two tags
  whose unkeyed first message is followed by a keyed message at byte 26
  counts eight cycles up to byte 47, since that message's pass count needs
  the third beat's lookup, so its third beat waits for the walker: 9.18
  Gb/s. Untagged 64-byte frames of one message of a nine-field program
  whose section of 1-byte PRBs runs to byte 63 take 10 cycles against 6
  (8.26 Gb/s): until the section header's step the payload counts as 4-byte
  two-pass sections, and before the flow result no more than the flow's
  pass count is known, while a frame of the same flow with empty sections
  in those bytes needs the wait. Frames of two such sections, 12 PRBs at
  byte 26 and a section at byte 42 whose PRBs run to byte 63, take 12
  cycles against 9 (6.88 Gb/s). Telling these frames apart from those of
  sections needs the payload rule, the application header's advance and the
  PRB count in the cycle that decides the third beat, two cycles after the
  second beat's handshake, when the flow unit has only the pass count and is
  still reading the flow table entry. 80-byte frames of one message of two
  nine-field sections take 7.24 cycles against 7.
  A 146-byte frame behind two tags whose second message's last 8-byte
  section, at byte 102, reads window bytes 27 to 29 waits for the beat of
  bytes 128 to 143, which also completes the third message's nine-field
  4-byte sections at bytes 122 to 138. After that beat's handshake come six
  sections of two extractor cycles and two header steps, so the sections at
  bytes 134 and 138 leave 15 and 17 cycles after it (13 with nine slots). The
  extractor takes such sections two cycles apart and the step at byte 102
  cannot come before that beat, so no order of taking the beats brings the
  last of them within 14 cycles; as in Z8, the beat completes more two-pass
  sections than the fixed part leaves room for. The same holds in a
  122-byte untagged frame whose first message's 4-byte sections at bytes 72
  to 83 read window bytes 25 and 26, so up to byte 106: the beat of bytes 96
  to 111 completes three of them and three nine-field sections of the second
  message, and the sections at bytes 102 and 106 leave 15 and 17 cycles
  after it (13 with nine slots).
  In both frames 17 cycles is the least that the walker and the extractor
  allow. The extractor takes the first of the six sections three cycles
  after the handshake, the next message's two header steps put the section
  after them three cycles behind the one before, each of the others
  follows two cycles after the one before, and a descriptor leaves three
  cycles after the extractor takes its section. No grant rule can therefore
  bring the last of them within 15 cycles either, the bound with the cycle
  that a section of more fields than slots costs.
* Q3. Before the walker holds a frame's program, the frame's first four
  beats are taken with the third and fourth three or four cycles after the
  second, and the step estimate prices each of their headers at one walker cycle. A
  section with a payload skip takes two, so 4-byte sections with payloads of
  one to four bytes in the first four beats, lone or behind a frame of 4-byte
  sections and with zero to two VLAN tags, reach 19 cycles. The fourth beat
  is taken before the frame's flow result, which comes five cycles after the
  second beat, and the same bytes up to the fourth beat can belong to a
  program without a payload rule that must be carried at 10 Gb/s: review T2
  and T3 (two concatenated messages in a 64-byte frame) have the step
  estimate of ten that some of Q3's frames have. Holding the fourth beat
  until its bytes ahead meet the lead limit met the bound on the bench (14
  cycles) but carried T1 to T3 at 5.90 to 6.35 Gb/s; holding it until the
  program is known stopped the bench, since a frame whose key lies in that
  beat then never gets its program; and holding it, for a first key in the
  second beat, until the flow unit has read the program and then by its
  payload rule (run record 24) met Q3 only with a hold from an estimate of
  eight, which carried T2 and T3 at 8.27 Gb/s. From an estimate of ten it
  left Q3 at 16 cycles with T2 and T3 at 8.27 Gb/s, and from eleven it left
  Q3 at 17 cycles and carried review K5's frames of two tags and a key at
  byte 42 just below 10 Gb/s.
* Z8. Fields that read up to byte 31 of the window make each section's step
  wait for the frame's last beat, which then completes up to twelve steps at
  one a cycle. Lone frames of such sections reach 16 cycles from the beat of
  the last byte read. The descriptor port carries one descriptor a cycle, so
  the last of ``n`` descriptors that wait for the same beat leaves at least
  ``n - 1`` cycles after the first, and the bound can hold for them only with
  a fixed part of at most ``15 - n`` cycles (three for twelve), against this
  design's six.
* L1. The step estimate counts 4 bytes for each step from a keyed message's
  eighth byte, so it counts the application header as a 4-byte unit. A
  program whose application header has no bytes (review case Q2's) still
  takes the header's step, and its 4-byte sections then take one step more
  than the estimate. Frames of such sections up to 64 or 80 bytes reach 15
  cycles behind frames of sections (16 before the step estimate), and 14
  lone.
  Counting a step for every application header raises the estimate of
  review T2 and T3's frames, which must be carried at 10 Gb/s, by one each.
* L4. A keyed message whose key lies in the fourth beat behind five or more
  unkeyed messages is looked up only after theirs, and the sections of the
  fourth beat follow its result: 16 cycles (18 before the change). The
  fourth beat holds the key itself, so no hold of that beat before its
  handshake can see the key.
* M7. 64-byte frames of H 7 or 8 with one to three unkeyed messages ahead
  of a key in the third beat, offered at 10 Gb/s, were carried at 9.73 to
  10.00 Gb/s in eight of 32 streams while the key queue's output register
  took a cycle of every lookup. In a trace of one such stream the key went
  out to the flow unit as the walker ended the frame ahead, and its result
  came a cycle late for the walker at the application header in every other
  frame. With the register passed while it is empty, every stream reaches
  10.01 Gb/s or more and the case passes.

Review cases L3 and M4 write ``DEFAULT`` or clear ``CONTROL.enable`` while
the next frame's third beat waits at the pins with its lookup out, with the
frame's first key (L3) or with a key behind an unkeyed message (M4). The
beat could be taken in the cycle of the write or soon after it, and its
messages were then looked up behind the dropped lookup, one or two cycles
later than the fourth beat's sections allow: 16 and 15 cycles. With the
lookup kept for a beat taken in that cycle, and the beat held until its
lookup goes out again, both reach 14 cycles.

Until the same change the writers of ``DEFAULT`` in L3 and M4 never stopped
in the testbench, so every case after L3 ran under a write every few cycles.
L5 (a frame behind a miss under ``DEFAULT``'s program) and M8 (RoE frames
behind frames of sections) then reached 15 cycles at some seeds through
dropped lookups, and M6's c-plane misses were walked under a rewritten
``DEFAULT`` program that ended them in a walk error (15 cycles at most
seeds). With the writers stopped at the end of their cases, L5, M5, M6 and
M8 reach 14 cycles at seeds 1 to 10. On the RTL before the hold after a
dropped lookup, M5 (a keyless second beat paused by the enable) reaches 16.

The payload skip's cycle, which sets up the next step (see Walk), meets
review case Z4 (sections with payloads past a frame's first four beats, 21
cycles before it and 14 now), and with the third beat behind a second beat
without a key it meets Z3 (64-byte frames whose last key is in the fourth
beat, 9.52 Gb/s before and 10.02 Gb/s now). The review run measured three
more misses before the lookup at the pins: Z2
(the next frame's second beat completing a section header while the walker
has more than seven cycles of work), Z5 (the next frame's fourth beat behind
three one-section messages) and Z6 (a 12-byte first message ahead of six to
twelve 4-byte sections). They now reach 14, 14 and 13 cycles, and Z1 (a
one-section first message ahead of a six- to ten-section one) stays at 14.
These four are measured, not derived from the rules above.

Review cases K1, K3, K4 and K10 missed the bound before the step estimate,
the hold behind a keyed message in the third beat and the application
header's counts (15, 15, 17 and 16 cycles, run record 22), and reach 14
cycles with them (run record 24). K1 is met by the lone frame's keyless
second beat, which starts no count; K3 and K10 by the step estimate; K10
also by the hold behind the third beat's key; and K4 by the counts at the
application header, which before the flow result took the last message's
rule and let the next frame's second beat through behind a message of
payload sections.

Review case M3 found the ingress stalled for good behind a frame whose keyed
first message ends the walk (a payload size below 4): the walker waited at
the frame's end for its last beat without taking the results of the
messages after the error, the flow unit ran out of result room, and the key
queue then held the ingress. At the frame's end the walker now drops those
results as it drops those of passed messages; the results of messages after
a walk error are dropped in either case, so the records and counters are
the same.

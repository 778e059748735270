Units and internal interfaces
=============================

The core is a chain of units on ``clk``, one Verilog module each, all under
``rtl/``. Every module name starts with ``thdr_``. Each unit takes the
synchronous active-high ``reset`` from ``thdr_reset_sync`` and has no
asynchronous reset. A valid signal and its data move in a cycle in which the
receiver's ready (or the sender's room credit) allows it.

================== ========================= =============================================
Module             Instance in the top       Function
================== ========================= =============================================
thdr_ingress       u_ingress                 input register, frame start and end, tags,
                                             slot allocation, oversize cut, discard after
                                             reset, ``s_axis_tready``
thdr_aligner       u_aligner                 beat FIFO and 32-byte window at the walker's
                                             offset, beat drop during payload skip
thdr_walker        u_walker                  header walk, bounds, error, end-of-frame
thdr_extractor     u_extractor               slots and packer, section descriptors and
                                             end-of-frame records in order
thdr_key_scanner   u_key_scanner             message keys ahead of the walker
thdr_flow_unit     u_flow_unit               hash, flow table, program and context,
                                             forwarding, result queue
thdr_desc_fifo     u_desc_fifo               eight 128-bit entries and the output register
thdr_frame_buffer  u_frame_buffer            four two-port SRAMs, port A and B arbitration
thdr_frames_out    u_frames_out              slot table, slot read and output stream
thdr_crossing_bus  u_crossing_bus            two register stages for the egress bus
thdr_cfg_request   u_cfg_request             ``cfg_clk`` side of the register port
thdr_cfg_core      u_cfg_core                ``clk`` side: registers, counters, indirect
                                             access engine
thdr_reset_sync    u_reset_sync, u_cfg_reset reset synchronizers
thdr_sync          (inside units)            two-stage synchronizer
thdr_clock_gate    (inside units)            clock gate, test enable on ``scan_en``
================== ========================= =============================================

The SRAM wrappers stand inside the units that own them, and each wrapper holds
its macro as ``u_macro``.

=================== ================================================ ==================================
Module              Instance                                         Macro
=================== ================================================ ==================================
thdr_sram_512x64    u_flow_unit.u_flow_table, u_flow_unit.u_flow_ctx flow table and flow context
thdr_sram_256x64    u_flow_unit.u_program0, u_flow_unit.u_program1   format programs 0 and 1
thdr_sram_2p_512x32 u_frame_buffer.u_lane0 to u_frame_buffer.u_lane3 frame buffer lanes 0 to 3
=================== ================================================ ==================================

Beat bus
--------

The ingress drives one beat bus that the aligner, the key scanner and the frame
buffer's port A read in the same cycle. A beat is sent only when all three can
take it, so the bus has no ready.

=============== ====== ========================================================
Signal          Width  Meaning
=============== ====== ========================================================
beat_valid      1      a beat is on the bus
beat_data       128    bytes, byte 0 in bits 7:0
beat_keep       16     valid bytes
beat_first      1      first beat of a frame
beat_last       1      last beat of a frame (also forced on an oversize cut)
beat_macerr     1      with beat_last: the MAC error flag
beat_oversize   1      with beat_last: the frame was cut at 2,048 bytes
beat_tag        8      frame tag
beat_slot       2      frame buffer slot
beat_line       7      line in the slot, and the next beat's line while no beat
                       is on the bus
beat_waiting    1      the data signals show a beat that waits at the pins
=============== ====== ========================================================

``beat_waiting`` is set when the pin register sampled ``s_axis_tvalid`` with
``s_axis_tready`` low, outside a discard. Only the key scanner reads it. The
aligner reads ``beat_line``.

Credits into the ingress, each registered in the unit that drives it except
the three lead decisions, which the ingress registers into ``s_axis_tready``:

=============== ======================= ========================================
Signal          Driver                  Meaning
=============== ======================= ========================================
aligner_room    u_aligner               the beat FIFO can take three more beats
lead_ok         u_aligner               the walker's lead limit allows the next
                                        beat, with no beat taken at the pins
lead_ok_last    u_aligner               the same, with a last beat taken at the
                                        pins
lead_ok_taken   u_aligner               the same, with another beat taken at the
                                        pins
key_room        u_key_scanner           the key queue can take three more beats'
                                        worth of messages
slot_release    u_frames_out            pulse: the oldest slot is free again
=============== ======================= ========================================

The pins in front of the ready register select the decision. A beat taken
there changes which beat arrives next, and a last one closes the newest
frame, so the aligner prices each case apart and the pins' input delay stays
off its rules.

Each registered credit allows for three beats, because the pin register and
the registered ``s_axis_tready`` let three beats arrive after the edge that
registers a credit. The lead counts the bytes in the aligner, the beat on the
bus and the one that the ingress may take while ``s_axis_tready`` is high, from
the walker's offset, and prices them in walker cycles (specification, Latency
and throughput). The walker gives the aligner its offset in the head beat
(``walk_behind``, ``walk_lead_shift``, from the end of a payload skip once
its length is known), the bytes left in its message (``walk_lead_left``), the
program's lead limit (``walk_lead_limit``, loaded with the program), whether
it holds the message's program (``walk_lead_work``), and whether it waits for
bytes (``walk_needs_bytes``) or for its frame's last beat at the frame's end
(``walk_end_wait``). In a section header's step under a program with a
payload rule (``walk_skip_lead``) it also gives the PRB count as the step
reads it, masked at its bit place in the field's 24-bit word
(``walk_skip_word``), with that place (``walk_skip_low``) and the highest bit
of the PRB size (``walk_skip_scale``). The aligner shifts the bytes over the
limit into that place, so the count needs neither a shift nor a product on
the way to the ingress. For the next frame's beats it gives whether it nears
its frame's end (``walk_near``), has at most three minimum advances left
(``walk_closing``), takes its last step (``walk_ending``) or has reached the
frame's end (``walk_at_end``), and the key scanner gives ``two_tags``, set by
a taken second beat that opens with a second VLAN tag. The aligner notes a
next frame's second beat that it saw waiting without a keyed message's key
(``waiting_key`` low) while the walker was in its own frame, which lets the
third and fourth beats skip the wait after the second beat's lookup. The key
scanner also gives the newest frame's step estimate (``step_estimate``), and
for the beat that it reads, whether it holds a keyed message's key
(``beat_keyed``), the 4-byte units of the first such message up to byte 63
(``key_steps``), whether that message comes behind an unkeyed one in the
beat (``key_behind``) and its index in the frame (``key_place``). It pulses
``keyed_issue`` when the flow unit takes a keyed message of the newest frame,
whose index the aligner reads from ``key_index``, for the hold of the fourth
beat behind a third beat's key.

Below nine extractor slots the flow unit keeps a two-pass flag for each
format program line and for each flow table entry, and a mark for each line
(specification, Format program). It drives ``two_pass_stored`` while any
line's flag is set and ``wide_stored`` while any line is marked, two cycles
after a line write, and ``lookup_two_pass`` in the cycle after each key
enters the flow unit, from the flag of the entry at the key's hashed index or of the line
that ``DEFAULT`` names. The key scanner reads the newest frame's second and
third beats and drives ``front_known`` once every message that starts up to
the frame's byte 41 has been seen, ``front_keyed`` when one of them is keyed,
``front_last`` with the index of the last keyed one, and ``front_tail`` with
the cycle that a message from byte 42 can add. Beside ``step_estimate`` it
registers ``front_wide``, the frame's steps up to byte 63 in cycles with each
keyed message's 4-byte units past its first two counted twice, from the
beats on the bus and a third beat waiting at the pins, and ``front_wide3``,
the same count up to byte 47 from the second beat. The aligner takes
``lookup_two_pass`` a cycle after each ``keyed_issue`` of the frame, and
prices the frame as with nine slots from the cycle in which the count of
message ``front_last`` has come and every count has been one pass. Until
then, while ``two_pass_stored`` is set, the rules read ``front_wide`` in
place of the step estimate, a frame whose ``front_wide3`` is above seven has
its third beat, and one whose ``front_wide`` is above eight its fourth, taken
by the rules that follow the walker, and no such beat of a later frame is
taken before the walker starts it. The walker drives ``walk_wide`` while its
message may take two extractor cycles a section, that is, unless it is at
its frame's end, in a section, extension or skip step under a program of at
most as many fields as slots, or at an application header with such a
program's result. While ``wide_stored`` and ``walk_wide`` are set, no beat
past a later frame's second is taken. The core reset clears every flag and
mark. With nine slots all these signals are 0.

The ingress counts free slots itself from ``slot_release``, and reserves a
slot for a frame that may start on the pins while ``s_axis_tready`` is high.
Frames out releases a slot when the read of its last line is issued, or when
the frame is dropped.

The beats of the newest frame that lie past its last message hold no byte
that a walker step reads, and the aligner takes them without a lead. The key
scanner gives where that message ends:

=============== ====== ========================================================
Signal          Width  Meaning
=============== ====== ========================================================
free_known      1      the newest frame's last message is placed
free_line       8      first line that holds no byte of the message, at most
                       255
=============== ====== ========================================================

The last message is the first whole message with its C bit clear, or a
whole RoE message. ``free_known`` is set in the cycle after the beat that
holds the message's byte 6 is on the bus, when that beat is one of the
frame's first seven and not its last. Every first or last beat on the bus
clears it.

``take_last`` (ingress to aligner) is set in the cycle in which the ingress
takes a beat with ``s_axis_tlast`` at the pins. The aligner closes the newest
frame on it, a cycle before the beat reaches the bus, so that the next
frame's first beat can be granted in the following cycle.

Key queue (key scanner to flow unit)
------------------------------------

``key_valid``, ``key_ready`` and these fields:

=============== ====== ========================================================
Field           Width  Meaning
=============== ====== ========================================================
key_kind        2      0 keyed message, 1 unkeyed message, 2 truncated message,
                       3 frame end
key_roe         1      RoE message
key_vlan        12     VLAN ID of the first tag, or 0
key_flow        16     eAxC ID or ``{8'h00, RoE flow ID}``
key_seq         8      sequence number
key_length      16     RoE length
key_tag         8      frame tag
key_index       6      message index in the frame, from 0
key_good        1      frame end only: no MAC error and not oversize
=============== ====== ========================================================

The frame end entry follows every frame's messages and commits or discards
the pending RoE stream offset update.

The queue's output register is passed while it is empty: the entry that it
would load drives the fields, from the queue's head or straight from the
beat's record, and if ``key_ready`` takes it the register loads it as taken
and stays empty. The fields are then combinational from the beat bus to the
flow table's address.

An entry of a waiting beat (specification, Flow lookup) has these signals
beside the queue:

=============== =========== ===================================================
Signal          Driver      Meaning
=============== =========== ===================================================
key_early       key scanner the entry at the queue's output is a waiting
                            beat's first message
early_taken     key scanner pulse: that beat is on the bus, the lookup stands
early_drop      key scanner pulse: the lookup is dropped before the beat is
                            taken
early_lookup    key scanner pulse: such an entry enters the queue's output
waiting_key     key scanner the waiting beat holds a keyed message's key
early_hold      key scanner the lookup was dropped and the access that
                            dropped it lasts
=============== =========== ===================================================

The flow unit marks the result of an early entry as held, and the walker does
not see it until ``early_taken``. On ``early_drop`` the result is voided and
leaves the queue by itself once filled, and a pending RoE stream offset
update of the dropped message is cleared. ``early_lookup`` and ``waiting_key``
go to the aligner, which counts the key's age from the early entry (for a
lone frame only when the entry's beat holds a keyed message's key) and takes
a next frame's second beat without a key at once. The aligner gives no grant
while ``early_hold`` is set, so a beat whose lookup was dropped is taken only
after the lookup has gone out again. A beat that is taken in the cycle of the
access keeps its lookup, and ``early_drop`` stays low, except a frame's second
beat taken in a register store (``cfg_store``), whose type matches are loaded
from the stored values in the next cycle. Its lookup is dropped and its first
message is looked up from the bus.

The top sets ``early_stop`` while ``cfg_enable`` is 0, in a register write
(``cfg_store``), and while the register port writes a flow memory or reads
the flow context. The key scanner starts no early entry and drops an
outstanding one while it is set. The aligner also reads it, and counts a
third beat that waits in such a cycle as unseen for the wait of the fourth
beat (specification, Latency and throughput).

Frame types (key scanner to walker)
-----------------------------------

The key scanner matches all of a frame's types in one cycle, so a register
write during the frame changes either none or all of its matches.
``frame_types`` holds four 10-bit entries, one for each frame in flight, at
bits ``10*n+9:10*n`` for the frame whose tag ends in ``n``:

======= ========================================================================
Bits    Meaning
======= ========================================================================
2:0     type at bytes 12 and 13
5:3     type at bytes 16 and 17
8:6     type at bytes 20 and 21
9       the matches are final
======= ========================================================================

Each match is ``{RoE, eCPRI, TPID}``, where TPID is set when either
``cfg_tpid0`` or ``cfg_tpid1`` matches, and bytes past the frame's end compare
as 0. An entry is final in the cycle after the frame's second beat is on the
bus, or after its first where that is also its last, and only bit 9 is
defined before then. The walker takes a frame's Ethernet and VLAN steps from
its entry and reads no type register. A frame that it starts before the
entry is final waits at byte 14.

Flow result (flow unit to walker)
---------------------------------

``result_valid``, ``result_ready`` (the walker pops) and these fields. The
flow unit queues four results.

================= ====== ========================================================
Field             Width  Meaning
================= ====== ========================================================
result_kind       2      as key_kind, 0 to 2
result_tag        8      frame tag
result_index      6      message index in the frame
result_miss       1      keyed message that missed
result_seqerr     1      sequence error
result_queue      8      queue
result_line0      128    program line 0
result_line1      128    program line 1, or 0 for a one-line program
result_line1_late 1      line 1 is not yet here, and comes on ``late_line1``
                         in the next cycle
line1_read        128    program line 1 at the program macros' outputs, valid
                         with ``result_line1_late``
result_offset     32     RoE stream offset before this message
================= ====== ========================================================

A result leaves the flow unit as soon as line 0 is captured. Its line 1 is
then in the capture register a cycle later (``late_line1``), when the walker
loads it. The walker takes the bytes that line 1's fields read into its step
need in the result's own cycle, from the program macros' outputs
(``line1_read``), so the first section step does not wait for the whole
window. A result of a message that the walker has passed is dropped in any
state, and message indexes compare by their distance modulo 64, since they
wrap in frames of more than 64 messages.
A truncated result ends the walker's frame with an error.

Walker to extractor
-------------------

``sec_valid`` with ``sec_ready``: one section (or the end-of-frame record) a
transfer. A section whose field count is above the slot count is taken with
its first pass, and the extractor reads ``sec_window``, ``sec_line1`` and
``sec_count`` again for its second pass in the cycle that packs the
descriptor. It takes no other transfer until then, and tells the walker when
to keep these registers:

=============== ====== ========================================================
Signal          Width  Meaning
=============== ====== ========================================================
sec_long        1      the offered section takes two passes
sec_busy        1      a taken section's second pass is not yet packed
=============== ====== ========================================================

The walker loads no new window or program while ``sec_busy`` is set, nor in
the cycle in which ``sec_ready`` takes a section with ``sec_long`` set.

=============== ====== ========================================================
Field           Width  Meaning
=============== ====== ========================================================
sec_eof         1      end-of-frame record: ``sec_fixed`` holds it whole
sec_window      256    the 32 bytes from the section header's first byte
sec_line1       128    program line 1 (field selections)
sec_count       4      field count
sec_fixed       128    the descriptor with its field area zero
=============== ====== ========================================================

A section is offered only once the beat that holds the last byte of its
header and extensions is in the aligner. When the frame ends before that
byte, the section is withdrawn and the frame ends with the walk error. The
record counts only the sections that the extractor took.

The extractor sends descriptors and records in order to the descriptor FIFO
with ``dsc_valid``, ``dsc_data`` and ``dsc_ready``.

With fewer than nine slots a section whose message's timing word is not yet
whole is offered at once, marked late, and its descriptor takes the word at
the FIFO's output. These signals exist only in that build:

=============== ====== ========================================================
Signal          Width  Meaning
=============== ====== ========================================================
sec_late        1      walker to extractor: the offered section's timing word
                       is not yet whole
dsc_late        1      extractor to FIFO: the descriptor waits for the word
late_taken      1      extractor to FIFO: a late section was taken
late_word_done  1      walker to FIFO: the word is whole
late_word       24     walker to FIFO: the merged word, valid with
                       ``late_word_done``
late_busy       1      FIFO to walker: the FIFO holds a whole word for late
                       descriptors still to leave
=============== ====== ========================================================

A late descriptor waits at the FIFO's head until the FIFO holds its word.
The FIFO holds one word, so a later message's late sections wait at the
walker while ``late_busy`` is set, and the walker loads no program at an
application header while a word is awaited.

Descriptor FIFO to frames out
-----------------------------

``eof_taken`` pulses when an end-of-frame record is taken on the descriptor
link, with ``eof_dropped`` (bit 111 of the record) and ``eof_tuser`` (the
record's tag, error, miss, seqerr and other bits, in the order of
``m_axis_tuser``). Frames out reads the next slot in ring order once its
``tlast`` has been written and its record taken. It issues line reads to the
frame buffer's port B with ``read_valid`` and ``read_addr`` and takes the
captured line back with ``capture_valid`` and ``capture_data``.

Register port core to units
---------------------------

The configuration registers drive ``cfg_enable``, ``cfg_tpid0``,
``cfg_tpid1``, ``cfg_ecpri_type``, ``cfg_roe_type``, ``cfg_seed`` (32 bits),
``cfg_default_program`` and ``cfg_default_queue``. The type registers go to
the key scanner alone. The flow unit reads ``cfg_default_program`` and
``cfg_default_queue`` once for every frame, as it issues the frame's first
keyed message, and again when it issues that message once more after its
early lookup was dropped.

Indirect access uses a request interface with two requests,
``flow_mem_req`` to the flow unit for memories 0 to 2 and ``frame_mem_req``
to u_frame_buffer for memory 3. Both share ``mem_write``, ``mem_sel`` (2
bits), ``mem_addr`` (9 bits) and ``mem_wdata`` (128 bits). A request is a
level held until the unit answers with a one-cycle done and 128 bits of read
data, valid in that cycle only, and it falls for at least one cycle between
accesses. The units serve it in a cycle in which the datapath leaves the port
free.

Event pulses to the counters: ``ev_frame`` (u_ingress), ``ev_dropped``,
``ev_desc`` (u_desc_fifo, on the link), ``ev_miss`` and ``ev_error``
(u_walker).

Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it, recomputed its budgets, and reported only faults that they could
show with a failing case. Cases R1 to R27 come from that review, and R28 to
R32 from a second review of the fixed plan.

A serious case breaks a requirement or stops the block. A minor case costs
margin, or was raised and not adopted. Coverage marked planned names a
testbench run or flow check that does not exist yet, and it is updated when
the test lands.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - In a one-VLAN C-plane message of 8-byte sections, section 5 completes
       in beat 4 but is the walker's seventh header, so its descriptor left
       15 cycles after the beat. Later sections, two-tag frames and sections
       with extensions reached 15 and 16.
     - serious
     - The fixed part of the latency is five cycles, with the packer loading
       the output register directly when the FIFO is empty. The ingress
       holds ``s_axis_tready`` low whenever the walker's backlog would pass
       nine cycles.
     - +test=latency on RTL and both netlists (planned)
   * - R2
     - The aligner delayed the walker by a fixed number of beats, which at
       10 Gb/s stretched to about 21 cycles. A frame followed by idle never
       left the delay, so its descriptors never issued and its slot was
       never read.
     - serious
     - Elastic beat FIFO in the aligner. The walker waits for each message's
       flow result instead of a fixed delay.
     - +test=latency, one frame into an idle block (planned);
       +test=mixed, random gaps (planned)
   * - R3
     - With ``desc_ready`` registered, a rising ready sent a descriptor twice
       and a falling ready lost one. The only correct registered form moves
       a beat every other cycle, 7.5 to 7.95 Gb/s.
     - serious
     - ``m_axis_tready`` and ``desc_ready`` drive the load enable of their
       output stage directly, with about 4.2 ns from the pin.
     - +test=backpressure (planned); +test=workload at full rate (planned)
   * - R4
     - Frames without sections (PTP, LLDP, a frame cut before its first
       section, an eCPRI message without sections) never freed their slot,
       and after four of them ``s_axis_tready`` stayed low. Reading on the
       last descriptor alone could also read lines not yet written.
     - serious
     - Every frame ends with an end-of-frame record. A slot is read only
       after its ``tlast`` is written and its record has passed the
       descriptor output.
     - +test=review: four non-O-RAN frames then O-RAN traffic, and a
       1,500-byte one-section frame compared byte for byte (planned)
   * - R5
     - The walk rule missed the 4-byte padding of concatenated eCPRI
       messages (a 123-byte payload puts the next message at byte 148, not
       145), could not form PRB sizes of 25, 28, 37, 43 or 49 bytes from two
       shifts (20 PRBs of 37 bytes are 740), and moved the window by one beat
       at most.
     - serious
     - Rounding to 4 bytes in the key scanner and the walker. Payload skip
       through a multiplier in a second cycle. The aligner drops whole beats.
     - +test=review: concatenated messages with odd payload sizes, two-section
       U-plane messages at 9-, 12- and 14-bit BFP, a 1,020-byte extension
       (planned)
   * - R6
     - An extension with ef = 1 and extLen = 0 stepped in place and left the
       port dead until reset. A length past ``tlast`` walked into the next
       frame, after which every flow result paired with the wrong message.
     - serious
     - ``tlast`` and ``tkeep`` travel with the beats. Every header type has a
       minimum advance, steps are bounded by the message and the frame and
       capped at 64 a message, and a breach ends the message with the error
       flag. Flow results carry a frame and message count.
     - +test=review: extLen = 0 with ef = 1, a length past ``tlast`` followed
       by a good frame (planned); +test=mixed: random header corruption
       against the model (planned)
   * - R7
     - A core reset cleared the crossing bus in mid-cycle, changed SRAM
       address and enable inside the macro's hold window so that another
       flow's context was written, and let the ingress take the MAC's held
       mid-frame beat as a frame start.
     - serious
     - The crossing bus has no reset. Registers that drive SRAM pins reset
       synchronously. The ingress discards beats up to the first ``tlast``
       after a reset. The specification states what happens to descriptors
       and tags in flight.
     - +test=reset_core: ``rst_n`` in each cycle of a frame, bus checked word
       by word, SRAMs checked after (planned)
   * - R8
     - ``cfg_rst_n`` during a write cleared address and data while the
       synchronized request was still high, so the core wrote zeros to entry
       0. ``rst_n`` during a read cleared the acknowledge and data, so the
       request side took 0 as a good read or repeated the access.
     - serious
     - The request side's request, address and data take no reset, and it
       raises no request until its synchronized acknowledge is low. The core
       finishes every access it starts and clears its acknowledge only
       synchronously. ``cfg_error`` answers requests while the core is in
       reset.
     - +test=reset_cfg, +test=reset_core and +test=reset_both: each reset in
       each cycle of a transfer, registers and SRAMs checked (planned)
   * - R9
     - The middle-upper row needed 2,089 um against a 2,085 um core, and a
       channel at 45% of the width left the flow table 66 to 86 um short.
     - serious
     - A channel of 140 to 200 um, placed so that both 784 um macros fit
       with a west strip of at least 90 um and an east strip of at least
       160 um. The rows need a core about 2,000 um wide, which the first
       synthesis checks.
     - floorplan check in CI (planned); placed run (planned)
   * - R10
     - The cell limit of 62,000 is twice the planned 31,000 cells.
     - minor
     - Not adopted. The limit is a ceiling on the synthesized netlist, whose
       count moves by half with synthesis settings alone. The 31,000 target
       is reached through the slot count and reported from placement.
     - placed run, cell count (planned)
   * - R11
     - Skew and insertion delay are not among the sign-off limits.
     - minor
     - Not adopted in the limits. Sign-off's figures count one level's
       registers and not the SRAM clock pins, so the project's clock-tree
       script measures both at every corner and mode, on both revisions, and
       fails the sign-off build when either is over.
     - clock-tree script (planned)
   * - R12
     - The flow table is direct-mapped with one probe. Among 32 flows a
       collision occurs with 62% probability, and a colliding flow never
       hits.
     - minor
     - Software-set hash seed, so that colliding flows can be installed
       under another seed.
     - +test=review: two keys that collide under one seed, installed under
       another (planned)
   * - R13
     - The single-port flow context takes one message every two cycles. A
       register write between a message's context read and its write-back
       was lost, and a miss must not write back.
     - minor
     - One message every two cycles, register writes through the
       forwarding compare, and no write-back on a miss.
     - +test=mixed: back-to-back and concatenated messages of one flow
       (planned); +test=regport: context write during traffic (planned)
   * - R14
     - Without the sequence number and the RoE length and ordering field in
       the key queue, the context update would wait for the walker.
     - minor
     - The key queue carries them.
     - +test=mixed: back-to-back frames of one flow (planned)
   * - R15
     - The timing fields of a long U-plane frame have left the window by the
       time a later section is packed.
     - minor
     - Timing fields are captured at the application header.
     - +test=review: 1,500-byte U-plane frame with a second section near
       byte 760 (planned)
   * - R16
     - Eight slot selections and three walk rules need about 170 bits, more
       than one 128-bit line.
     - minor
     - A program is one or two lines.
     - +test=review: a program that uses every field (planned)
   * - R17
     - Frames of more than eight headers at 64 bytes run below 10 Gb/s,
       because a frame takes max(B, H) cycles.
     - minor
     - None needed. The workload states its mix of header counts.
     - +test=workload (planned)
   * - R18
     - A frame over 2,048 bytes overwrote the next slot.
     - minor
     - Writing stops at the slot's last line, and the frame is flagged
       oversize and discarded up to its ``tlast``.
     - +test=review: a 2,100-byte frame followed by a good one (planned)
   * - R19
     - A program line could be read with one half updated and the other
       not.
     - minor
     - Both halves of a line are written in one cycle from the staging
       register.
     - +test=regport: program rewritten during traffic (planned)
   * - R20
     - SRAM address, data, mask and enable pins need 0.85 to 1.4 ns of hold
       at the slow corner, about 500 to 900 delay cells.
     - minor
     - Hold repair into the SRAMs is planned from the first layout, with the
       delay cells placed outside the pin halos.
     - sign-off runs, hold at slow and fast (planned)
   * - R21
     - The frame buffer macro has no conflict handling, so a register-port
       read of a line that the ingress is writing returns undefined data.
     - minor
     - The specification states the outcome, and software reads the frame
       buffer only while ``CONTROL.enable`` is 0 and the output stream is
       idle.
     - +test=regport: indirect frame buffer read during traffic (planned)
   * - R22
     - The 272 crossing-bus pins at 1.5 um a layer need 205 um at each
       channel mouth.
     - minor
     - Two-track pitch alternating Metal2 and Metal4, about 131 um.
     - floorplan check in CI (planned)
   * - R23
     - About 2,600 um from the south clock pin to the north-east corner gives
       2.4 to 2.65 ns of insertion delay against the 2.7 ns limit.
     - minor
     - A trunk up the channel to the middle of the core before the tree is
       balanced, with 2.4 ns budgeted.
     - clock-tree script (planned)
   * - R24
     - The walker's loop was estimated at 7.0 to 7.3 ns of the 7.89 ns left
       after uncertainty.
     - minor
     - The field positions of each possible next header are computed a cycle
       ahead.
     - placed run, slow-corner timing (planned)
   * - R25
     - An outline taken from the synthesized area ends near 55% utilization
       after placement and repair.
     - minor
     - The outline is fixed from the final area of the first full pass.
     - sign-off runs, utilization on the final layout (planned)
   * - R26
     - Reset pins moving during shift would disturb the chains.
     - minor
     - Both reset pins are held inactive in shift mode.
     - scan shift simulation (planned)
   * - R27
     - If the descriptor link waited for the output stream, a held
       ``m_axis_tready`` would stop descriptors and the queue manager could
       not pair frames by tag.
     - minor
     - All descriptors of a frame, and its record, issue before its first
       beat on the output stream, and the link never waits for that stream.
     - +test=backpressure: ``m_axis_tready`` held low while descriptors flow
       (planned)
   * - R28
     - A concatenated eCPRI message cut off after its common header (62-byte
       untagged frame, C set, payload size 40, second common header at bytes
       58 to 61, ``tlast`` at byte 61) got no flow result, and the walker
       waited for it until reset.
     - serious
     - The key scanner queues a truncated entry for a message whose key lies
       past the frame's end, and the walker ends the frame with the error
       flag when it meets that entry.
     - +test=review (planned)
   * - R29
     - An asynchronously asserted core reset could let the registers at the
       SRAM pins take a mix of old and cleared values, such as write enable 1
       with a wrong address, and overwrite another flow's entry.
     - serious
     - The core reset is synchronized on assertion as well as release, every
       register that feeds an SRAM pin is reset synchronously, and the
       minimum reset length counts the synchronizer.
     - +test=reset_core: ``rst_n`` in each cycle of a frame, SRAMs checked
       after (planned)
   * - R30
     - A frame with a bad FCS whose flow ID had been corrupted into that of
       another RoE flow moved the other flow's stream offset for good.
     - serious
     - The RoE offset update is held as one pending update and written only
       when the frame's ``tlast`` arrives without an error. eCPRI sequence
       numbers resynchronize after one flagged message.
     - +test=review (planned)
   * - R31
     - With the key and the first section header in beat 1 of an untagged
       U-plane frame, a walker that waited for the lookup before the common
       header gave 14 to 15 cycles against the 14-cycle limit.
     - serious
     - The walker steps the eCPRI header while the lookup runs and waits only
       at the application header. The datapath has priority at the SRAMs.
     - +test=latency (planned)
   * - R32
     - A two-line program rewritten in place could be read half old and half
       new.
     - serious
     - Software writes the new program to unused lines and switches the flow
       entry's program index in one 64-bit write.
     - +test=regport: program replaced during traffic (planned)

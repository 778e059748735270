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
the test lands. A review case named in the last column (R1 to R9, S1 to S5)
is a case of the top-level run +test=review, as are T1 to T6, U1, U2, V1 to
V3, W1 to W12, X1 to X14, Y1, Z1 to Z8, H1 to H3, P1 to P13, Q1 to Q3, K1 to K11, L1 to L7, M1 to M8,
N1 to N3, G1 and G2, except Q3, Z8, L1, L4, M7 and N1, which run as
+test=listed.
Results name their run by its number in the run records, and Run results
lists those of the release's sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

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
     - The fixed part of the latency is six cycles, with the packer loading
       the output register directly when the FIFO is empty. The ingress
       holds ``s_axis_tready`` low to bound the walker's backlog inside a
       message, and between frames the lead follows the walker's progress
       (R33).
     - +test=latency (five cases, alone and back to back, at most 12
       cycles), review case R1 and +test=workload pass on RTL, and the
       gate-level runs of the same runs pass on both netlists. Review cases
       T4, U1 and U2 exceed 14 cycles (R33).
   * - R2
     - The aligner delayed the walker by a fixed number of beats, which at
       10 Gb/s stretched to about 21 cycles. A frame followed by idle never
       left the delay, so its descriptors never issued and its slot was
       never read.
     - serious
     - Elastic beat FIFO in the aligner. The walker waits for each message's
       flow result, which reaches it 6 cycles after the key's beat, instead
       of a fixed delay.
     - Review case R2 (one frame into an idle block, frames with gaps) and
       +test=mixed with random gaps pass.
   * - R3
     - With ``desc_ready`` registered, a rising ready sent a descriptor twice
       and a falling ready lost one. The only correct registered form moves
       a beat every other cycle, 7.5 to 7.95 Gb/s.
     - serious
     - ``m_axis_tready`` and ``desc_ready`` drive the load enable of their
       output stage directly, with about 4.2 ns from the pin.
     - Review case R3, +test=backpressure (random ready, ready toggling
       every cycle, sparse ready) and +test=workload at 11.59 Gb/s pass.
   * - R4
     - Frames without sections (PTP, LLDP, a frame cut before its first
       section, an eCPRI message without sections) never freed their slot,
       and after four of them ``s_axis_tready`` stayed low. Reading on the
       last descriptor alone could also read lines not yet written.
     - serious
     - Every frame ends with an end-of-frame record. A slot is read only
       after its ``tlast`` is written and its record has passed the
       descriptor output.
     - Review case R4 (PTP, LLDP, a cut frame and a message without
       sections, then a 1,470-byte frame compared byte for byte) and
       +test=mixed pass.
   * - R5
     - The walk rule missed the 4-byte padding of concatenated eCPRI
       messages (a 123-byte payload puts the next message at byte 148, not
       145), could not form PRB sizes of 25, 28, 37, 43 or 49 bytes from two
       shifts (20 PRBs of 37 bytes are 740), and moved the window by one beat
       at most.
     - serious
     - Rounding to 4 bytes in the key scanner and the walker. Payload skip
       through a multiplier in a second cycle. The aligner drops whole beats.
     - Review case R5 (123-byte concatenation, 9-, 12- and 14-bit BFP,
       20 PRBs of 37 bytes, a 1,020-byte extension) and +test=mixed pass.
   * - R6
     - An extension with ef = 1 and extLen = 0 stepped in place and left the
       port dead until reset. A length past ``tlast`` walked into the next
       frame, after which every flow result paired with the wrong message.
     - serious
     - ``tlast`` and ``tkeep`` travel with the beats. Every header type has a
       minimum advance, steps are bounded by the message and the frame and
       capped at 64 a message, and a breach ends the message with the error
       flag. Flow results carry a frame and message count.
     - Review case R6 (extLen = 0 with ef = 1, a length past ``tlast``, the
       step cap, corrupted headers) and +test=mixed with corrupted headers
       and lengths pass.
   * - R7
     - A core reset cleared the crossing bus in mid-cycle, changed SRAM
       address and enable inside the macro's hold window so that another
       flow's context was written, and let the ingress take the MAC's held
       mid-frame beat as a frame start.
     - serious
     - The crossing bus has no reset. Every SRAM input comes from a
       synchronously reset register. The flow table's address pins are
       driven from the hash of the registered key and the format programs'
       from the key check on the table's capture register, with no pin
       register in front of those two macros. The ingress discards beats up
       to the first ``tlast`` after a reset. The specification states what happens
       to descriptors and tags in flight.
     - Review case R7 and +test=reset_core (``rst_n`` in each of the 14
       cycles of a frame, crossing bus checked every cycle, SRAMs read back)
       pass.
   * - R8
     - ``cfg_rst_n`` during a write cleared address and data while the
       synchronized request was still high, so the core wrote zeros to entry
       0. ``rst_n`` during a read cleared the acknowledge and data, so the
       request side took 0 as a good read or repeated the access.
     - serious
     - The request side's request clears with ``cfg_rst_n``, while its
       address, write and data take no reset. It raises no request until its
       synchronized acknowledge is low. The core latches address, write and
       data when an access starts, finishes every access it starts and
       clears its acknowledge only synchronously, so a transfer cut by
       ``cfg_rst_n`` takes effect whole or not at all. ``cfg_error`` answers
       requests while the core is in reset.
     - +test=reset_cfg (``cfg_rst_n`` in each of the 24 cycles of a
       transfer, a request ignored inside the reset), +test=reset_both
       (``rst_n`` in each of 48 cycles) and review case R8 pass on RTL. On
       both netlists, sign-off's gate-level run of +test=reset_both fails
       in its capture-mode case, from a fault of its two-state compile
       (R35), and ``make check-netlist-reset`` passes it in its place.
   * - R9
     - The middle-upper row needed 2,089 um against a 2,085 um core, and a
       channel at 45% of the width left the flow table 66 to 86 um short.
     - serious
     - A channel of 140 to 200 um, placed so that both 784 um macros fit
       with a west strip of at least 90 um and an east strip of at least
       160 um. The rows need a core about 2,000 um wide, which the first
       synthesis checks.
     - The floorplan check in CI, and the placed and routed runs in the run
       records (Runs). Sign-off's placement and macros checks pass on run
       18. Review case R9 (first and last line of every macro
       through indirect access) passes.
   * - R10
     - The cell limit of 62,000 is twice the planned 31,000 cells.
     - minor
     - Not adopted. The limit is a ceiling on the synthesized netlist, whose
       count moves by half with synthesis settings alone. The slot count is
       set to 6, the lowest of its range and the nearest to the 31,000
       target, and the placed count is reported from placement.
     - Run record Extractor slot count. Trial synthesis gave 44,470, 46,159
       and 48,410 cells at 6, 8 and 10 slots, and 6 slots were chosen. The
       placed count, about 58,000 to 60,000, is far above the 31,000
       estimate, and the record gives the cause.
   * - R11
     - Skew and insertion delay are not among the sign-off limits.
     - minor
     - Not adopted in the limits. Sign-off's figures count one level's
       registers and not the SRAM clock pins, so the project's clock-tree
       script measures both at every corner and mode, on both revisions, and
       fails the sign-off build when either is over.
     - Clock-tree check (``make check-clock``). At the slow corner ``clk``
       has 1.774 ns of insertion delay and 0.305 ns of skew, within 2.7 and
       0.6 ns.
   * - R12
     - The flow table is direct-mapped with one probe. Among 32 flows a
       collision occurs with 62% probability, and a colliding flow never
       hits.
     - minor
     - Software-set hash seed, so that colliding flows can be installed
       under another seed.
     - +test=regport (two keys that collide under one seed, installed under
       another) passes.
   * - R13
     - The single-port flow context takes one message every two cycles. A
       register write between a message's context read and its write-back
       was lost, and a miss must not write back.
     - minor
     - One message every two cycles, register writes through the
       forwarding compare, and no write-back on a miss.
     - +test=regport (16 context writes to a flow's own entry and 48 to
       entries of no flow during traffic) passes, as do the
       back-to-back and concatenated messages of one flow in +test=workload
       and +test=mixed.
   * - R14
     - Without the sequence number and the RoE length and ordering field in
       the key queue, the context update would wait for the walker.
     - minor
     - The key queue carries them.
     - +test=workload and +test=regport pass.
   * - R15
     - The timing fields of a long U-plane frame have left the window by the
       time a later section is packed.
     - minor
     - Timing fields are captured at the application header.
     - Review case R5 (second section near byte 765 of a long U-plane frame)
       passes.
   * - R16
     - Eight slot selections and three walk rules need about 170 bits, more
       than one 128-bit line.
     - minor
     - A program is one or two lines.
     - The nine-field case of +test=latency and the drawn programs of
       +test=mixed pass.
   * - R17
     - Frames of more than eight headers at 64 bytes run below 10 Gb/s,
       because a frame takes max(B, H) cycles.
     - minor
     - None needed. The workload states its mix of header counts.
     - +test=workload, with at most 7 headers a frame, passes at 11.59 Gb/s.
   * - R18
     - A frame over 2,048 bytes overwrote the next slot.
     - minor
     - Writing stops at the slot's last line, and the frame is flagged
       oversize and discarded up to its ``tlast``.
     - +test=mixed, with oversize frames, passes.
   * - R19
     - A program line could be read with one half updated and the other
       not.
     - minor
     - Both halves of a line are written in one cycle from the staging
       register.
     - +test=regport and review case S5 pass.
   * - R20
     - SRAM address, data, mask and enable pins need 0.85 to 1.4 ns of hold
       at the slow corner, about 500 to 900 delay cells.
     - minor
     - Hold repair into the SRAMs is planned from the first layout, with the
       delay cells placed outside the pin halos.
     - Hold slack at the slow and fast corners in every routed run (Runs).
       Sign-off's slack check on run 18 passed with +0.052 ns of hold at
       the fast corner.
   * - R21
     - The frame buffer macro has no conflict handling, so a register-port
       read of a line that the ingress is writing returns undefined data.
     - minor
     - The specification states the outcome, and software reads the frame
       buffer only while ``CONTROL.enable`` is 0 and the output stream is
       idle.
     - +test=regport (frame buffer read during traffic, and read back with
       the ingress stopped) passes.
   * - R22
     - The 272 crossing-bus pins at 1.5 um a layer need 205 um at each
       channel mouth.
     - minor
     - Two-track pitch alternating Metal2 and Metal4, about 131 um.
     - The pin lines of the floorplan check in CI.
   * - R23
     - About 2,600 um from the south clock pin to the north-east corner gives
       2.4 to 2.65 ns of insertion delay against the 2.7 ns limit.
     - minor
     - A trunk up the channel to the middle of the core before the tree is
       balanced, with 2.4 ns budgeted.
     - Clock-tree check (``make check-clock``). At the slow corner ``clk``
       has 1.774 ns of insertion delay and 0.305 ns of skew, within 2.7 and
       0.6 ns.
   * - R24
     - The walker's loop was estimated at 7.0 to 7.3 ns of the 7.89 ns left
       after uncertainty.
     - minor
     - The field positions of each possible next header are computed a cycle
       ahead.
     - Slow-corner timing of the placed and routed runs. Sign-off on run 18
       gave +0.273 ns of setup slack.
   * - R25
     - An outline taken from the synthesized area ends near 55% utilization
       after placement and repair.
     - minor
     - The outline is derived from the synthesized area with the growth of
       the first full pass, 1.14.
     - Outline check (``make check-outline``). Run 6, drawn with a growth
       of 1.20, reached 50.65% and failed it. The outline of RTL freeze was
       derived with 1.14 and is now fixed, and run 18 reaches 51.98%.
   * - R26
     - Reset pins moving during shift would disturb the chains.
     - minor
     - Both reset pins are held inactive in shift mode.
     - Scan shift check (``make check-scan``) with both reset pins held
       inactive passes. Its 8 chains hold 1,297 flops (six chains), 1,296
       and 83, and each is flushed in exactly its traced length.
   * - R27
     - If the descriptor link waited for the output stream, a held
       ``m_axis_tready`` would stop descriptors and the queue manager could
       not pair frames by tag.
     - minor
     - All descriptors of a frame, and its record, issue before its first
       beat on the output stream, and the link never waits for that stream.
     - +test=backpressure (``m_axis_tready`` low for 3,000 cycles while
       descriptors flow) passes, with a check on every frame that its
       end-of-frame record precedes its first beat.
   * - R28
     - A concatenated eCPRI message cut off after its common header (62-byte
       untagged frame, C set, payload size 40, second common header at bytes
       58 to 61, ``tlast`` at byte 61) got no flow result, and the walker
       waited for it until reset.
     - serious
     - The key scanner queues a truncated entry for a message whose key lies
       past the frame's end, and the walker ends the frame with the error
       flag when it meets that entry.
     - Review case S1 passes.
   * - R29
     - An asynchronously asserted core reset could let the registers at the
       SRAM pins take a mix of old and cleared values, such as write enable 1
       with a wrong address, and overwrite another flow's entry.
     - serious
     - The core reset is synchronized on assertion as well as release, every
       SRAM input comes from a synchronously reset register (the address
       pins of the flow table and format programs through the key hash and
       the key check), and the minimum reset length counts the synchronizer.
     - Review case S2 passes, and so does its run in +test=reset_both with a
       read of the whole flow table.
   * - R30
     - A frame with a bad FCS whose flow ID had been corrupted into that of
       another RoE flow moved the other flow's stream offset for good.
     - serious
     - The RoE offset update is held as one pending update and written only
       when the frame's ``tlast`` arrives without an error. eCPRI sequence
       numbers resynchronize after one flagged message.
     - Review case S3 passes.
   * - R31
     - With the key and the first section header in beat 1 of an untagged
       U-plane frame, a walker that waited for the lookup before the common
       header gave 14 to 15 cycles against the 14-cycle limit.
     - serious
     - The walker steps the eCPRI header while the lookup runs and waits only
       at the application header. The lookup's result reaches the walker
       6 cycles after its key's beat. The datapath has priority at the SRAMs.
     - Review case S4 passes, and the same case in +test=latency gives 12
       cycles alone and back to back.
   * - R32
     - A two-line program rewritten in place could be read half old and half
       new.
     - serious
     - Software writes the new program to unused lines and switches the flow
       entry's program index in one 64-bit write.
     - Review case S5 passes.
   * - R33
     - With 6 slots, a section whose program names 7 or 8 fields made the
       walker stall on the extractor's second cycle, and the lead between
       frames was set by the last refusal, so a stream of such 64-byte
       frames ran at 8.03 Gb/s, and frames offered back to back reached 17
       cycles of latency. The top-level workload never reached either case.
     - serious
     - The extractor takes such a section with its first pass and packs the
       second beside the walker, which waits only before a section or
       application header. Between frames the lead follows the walker's
       progress (Latency and throughput).
     - +test=two_pass_rate (every section of 7 or 8 fields, at 10 Gb/s) and
       +test=two_pass_latency (back to back, mixed with short programs)
       pass, at 10.00 Gb/s (8.03 before) and 14 cycles (17 before), 14 at
       most over seeds 1 to 12 on the main line. Review cases T1 to T6 probe the lead between frames:
       T1, T5 and T6 pass, and T2 and T3 (9.18 Gb/s) and T4 (17 cycles)
       stay as listed misses after three attempts (run records 07, 09 and
       10). Two later cases of the same kind, U1 (a lone frame whose third
       and fourth beats complete five to seven two-pass sections, 15 to 19
       cycles) and U2 (a frame whose second beat completes a section header
       behind a frame of four two-pass sections, 15 cycles), and V1 to V3
       (long two-pass frames, short sections behind a payload skip, four
       two-pass sections in a third beat, 15 to 26 cycles) are listed too.
   * - R34
     - Two mutants survived: a one-cycle shift of the walker's byte-need
       compare and a stuck extractor-ready term.
     - minor
     - Directed checks of the cycle in which each may act, in
       +test=latency: a section whose last read byte ends its beat, with the
       next beat 1 to 31 cycles later (6 cycles expected), and one-pass
       sections at 10 Gb/s and back to back (max(B, H) cycles a frame).
     - +test=latency. Both mutants are caught on the RTL of ``ec1f964``
       (30 of 30). The lead change of ``3edba1d`` left two other
       survivors (29 of 30), a stuck ``walk_closing`` and bit 0 of the flow
       unit's read pointer, and each now has a directed check (the third
       beat's lead in +test=latency, line 1 of a queued result in
       +test=mixed), seen failing on its mutant applied by hand. On the RTL
       of ``4eb63b9`` two more survived: the term that keeps a waiting
       beat's lookup when the beat is taken in the cycle of a register
       write, stuck at 0, and the line compare of a register-port write to
       the flow context, inverted. A ``DEFAULT`` write swept over 48 cycles
       in eight rounds against a third beat that waits at the pins with the
       frame's first key, in +test=latency, gives 13 cycles and 15 on the
       first. Forty-eight flow context writes to lines of no flow under a
       stream of six keyed flows, three of them RoE, in +test=regport, give
       sequence errors and a flow's context read back with a written stream
       offset on the second. With both
       checks the scratch run catches 30 of 30 (19 of 20 in control logic,
       the survivor the equivalent one of run record 24). On the main line
       the sign-off command's mutant check catches 30 of 30, 20 of 20 in
       control logic.
   * - R35
     - The gate-level run of +test=reset_both fails in its capture-mode
       case on both netlists.
     - minor
     - None in the design. The reset select net has one driver and lies in
       no loop, the bench changes ``test_mode`` as in the passing RTL run,
       and the gates keep stale outputs in the command's two-state compile
       at any stimulus timing (run record of the gate-level reset run).
     - ``make check-netlist-reset`` runs the same bench run on both
       netlists in the four-state simulator and passes. The two rows stay
       in the pending list as rows of the tool.
   * - R36
     - The floorplan document named a layout by the time of day it was
       made.
     - minor
     - Every figure names its run by number (Runs).
     - The floorplan document.
   * - R37
     - The IR-drop figure assumes a feed over every TopMetal1 strap, which
       the chip must provide, and the drops of the two levels add.
     - minor
     - The floorplan document states the chip's TopMetal2 feed (east-west,
       one pair at most every 100 um) and the block's share of the drop
       budget (18 mV of 36 mV on each rail).
     - Sign-off's IR check with the grid fed over the TopMetal1 pins:
       0.14% (1.72 mV) on run 18.
   * - R38
     - The walker spent cycles on message ends and unkeyed skips, the flow
       result waited for program line 1, the lead inside a message counted
       beats, a waiting walker let in several beats, and sections of seven to
       nine fields cost the walker two cycles each, so review cases T2 to V3
       and the random streams missed both the 64-byte rate and the latency.
       Reviews of the change found a key queue that filled on runs of
       unkeyed messages (W11, W12), message indexes that wrapped past 64
       (X3), leads that let beats in ahead of a second message's lookup
       (X10, X13), nine-field sections at eight slots (Y1) and a late line 1
       that cost a cycle (Z1).
     - serious
     - Message ends and unkeyed skips in the header steps, results of passed
       messages dropped in any state, indexes compared by distance, the
       result with line 0 after six cycles, the lead priced in walker cycles
       by the program or the costliest program, one beat at a time to a
       waiting walker, nine extractor slots (run record 14), and a late
       line 1's field bytes read at the program macros' outputs in the
       result's cycle (run record 16).
     - Every case of +test=review passes but Z2 (53 cases, seeds 1 to 10),
       and +test=two_pass_rate and +test=two_pass_latency pass with their
       random streams (seeds 1 to 12 of the latter). Z2 is the case that
       stays unbounded by reasoning, the next frame's second beat behind a
       frame with more than seven cycles of work (specification, Latency and
       throughput), and it reaches 16 cycles.
   * - R39
     - The walker's need logic waited for the whole window in the cycle
       after a late line 1 (Z1, 15 cycles). A review of its fix found the
       same mechanism behind a 12-byte first message (Z6, 15 cycles) and a
       pile-up of steps on a frame's last beat where fields read window
       bytes 29 to 31 (Z8, 16 cycles from the beat of the last byte read). A
       probe of the lead rules found 64-byte frames whose last key is in the
       fourth beat at 9.19 Gb/s (Z3), payload skips that cost two cycles
       where the lead prices one (Z4, 21 cycles) and sections in the next
       frame's fourth beat at 15 cycles (Z5). The probe also wrote directed
       checks for the three control survivors of the mutant check.
     - serious
     - Line 1's field bytes join the step's need at the application step,
       read at the program macros' outputs (run record 16). Z2, Z5 and Z6
       are met by the lookup at the pins (R40). A payload skip that sets up
       the next step met Z4 but was not taken, since it does not fit the
       outline beside the lookup (run records 18 and 20). Z3, Z4 and Z8
       have no fix.
     - Z1 reaches 14 cycles and Z7 (late line 1 with register-port accesses
       to the program memory) passes. Z3, Z4 and Z8 fail as listed misses
       of +test=review. The survivors' checks are cases of +test=latency,
       each seen failing with its fault applied by hand.
   * - R40
     - The next frame's key beats were taken at once or at the walker's
       frame end, because their flow lookup started at the handshake (Z2,
       Z5, Z6). A review of the lookup at the pins, which reads a waiting
       beat's key before it is taken, found a dropped early RoE lookup that
       left its stream offset update pending, so a frame made non-O-RAN by a
       TPID or ETHERTYPE write in that time moved the flow's offset (P1).
     - serious
     - The key scanner and flow unit look up a waiting beat, hold its
       context write-back until the beat is taken and drop it on a cleared
       enable, a register-port write, a context read or a core reset; the
       next frame's second beat waits until the walker nears its frame's
       end (run record 19). A dropped early lookup clears the pending offset
       update (commit ``d5d078f``).
     - Z2, Z5 and Z6 reach 14, 14 and 13 cycles, and T1 to T3 keep
       10 Gb/s. H1 to H3 and P1 to P13 pass at seeds 1 to 4; P1 failed at
       every seed before the fix.
   * - R41
     - The unit testbenches had not followed the RTL: tb_parse did not
       build, and tb_flow and tb_io_cfg failed. Brought up to date from the
       documents, tb_io_cfg found that a slow memory write cut by the
       register port's reset answered the next request with its own result,
       and that request was never served.
     - serious
     - An access whose request falls while it runs ends unanswered, so the
       next request is served for itself (commit ``7cb87fc``).
     - ``make unit`` runs the five unit testbenches, all of which pass at
       seeds 1, 2 and 6; tb_io_cfg failed at seeds 1 to 10 before the
       fix.
   * - R42
     - The main line still missed Z3 (9.52 Gb/s) and Z4 (21 cycles). A trace
       of Z3 showed a frame with an unkeyed first message waiting two cycles
       for the fourth beat's key, which reached the pins only after the
       third beat had waited out the hold after the second beat's lookup.
       Cases written for the fix found that a next frame with two VLAN tags
       and an unkeyed first message gets a fourth beat whose sections come
       eleven cycles after its handshake (Q1, Q2, 15 cycles on the main
       line), and that payload sections in a frame's first four beats,
       taken before the program is known, reach 25 cycles (Q3).
     - serious
     - The payload skip's cycle sets up the next step (record 18's kept
       form, on the lookup); a second beat seen waiting without a key
       frees the third and fourth beats from the hold; behind two tags the
       fourth beat waits for the walker's frame end (run record 22). Q3 has
       no fix that keeps the 64-byte rate.
     - Z3 and Z4 pass (10.02 Gb/s, 14 cycles), Q1 and Q2 pass at 14 cycles,
       and every case of +test=review but Q3 and Z8 passes at seeds 1 to 10.
       Q3 (19 cycles, 25 before) and Z8 (16) fail as listed misses.
   * - R43
     - A review of R42's change, from the requirements, the specification
       and the change alone, wrote cases K1 to K11. K1 found that a lone
       frame's second beat, seen waiting while CONTROL.enable was 0, also
       freed the third and fourth beats, whose sections then waited for a
       key in the third beat (16 cycles, 15 before the change). K3, K4 and
       K10 found older misses of the lead rules: the next frame's fourth
       beat at the last minimum advance (15 cycles), its second beat behind
       short payload sections (17, 21 before) and unkeyed messages ahead of
       its key (16).
     - serious
     - Only a next frame's keyless second beat frees the later beats
       (commit ``e9871b6``). Counting unkeyed messages with the tags for the
       fourth beat's hold left K10 at 15 cycles and cost review case K5's
       rate, and was not kept (run record 22).
     - K2 and K5 to K9 and K11 pass; K1 (15), K3 (15), K4 (17) and K10 (16)
       failed as listed misses of +test=review until R44.
   * - R44
     - Traces of R43's misses showed three causes. The next frame's fourth
       beat, taken at the walker's last minimum advance, can complete
       sections that the walker steps eleven cycles later when the frame's
       bytes are dense with headers (K3, K10). A lone frame's second beat,
       seen waiting without a key, started the hold's count at its early
       lookup, so the third and fourth beats came at once and their sections
       waited for a key in the third beat (K1); and a keyed message behind an
       unkeyed one in the third beat was looked up late (K10). At the
       application header the walker counted minimum advances with the last
       message's rule, so a frame behind payload sections let the next
       frame's second beat in while its own sections still had two cycles
       each to go (K4).
     - serious
     - The key scanner's step estimate decides the next frame's fourth beat;
       a lone frame's keyless waiting second beat starts no count; the fourth
       beat waits for the lookup of a keyed message that comes behind an
       unkeyed one in the third beat; the application header's counts take
       the incoming program's smallest advance, and none before its result
       (run record 24). Holds by the program's payload rule for Q3 cost T2
       and T3's rate and were not kept.
     - K1, K3, K4 and K10 pass at 14 cycles at seeds 1 to 10. The latency
       run's checks of the next frame's fourth beat and of a third beat whose
       key is its first message fail on the RTL before the change and with
       the mutants that survived it.
   * - R45
     - A review of R44's change, from the requirements, the specification
       and the change alone, wrote cases L1 to L7. L6 found that the first
       form of the change, which held the fourth beat behind every key in
       the third beat, carried two 64-byte streams of H at most 8 at 9.18
       and 8.22 Gb/s. L1, L3, L4 and L5 found older misses: sections behind
       an application header of no bytes, a third beat's lookup at the pins
       dropped by a register write, a key in the fourth beat behind five or
       more unkeyed messages, and a frame behind a miss whose own result
       comes late. L7 aimed a core reset at a waiting third beat and did not
       reach it.
     - serious
     - The hold now applies only behind an unkeyed message in the third beat
       and by the steps after the key (run record 24). L1, L3, L4 and L5 are
       listed misses with their causes in the specification.
     - L2, L6 and L7 pass; L1 (15), L3 (16), L4 (16) and L5 (15 at seeds 4,
       6 and 8) fail as listed misses of +test=review.
   * - R46
     - A review of R45's change as it landed wrote cases M1 to M8. M3 found
       the ingress stalled for good behind a frame whose keyed first
       message ends the walk (20 of 72 frames; 5 before the change): the
       walker kept the results of the messages after the error, the flow
       unit ran out of result room and the key queue held the ingress. M7
       found 64-byte streams of H 8 with unkeyed messages ahead of a key in
       the third beat at 8.24 to 9.18 Gb/s under the hold behind that key,
       where the RTL before the change carried each at 9.68 Gb/s or more
       (ten of its 32 streams below 10 Gb/s). M6 found a frame behind a c-plane miss that ends in a walk
       error at 15 cycles (14 before), and M1, M4 and M8 older misses.
     - serious
     - At the frame's end the walker drops its frame's later results; the
       hold behind a third beat's key applies only from eleven estimated
       steps (commit ``7be1101``, run record 24). M1, M4, M6, M7 and M8 are
       listed misses with their causes in the specification.
     - M2, M3 and M5 pass, and no frame of M3 stalls. M1 (15), M4 (15), M6
       (15 at 8 of 10 seeds), M7 (nine streams below 10 Gb/s, 9.65 Gb/s at
       the slowest) and M8 (15 at 6 of 10 seeds) fail as listed misses.
   * - R47
     - The writers of ``DEFAULT`` in review cases L3 and M4, loops forked on
       a flag of their own case, never stopped under the simulator, which
       gave each loop its own copy of the flag. Every case after L3 ran
       under a ``DEFAULT`` write every few cycles: L5, M6 and M8 missed by
       the dropped lookups and rewritten programs, and M5's miss (16 cycles
       with the writers stopped) was hidden. In L3 and M4 a beat taken in
       the cycle of the write, or soon after it, had its messages looked up
       behind the dropped lookup: 16 and 15 cycles.
     - serious
     - The flag is static. A lookup at the pins is kept for a beat taken in
       the cycle of the register access, and a beat whose lookup was dropped
       waits at the pins until the access ends and the lookup goes out
       again (run record 26).
     - L3, M4, L5, M5, M6 and M8 pass at seeds 1 to 10. Q3, Z8, L1, L4, M1
       and M7 (eight streams below 10 Gb/s, 9.73 Gb/s at the slowest) fail
       as listed misses.
   * - R48
     - Directed checks at the block's ports, written from the requirements
       and the specification, wrote cases N1 to N3 and the narrow extractor
       run. N1 offers frames back to back: 65-byte frames of three sections
       and 27 bytes after the message (B 5, H 6) take 13 cycles (6.43 Gb/s),
       100-byte frames whose PRBs fill them 13 (9.07 Gb/s), and every length
       up to 2,048 bytes takes B + 6 to B + 22 cycles. N2 writes ``TPID``,
       ``ETHERTYPE`` or ``DEFAULT`` while a frame is in flight: the frame's
       lookup and walk take different values (RoE descriptors with the eCPRI
       flow's queue, a non-O-RAN frame that writes its flow's context, and
       the messages of one frame under two ``DEFAULT`` queues). N3 ends the
       frame inside a section header or extension: the section is issued,
       and a 40-byte header is issued before the beat that holds its end.
       With six extractor slots, sections of a nine-field program reach 22
       cycles.
     - serious
     - The key scanner, walker and flow unit take one ``TPID``,
       ``ETHERTYPE`` and ``DEFAULT`` for each frame, and a section waits for
       the beat of its header's last byte and is withdrawn when the frame
       ends before it. A beat past the frame's last message is taken without
       a lead and the next frame's first beat at once. With nine extractor
       slots a frame of at most eight estimated steps skips the wait of its
       third and fourth beats. With fewer slots the lead limit counts a
       section's second extractor cycle, and while a stored program line
       names more fields than slots (a two-pass flag) the limit without the
       program is 5 bytes. A frame has its third and fourth beats wait for
       the walker until every message that starts up to its byte 63 is
       seen and each keyed one has been looked up without such a program,
       from the flow table entry's flag a cycle after the key's issue. A
       section step counts its PRB count in the lead, and a key goes to the
       flow unit past the key queue's empty output register (run record
       29). Frames whose message runs to or near their end stay open at 65
       bytes (specification, Latency and throughput).
     - N2 and N3 pass in +test=review at seeds 1 to 10. N1 (+test=listed,
       ``make check-listed``) fails as a listed miss. Frames of one to three
       sections with bytes after their message take B + 2 to B + 3 cycles up
       to 256 bytes (7 for the 65-byte frames above, 13 before). A frame
       whose section of 1-byte PRBs runs to its end takes B + 4, 9 cycles
       (9.28 Gb/s) at 65 bytes and 10 Gb/s or more from 80 bytes, and
       frames of longer PRB sections take up to B + 13 (2,048 bytes).
       +test=narrow_extractor (``make check-narrow-extractor``, six slots)
       passes its frames of twelve nine-field sections at 12 cycles with
       zero, one and two VLAN tags. The six-slot rates are given under R49.

   * - R49
     - Directed checks at the block's ports found two cases that R48's
       repair left open. G1 stores ``TPID`` or ``ETHERTYPE`` in the cycle in
       which a frame's second beat is taken, after that beat's lookup went
       out at the pins: the frame was looked up under the old value and
       walked under the new one (RoE descriptors with the eCPRI flow's
       queue, or a frame without a message that wrote its flow's context).
       G2 gives a section header that ends 2,048 bytes or more ahead of a
       frame that ends long before it: the section was issued, with its
       end's offset taken modulo 2,048. With six slots, a 146-byte frame
       whose section at byte 102 reads byte 131 left the sections that the
       beat of bytes 128 to 143 completes at 15 and 17 cycles, and the
       two-pass flags held 64-byte frames of every program for the walker
       (7.51 Gb/s with a key in the fourth beat, 10 cycles for two
       nine-field sections where 7 is due). Three mutants of the RTL
       survived the bench.
     - serious
     - A frame's second beat taken in the cycle of a register store drops
       its lookup and is looked up once taken. The walker's distance from
       its head beat to a section's last byte is nine bits wide, so a far
       end waits and the section is withdrawn with the walk error. With
       fewer than nine slots a frame's steps up to byte 63 are counted in
       cycles, and its third and fourth beats wait only where the count
       exceeds that of one-pass sections; only programs of sections shorter
       than 8 bytes are flagged. The far-field frame stays, since the
       extractor takes its six two-pass sections two cycles apart after
       that beat (run record 30).
     - G1 and G2 in +test=review fail on the RTL before the repair and pass
       after it in both simulators, at seeds 1 to 5. +test=narrow_extractor
       holds the far-field frame (15 and 17 cycles, a listed miss), 64-byte
       frames with a key in the fourth beat (10.02 Gb/s), 64-byte frames of
       two nine-field sections (6.73 cycles against 7) and 80-byte frames of
       two and three (7.24 against 7, a listed miss, and 8.00 against 9). With six slots the latency run passes, and the two-pass
       rate run (9.99 Gb/s), Z3 (9.90) and two of L6's streams (6.35, 9.18)
       stay listed misses under ``make check-narrow-extractor``. Four
       directed checks in +test=latency fail on the three surviving mutants
       and on an extension step counted as a section step.

   * - R50
     - A directed check at the block's ports found that an application
       header whose timing word lies in a later beat held every later step
       until that beat: the next message's sections when the header ends its
       message, and the message's own sections, which need none of the
       word. A descriptor whose bytes all lay in beat 2 left 17 cycles after
       it when the source paused five cycles before beat 3, and nine
       sections that count from the word's beat left up to 15 cycles after
       it (23 with six slots). With six slots a 122-byte frame also piles
       six two-pass sections of two messages onto one beat.
     - serious
     - The application header steps without its timing word. Bytes of the
       word that have not arrived are read from the aligner as their beat
       passes, and the message's sections wait for the whole word at the
       extractor's input; a header that ends its message waits for none of
       it. Without the whole word the step waits for the beat that it lands
       in (run record 31).
     - Review case G3 (parts A to D, pauses of 0, 5 and 19 cycles) fails on
       the RTL before the change with nine and six slots and passes after
       it with nine (9, 14, 9 and 14 cycles from the beat at which each
       count starts); with six slots A, C and D pass, and B, which
       reached 22, passes with R53. +test=narrow_extractor holds the 122-byte frame (15 and
       17 cycles, 13 with nine slots), a listed miss.

   * - R51
     - A directed check at the block's ports found that a section waiting
       for its timing word took the next message's word. With the walker at
       the next message's application header, the word's shifter read that
       header's word position, and a message that ended at its application
       header loaded its own word over the one being merged. A 64-byte frame
       whose first section waits for bytes 49 to 51 carried bytes 39 to 41,
       and one whose word spans beats 2 and 3 lost the byte already taken.
     - serious
     - While a section waits for its word the shifter reads that word's
       bytes, and a flow result taken meanwhile leaves the word being merged
       (run record 32).
     - Review case G3 parts E and F (pauses of 0, 1, 5 and 19 cycles) fail
       the content check on the RTL before the change with nine and six
       slots and pass after it. A probe copy of the walker that flags a
       program load or a flow result while a word is awaited by no pending
       section flagged none in +test=mixed at seeds 1 to 10, the review
       and backpressure runs at seeds 1 to 3 and the latency, two-pass and
       workload runs on both builds, and flagged part E on a walker that
       loads a program without the extractor's line free.

   * - R52
     - With six slots, 64-byte frames behind two tags of two unkeyed
       messages ahead of a key at byte 30 took 13 cycles (6.35 Gb/s). The
       key scanner priced the message at byte 26 as keyed two-pass up to
       byte 64, though its type byte lay in the beat read and read unkeyed,
       and the third beat waited for the walker.
     - serious
     - A pending message whose type byte lies in the beat read and reads
       unkeyed counts its header step alone, and the message after it
       counts as keyed from 4 bytes on. The nine-slot build is unchanged
       (run record 32).
     - Review case L6's stream carries 10.02 Gb/s with six slots (6.35
       before); review case M1 reaches 13 cycles (12 before). A new case of
       +test=narrow_extractor, 64-byte frames of one nine-field section of
       1-byte PRBs to byte 63, takes 10.00 cycles against 6 (8.26 Gb/s)
       before and after, a listed miss.

   * - R53
     - With six slots, nine nine-field sections that all count from the
       beat of their message's timing word left two extractor cycles apart,
       up to 22 cycles after it (review case G3 part B). A waiting section
       held the walker's output register, so the word's beat came with every
       section still to be extracted.
     - minor
     - With fewer than nine slots a section goes to the extractor before
       its word is whole, and its descriptor takes the word at the
       descriptor FIFO's output. The FIFO holds one such word, so the next
       message's application header waits until it is whole (run record
       32).
     - With six slots G3 part B passes at 12 cycles (22 before) and part D
       at 12 to 13 (14). New part G, two messages of nine sections on words
       in beats 3 and 6, passes at 12 cycles alone and in content with
       ``desc_ready`` at 50% and 20%. Case G3 also runs alone with six
       slots as +test=late_word (``make check-narrow-late-word``, a CI
       step), which passes; with the extractor's late-word flag loading only
       in reset, its records carry a zero timing word and the run fails
       (``make case-narrow-late-word``).

   * - R54
     - Directed checks at the block's ports found three rate and latency
       misses open. Back to back, frames whose first section's PRBs run to
       their end take B + 4 cycles (N1, 65-byte frames at 9.28 Gb/s). With
       six slots, 64-byte frames of one nine-field section of 1-byte PRBs
       to byte 63 take 10 cycles (8.26 Gb/s) and of two such sections 12
       (6.88 Gb/s), and the far-field frames' last sections leave 17 cycles
       after the beat that completes them.
     - serious
     - Not mended. The application header's lead takes a cycle off each N1
       frame (65 bytes at 10.44 Gb/s) but none of its seven laid-out forms
       fits the outline (53.02% to 53.32%). The six-slot PRB frames cannot
       be told from frames of two-pass sections before the flow result, and
       17 cycles is the least that the walker and the extractor allow in
       the far-field frames (run record 33).
     - The latency run's payload lead case, held to 10 Gb/s at 65 bytes,
       fails on the main line's RTL with nine and six slots (9.28 Gb/s) and
       passes with the lead (10.44 Gb/s); it is not in the bench, since the
       RTL does not hold the lead. +test=narrow_extractor sends the
       two-section frames as a listed miss (12 cycles against 9), and N1 and
       the far-field frames stay listed.

Run results
-----------

The top-level testbench has twelve runs: +test=workload, +test=latency,
+test=mixed over seeds 1 to 3, +test=backpressure with seeds 1 and 2,
+test=regport, +test=reset_core, +test=reset_cfg, +test=reset_both,
+test=review, +test=two_pass_rate and +test=two_pass_latency. On release
1.2's RTL (run K of the sign-off records) eleven print BENCH PASS, and
+test=review fails on its listed cases Z2 to Z6 and Z8. On the main line
all twelve print BENCH PASS, +test=review at seeds 1 to 10 and
+test=two_pass_latency at seeds 1 to 12 among them. The review's listed
cases Q3, Z8, L1, L4, M7 and N1 run apart from them as +test=listed under
``make check-listed``, which fails until all six meet their bounds.

The main line's column is taken from its bench runs: review cases from
+test=review at seeds 1 to 10, each at its worst seed, the listed cases from
+test=listed at seed 1, and the other rows from the sign-off runs. Coverage
and mutants are the sign-off command's own.

=============================== =============== =============== ===============
Result                          Release 1.2     Main line       Limit
=============================== =============== =============== ===============
``gbps_64b``, workload          11.78 Gb/s      12.06 Gb/s      at least 10.0
two-pass stream at 64 bytes     10.00 Gb/s      10.00 Gb/s      at least 10.0
slowest random 64-byte stream   10.02 Gb/s      10.02 Gb/s      at least 10.0
``desc_latency_max``, latency   11 cycles       11 cycles       at most 14
two-pass latency run            11 cycles       10 cycles       at most 14
review T1 to T3, 64 bytes       10.02 Gb/s      10.02-10.03     at least 10.0
review Z2, Z5, Z6               16, 15, 15      14, 14, 12      at most 14
review Z3                       9.19 Gb/s       10.01 Gb/s      at least 10.0
review Z4, Z8                   21, 16 cycles   14, 16 cycles   at most 14
review Q1, Q2, Q3               not run         14, 14, 19      at most 14
review K1, K3, K4, K10          not run         13, 14, 14, 14  at most 14
review L1, L3, L4, L5           not run         15, 14, 16, 14  at most 14
review L6 (eight streams)       not run         10.02 Gb/s      at least 10.0
review M1, M4, M6, M8           not run         14, 14, 14, 14  at most 14
review M7 (32 streams)          not run         10.01 Gb/s      at least 10.0
review N1 (27 streams)          not run         9.28 Gb/s       at least 10.0
review N2, N3                   not run         pass, pass      pass
review G1, G2                   not run         pass, pass      pass
coverage and mutants            not measured    98.6%, 30 of 30 90%, 26 of 30
=============================== =============== =============== ===============

For a review case of several streams the table gives the slowest, and every
one of N1's 27 streams takes more than max(B, H) cycles a frame (R48). The
two-pass latency row is the run's figure over its 480 frames of mixed
programs, and its twelve random back-to-back streams reach 11 to 14 cycles
over seeds 1 to 12, 14 at seed 3. ``make check-narrow-extractor`` runs
+test=narrow_extractor, +test=two_pass_latency, +test=latency,
+test=two_pass_rate and +test=review at seed 1 with six extractor slots. The
two-pass latency and latency runs pass (12 and 14 cycles, the latency run's
64-byte frames with a key in the fourth beat at 10.02 Gb/s). The others
fail as listed misses: the narrow-extractor run's two far-field frames
(17 cycles each) and 80-byte frames of two nine-field sections (7.24 cycles against
7), the two-pass rate run's stream at 9.99 Gb/s with five of its random
streams at 9.92 to 9.99, the narrow-extractor run's 64-byte frames of a
nine-field PRB section to byte 63 (8.26 Gb/s) and of two such sections
(6.88 Gb/s, R54), and review cases Z3 (9.90
Gb/s) and one of L6's streams (9.18 Gb/s). Every other six-slot descriptor
stays within 14 cycles, and T3, X8 and K5 reach 10.01 Gb/s or more (R49,
R50, R52, R53).

The sign-off command measures coverage and mutants on the main line for both
revisions, with 98.3% of branches and 20 of 20 mutants in control logic
besides the table's figures. The control mutant that holds the key scanner's
match of a third type's high byte against ``TPID0`` at 0 is caught by the
register-port run's two-tag frames whose third type is also the eCPRI or RoE
type. The command measures neither while a bench run fails, so release 1.2
has no figure of its own. With +test=review left out of a scratch copy of the
configuration, the command gave 97.7% of lines, 96.6% of branches and 30 of
30 mutants on release 1.2 (run record 17).

The latency run measures each case alone and back to back, in cycles from
the section header's beat to its descriptor, the same on both RTLs.

================================================================ ===== ============
Case                                                             Alone Back to back
================================================================ ===== ============
two-tag U-plane                                                  7     7
two-tag C-plane of twelve 8-byte sections                        8     8
sections with three 4-byte extensions                            11    11
nine fields                                                      8     8
untagged U-plane, key and first section header in beat 1         11    11
================================================================ ===== ============

Sign-off's whole runs of release 1.2 are recorded in the run records (runs K
and L), and Toubkal-HDR README gives their results and the main line's.

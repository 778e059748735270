module thdr_aligner #(
    parameter LEAD_NEXT  = 7,
    parameter LEAD_LATER = 4,
    parameter LEAD_LARGE = 8,
    parameter KEY_AGE    = 2'd2,
    parameter LEAD_UNKNOWN = 13'd6,
    parameter SLOTS = 9
) (
    input  wire          clk,
    input  wire          reset,
    input  wire          scan_en,

    // beat bus
    input  wire          beat_valid,
    input  wire [127:0]  beat_data,
    input  wire [15:0]   beat_keep,
    input  wire          beat_first,
    input  wire          beat_last,
    input  wire          beat_macerr,
    input  wire          beat_oversize,
    input  wire [7:0]    beat_tag,
    input  wire          take_last,
    input  wire          ingress_ready,

    // credits to the ingress
    output reg           aligner_room,
    output wire          lead_ok,
    output wire          lead_ok_last,
    output wire          lead_ok_taken,

    // walker control
    input  wire [1:0]    walk_pop,
    input  wire          walk_next_frame,
    input  wire [3:0]    walk_shift,
    input  wire          walk_ending,
    input  wire          walk_at_end,
    input  wire          next_two_tags,
    input  wire          walk_closing,
    input  wire          walk_near,
    input  wire          early_lookup,
    input  wire          early_drop,
    input  wire          early_hold,
    input  wire          early_stop,
    input  wire          beat_waiting,
    input  wire          waiting_key,
    input  wire          beat_keyed,
    input  wire          keyed_issue,
    input  wire [4:0]    step_estimate,
    input  wire [6:0]    beat_line,
    input  wire          free_known,
    input  wire [7:0]    free_line,
    input  wire [4:0]    key_steps,
    input  wire          key_behind,
    input  wire [5:0]    key_place,
    input  wire [5:0]    key_index,
    input  wire          two_pass_stored,
    input  wire          wide_stored,
    input  wire          lookup_two_pass,
    input  wire          front_known,
    input  wire          front_keyed,
    input  wire [5:0]    front_last,
    input  wire [4:0]    front_wide,
    input  wire [4:0]    front_wide3,
    input  wire [1:0]    front_tail,
    input  wire          walk_wide,
    input  wire          walk_lead_work,
    input  wire [7:0]    walk_lead_limit,
    input  wire [12:0]   walk_lead_left,
    input  wire [7:0]    walk_behind,
    input  wire [3:0]    walk_lead_shift,
    input  wire          walk_skip_lead,
    input  wire [23:0]   walk_skip_word,
    input  wire [3:0]    walk_skip_low,
    input  wire [2:0]    walk_skip_scale,
    input  wire          walk_needs_bytes,
    input  wire          walk_end_wait,

    // window towards the walker
    output wire [2:0]    align_head,
    output wire [1023:0] align_entries,
    output reg  [7:0]    align_current,
    output wire [383:0]  align_bytes,
    output wire [255:0]  align_window,
    output wire [2:0]    align_valid,
    output wire [2:0]    align_last,
    output wire [14:0]   align_count,
    output wire [2:0]    align_macerr,
    output wire [2:0]    align_oversize,
    output wire [23:0]   align_tag
);

    integer i;
    genvar e;

    // write side
    reg  [2:0]   write_ptr;
    reg          write_parity;
    reg  [3:0]   fill;
    reg  [2:0]   read_ptr;
    reg  [7:0]   read_onehot;
    reg          frame_parity;

    reg  [127:0] keep_mask;
    reg  [4:0]   keep_count;
    wire         beat_parity;
    wire [7:0]   write_hot;

    always @(*) begin
        keep_count = 5'd0;
        for (i = 0; i < 16; i = i + 1) begin
            keep_mask[8*i +: 8] = {8{beat_keep[i]}};
            if (beat_keep[i])
                keep_count = i[4:0] + 5'd1;
        end
    end

    assign beat_parity = beat_first ? ~write_parity : write_parity;
    assign write_hot = beat_valid ? (8'd1 << write_ptr) : 8'd0;

    // entries
    wire [1023:0] entry_data;
    wire [39:0]   entry_count;
    wire [7:0]    entry_last;
    wire [7:0]    entry_macerr;
    wire [7:0]    entry_oversize;
    wire [63:0]   entry_tag;
    wire [7:0]    entry_parity;

    generate
        for (e = 0; e < 8; e = e + 1) begin : g_entry
            wire        entry_clk;
            reg [127:0] data;
            reg [4:0]   count;
            reg         last;
            reg         macerr;
            reg         oversize;
            reg [7:0]   tag;
            reg         parity;

            thdr_clock_gate u_gate (
                .clk     (clk),
                .enable  (write_hot[e] | reset),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (reset) begin
                    data     <= 128'd0;
                    count    <= 5'd0;
                    last     <= 1'b0;
                    macerr   <= 1'b0;
                    oversize <= 1'b0;
                    tag      <= 8'd0;
                    parity   <= 1'b0;
                end else begin
                    data     <= beat_data & keep_mask;
                    count    <= keep_count;
                    last     <= beat_last;
                    macerr   <= beat_macerr;
                    oversize <= beat_oversize;
                    tag      <= beat_tag;
                    parity   <= beat_parity;
                end
            end

            assign entry_data[128*e +: 128] = data;
            assign entry_count[5*e +: 5]    = count;
            assign entry_last[e]            = last;
            assign entry_macerr[e]          = macerr;
            assign entry_oversize[e]        = oversize;
            assign entry_tag[8*e +: 8]      = tag;
            assign entry_parity[e]          = parity;
        end
    endgenerate

    // pointers and credits
    wire [3:0] fill_next;
    wire       frame_in;
    wire       later_in;
    wire [7:0] read_onehot_next;

    // fill level after each possible pop, chosen late by the pop
    wire [3:0]  fill_in = fill + {3'd0, beat_valid};
    wire [15:0] fill_each = {fill_in - 4'd3, fill_in - 4'd2, fill_in - 4'd1, fill_in};
    wire [3:0]  room_each;
    wire        lead_given = ingress_ready;
    wire [3:0]  grants = {3'd0, lead_given};
    wire [3:0]  lead_fill = fill_in + grants;
    reg  [3:0]  current_count;
    wire [3:0]  later_fill = fill - current_count + {3'd0, beat_valid} + grants;
    genvar p;

    generate
        for (p = 0; p < 4; p = p + 1) begin : g_pop
            assign room_each[p] = (fill_each[4*p +: 4] <= 4'd5);
        end
    endgenerate

    assign fill_next = fill_each[4*walk_pop +: 4];
    assign read_onehot_next = (walk_pop == 2'd0) ? read_onehot :
                           (walk_pop == 2'd1) ? {read_onehot[6:0], read_onehot[7]} :
                           (walk_pop == 2'd2) ? {read_onehot[5:0], read_onehot[7:6]} :
                                                {read_onehot[4:0], read_onehot[7:5]};

    // Position of the next grant in the newest frame, from the beats on the
    // bus and the one still owed on the last grant. A last beat taken at the
    // pins closes the frame a cycle before it reaches the bus, so the next
    // frame's first beat is granted without a gap. The decision below assumes
    // no last beat at the pins, and lead_ok_last gives it for one taken there.
    reg  [2:0] tail_count;
    reg        tail_open;
    reg  [1:0] key_age;
    wire [2:0] tail_next = ~beat_valid ? tail_count :
                           beat_first ? 3'd1 :
                           (tail_count == 3'd4) ? 3'd4 : tail_count + 3'd1;
    wire       open_next = beat_valid ? ~beat_last : tail_open;
    wire [2:0] grant_low = open_next ? tail_next : 3'd0;
    wire [3:0] grant_high = {1'b0, grant_low} + {3'd0, lead_given};
    wire       key_beat = beat_valid & ~beat_first & tail_open & (tail_count == 3'd1);
    // a second beat that waits at the pins starts its lookup early
    wire       key_waits = tail_open & (tail_count == 3'd1);

    always @(posedge clk) begin
        if (reset) begin
            tail_count <= 3'd0;
            tail_open <= 1'b0;
            key_age <= 2'd0;
        end else begin
            tail_count <= tail_next;
            tail_open <= open_next;
            if ((beat_valid & beat_first) | (key_waits & early_drop))
                key_age <= 2'd0;
            // a lone frame's second beat that waits without a keyed message's key
            // starts no count, so its third and fourth beats wait for its handshake
            else if ((key_beat | (key_waits & early_lookup & (waiting_key | frame_in))) & (key_age == 2'd0))
                key_age <= 2'd1;
            else if ((key_age != 2'd0) & (key_age != 2'd3))
                key_age <= key_age + 2'd1;
        end
    end

    // With a flagged line in the program memory, a frame's third and fourth
    // beats can hold sections of two extractor cycles, which the rules below
    // price at one. A frame is priced as with nine slots once every message
    // that starts up to byte 41 has been seen and each keyed one among them
    // has been looked up unflagged. Keys go out in message order, and a
    // lookup's flag comes a cycle after its key enters the flow unit, so that
    // is the cycle of the last such key's flag. A lookup dropped at the pins
    // behind the third beat keeps the frame unpriced, since keys of the second
    // beat are not looked up again.
    // Until then the frame's steps are counted in cycles. Over seven up to
    // byte 47 hold its third beat, and over eight up to byte 63 its fourth:
    // such beats wait for the walker to hold the program, or to need their
    // bytes, and are not taken before the walker starts the frame.
    // A message from byte 42 on is read and looked up only with the fourth
    // beat. The rules that take a later frame's fourth beat by the estimate
    // count the cycle that its second section can wait; the waiver for eight
    // estimated steps needs none, since that beat comes at least a cycle after
    // the third.
    wire two_pass_any = (SLOTS < 9) & two_pass_stored;
    wire frame_two_pass;
    wire third_two_pass;
    wire [4:0] estimate;
    wire [4:0] estimate_late;

    generate
        if (SLOTS < 9) begin : g_frame_pass
            reg        looked;
            reg  [5:0] looked_index;
            reg        flagged;
            reg  [5:0] flagged_last;
            reg        wide;
            wire       wide_now = wide | (looked & lookup_two_pass);
            wire       flagged_now = flagged | looked;
            wire [5:0] last_now = looked ? looked_index : flagged_last;
            wire       covered = flagged_now & (last_now >= front_last);
            wire       front_one_pass = front_known & (~front_keyed | (covered & ~wide_now));
            wire [5:0] tail_priced = {1'b0, step_estimate} + {4'd0, front_tail};
            wire [4:0] late_priced = tail_priced[5] ? 5'd31 : tail_priced[4:0];

            always @(posedge clk) begin
                if (reset | (beat_valid & beat_first) | (key_waits & early_drop)) begin
                    looked <= 1'b0;
                    looked_index <= 6'd0;
                    flagged <= 1'b0;
                    flagged_last <= 6'd0;
                    wide <= 1'b0;
                end else begin
                    looked <= keyed_issue;
                    looked_index <= key_index;
                    if (looked) begin
                        flagged <= 1'b1;
                        flagged_last <= looked_index;
                    end
                    wide <= wide_now | (tail_open & (tail_count == 3'd2) & early_drop);
                end
            end

            assign frame_two_pass = two_pass_any & ~front_one_pass & (front_wide > 5'd8);
            assign third_two_pass = two_pass_any & ~front_one_pass & (front_wide3 > 5'd7);
            assign estimate = (two_pass_any & ~front_one_pass) ? front_wide : step_estimate;
            assign estimate_late = ~two_pass_any ? step_estimate : front_one_pass ? late_priced : front_wide;
        end else begin : g_frame_pass_off
            assign frame_two_pass = 1'b0;
            assign third_two_pass = 1'b0;
            assign estimate = step_estimate;
            assign estimate_late = step_estimate;
        end
    endgenerate

    wire [3:0] early_beats = third_two_pass ? 4'd1 : frame_two_pass ? 4'd2 : 4'd3;
    // a later frame also waits while the walker's message may take two
    // extractor cycles a section, which the walker's counts price at one
    wire later_hold = ((grant_high == 4'd2) ? third_two_pass : frame_two_pass) | ((SLOTS < 9) & wide_stored & walk_wide);

    // A frame's third and fourth beats wait until its second beat, which holds
    // the key, has been on the bus for two cycles. The flow result comes six
    // cycles after that beat, and a beat can hold four section headers that
    // each take two extractor cycles, so an earlier third beat could see its
    // last descriptor more than 14 cycles after its handshake.
    // A frame of at most eight estimated steps needs no such hold. The
    // estimate shows the second beat only a cycle after that beat is on the
    // bus, so the third beat comes at least three cycles after the second's
    // handshake, and the result, at most seven after that handshake behind an
    // unkeyed message, comes at most four after the third's. The seven steps
    // after the common header then end within ten cycles of it.
    wire few_steps = ~frame_two_pass & (estimate <= 5'd8);
    wire key_old = (grant_low >= 3'd2) & ((key_age >= KEY_AGE) | few_steps);
    // a next frame's second beat seen waiting without a keyed message's key
    // completes no section header and sets no flow result for the beats after
    // it to wait for. A second beat of the walker's own frame that waits, for
    // the enable or a slot, keeps the hold, since the idle walker would reach
    // the third and fourth beats' sections before their flow result
    reg  second_keyless;
    // Where a keyed message in the third beat comes behind an unkeyed one there,
    // its lookup waits behind the other's, and the last of the n steps after
    // it comes five cycles plus n after the flow unit takes the key (n counts
    // 4 bytes of the message up to byte 63). In a frame of eleven estimated
    // steps or more, from three steps after the key the fourth beat waits
    // until the key is taken, and from seven until n - 6 cycles after. Lighter
    // frames keep their rate.
    reg        third_keyed;
    reg  [4:0] third_need;
    reg  [5:0] third_place;
    reg  [2:0] third_age;
    wire       third_now = beat_valid & ~beat_first & tail_open & (tail_count == 3'd2);
    wire       third_waits = tail_open & (tail_count == 3'd2);
    wire       third_seen = ~beat_valid & beat_waiting & third_waits;
    wire       third_issue = keyed_issue & third_keyed & (key_index == third_place) & (third_age == 3'd0);
    wire [2:0] third_out = third_issue ? 3'd1 : third_age;
    wire [4:0] need_now = (third_now | third_seen) ? key_steps : third_need;
    wire       third_ok = (third_out != 3'd0) & ({2'd0, third_out} + 5'd5 >= need_now);
    wire       third_key = (third_now | third_seen) ? (beat_keyed & key_behind) : third_keyed;
    wire       third_hold = (grant_high == 4'd3) & ~((grant_low == 3'd2) & ~third_seen) &
                            third_key & (need_now >= 5'd3) & (estimate_late >= 5'd11) & ~third_ok;

    always @(posedge clk) begin
        if (reset) begin
            third_keyed <= 1'b0;
            third_need <= 5'd0;
            third_place <= 6'd0;
            third_age <= 3'd0;
        end else begin
            if (beat_valid & beat_first) begin
                third_keyed <= 1'b0;
                third_need <= 5'd0;
            end else begin
                if (third_now | third_seen) begin
                    third_keyed <= beat_keyed & key_behind;
                    third_need <= key_steps;
                    third_place <= key_place;
                end
            end
            if ((beat_valid & beat_first) | (third_waits & early_drop))
                third_age <= 3'd0;
            else if (third_issue)
                third_age <= 3'd2;
            else if ((third_age != 3'd0) & (third_age != 3'd7))
                third_age <= third_age + 3'd1;
        end
    end

    // A third beat taken as it arrives, or in a cycle that drops a lookup at
    // the pins (early_stop), has its first message looked up from the bus a
    // cycle later. A key at byte 30 behind a 4-byte message there then sees
    // its last section a cycle late for a fourth beat taken right behind, so
    // in frames of nine estimated steps or more the fourth beat waits until
    // the third is on the bus, where the hold above can read it.
    wire third_unread = (grant_high == 4'd3) & (grant_low == 3'd2) & ~(third_seen & ~early_stop) &
                        (estimate_late >= 5'd9);

    wire key_hold = ((grant_low <= 3'd3) & (grant_high >= 4'd2) & ~key_old & ~second_keyless) | third_hold | third_unread;

    // lead by the walker's progress. Inside a message whose program the walker
    // holds, the bytes ahead are priced by that program, and elsewhere in its
    // own frame, past the first four beats, by the costliest program. Once that
    // frame is taken whole, a later frame's first beat comes at once, its second
    // when the walker nears its frame's end or the beat holds no key, its third
    // when the walker is within three steps of the message end and its fourth
    // on the last step, and no beat of a second later frame comes.

    // bytes of the walker's frame taken ahead of its offset, the owed beat included
    wire [8:0]  beats_ahead = {5'd0, current_count} + {8'd0, beat_valid} + {8'd0, lead_given} - {1'b0, walk_behind};
    wire [12:0] bytes_ahead = {beats_ahead, 4'd0} - {9'd0, walk_lead_shift};
    wire        ahead_within = bytes_ahead[12] | (bytes_ahead <= walk_lead_left);
    // At a section step the bytes over the limit must lie in the payload:
    // more PRBs than those bytes over the PRB size's highest bit, compared
    // at the count's bit place in its word so that the word needs no shift.
    wire [13:0] ahead_over = {bytes_ahead[12], bytes_ahead} - {6'd0, walk_lead_limit};
    wire [12:0] over_prbs = ahead_over[12:0] >> walk_skip_scale;
    wire [27:0] over_word = ({15'd0, over_prbs} << walk_skip_low) | ((28'd1 << walk_skip_low) - 28'd1);
    wire        skip_small = walk_skip_lead & ~ahead_over[13] & ({4'd0, walk_skip_word} > over_word);
    wire        ahead_small = bytes_ahead[12] | (bytes_ahead <= {5'd0, walk_lead_limit}) | skip_small;
    // without the program the bytes ahead are priced at the costliest one:
    // 4-byte sections with a payload skip each, and of two extractor cycles
    // where a stored line names more fields than slots. That price counts the
    // last section's second pass as well.
    wire [12:0] unknown_limit = two_pass_any ? 13'd5 : LEAD_UNKNOWN;
    wire        ahead_unknown = bytes_ahead[12] | (bytes_ahead <= unknown_limit);
    // a waiting walker gets another beat only when none is on its way
    wire        walk_waits = (walk_needs_bytes & ~beat_valid & ~lead_given) | walk_end_wait;

    reg lead_next;


    // the walker's last beat on the bus has closed its frame a cycle before the
    // aligner shows it, so the next frame's second beat is decided as a later one
    wire closing_beat = ~frame_in & beat_valid & beat_last;
    wire second_ready = walk_near | (beat_waiting & ~lead_given & ~waiting_key);

    always @(*) begin
        if (closing_beat & (grant_high == 4'd0))
            lead_next = (lead_fill < LEAD_NEXT);
        else if (closing_beat & (grant_high == 4'd1))
            lead_next = (lead_fill < LEAD_NEXT) & second_ready;
        else if (~frame_in & walk_lead_work & ahead_within & (grant_high > 4'd1))
            lead_next = (lead_fill < LEAD_LARGE) & (ahead_small | walk_waits);
        else if (~frame_in & ~walk_lead_work & (grant_high <= early_beats))
            lead_next = (lead_fill < LEAD_NEXT);
        else if (~frame_in)
            lead_next = (lead_fill < LEAD_LARGE) & (ahead_unknown | walk_waits);
        else if (later_in | ((later_fill != 4'd0) & ~open_next & ~lead_given))
            lead_next = 1'b0;
        else if (grant_high == 4'd0)
            lead_next = (lead_fill < LEAD_NEXT);
        else if (grant_high == 4'd1)
            lead_next = (lead_fill < LEAD_NEXT) & second_ready;
        else if (later_hold & (grant_high >= 4'd2))
            lead_next = 1'b0;
        else if (grant_high == 4'd2)
            lead_next = (lead_fill < LEAD_NEXT) & walk_closing;
        else if (grant_high < LEAD_LATER)
            lead_next = (lead_fill < LEAD_NEXT) &
                        ((estimate_late <= 5'd10) ? (next_two_tags ? walk_at_end : walk_ending) :
                         (estimate_late == 5'd11) & walk_at_end);
        else
            lead_next = 1'b0;
    end

    always @(posedge clk) begin
        if (reset) begin
            write_ptr    <= 3'd0;
            write_parity <= 1'b0;
            read_ptr     <= 3'd0;
            read_onehot     <= 8'd1;
            fill         <= 4'd0;
            frame_parity <= 1'b1;
            aligner_room <= 1'b0;
        end else begin
            if (beat_valid) begin
                write_ptr    <= write_ptr + 3'd1;
                write_parity <= beat_parity;
            end
            read_ptr     <= read_ptr + {1'b0, walk_pop};
            read_onehot     <= read_onehot_next;
            fill         <= fill_next;
            if (walk_next_frame)
                frame_parity <= ~frame_parity;
            aligner_room <= room_each[walk_pop];
        end
    end

    // entries of the walker's frame
    reg  [7:0] entry_valid;

    always @(*) begin
        current_count = 4'd0;
        for (i = 0; i < 8; i = i + 1) begin
            entry_valid[i] = ((i[2:0] - read_ptr) < fill[2:0]) | fill[3];
            current_count = current_count + {3'd0, entry_valid[i] & align_current[i]};
        end
    end

    assign align_entries = entry_data;
    // entries of the walker's frame, registered from the parities they will hold
    wire       parity_next = walk_next_frame ? ~frame_parity : frame_parity;
    wire [7:0] entry_parity_next = (entry_parity & ~write_hot) | ({8{beat_parity}} & write_hot);

    always @(posedge clk) begin
        if (reset)
            align_current <= 8'h00;
        else
            align_current <= entry_parity_next ~^ {8{parity_next}};
    end

    // A beat past the newest frame's last message needs no walker cycle. The
    // granted beat is the next one to arrive, which follows the beat owed on
    // the last grant only if the pins take that one now, so lead_ok assumes
    // they do not and lead_ok_taken that they take it and it is not a last beat.
    wire [7:0] arrive_line = {1'b0, beat_line} + {7'd0, beat_valid};
    wire [7:0] taken_line = arrive_line + 8'd1;
    wire       free_open = free_known & open_next & ~(beat_valid & beat_first);
    wire       grant_free = free_open & (arrive_line >= free_line);
    wire       taken_free = free_open & (taken_line >= free_line);
    wire       lead_free = ~(frame_in & later_in) & (lead_fill < LEAD_LARGE);
    wire       lead_rules = lead_next & ~key_hold;

    assign lead_ok = (grant_free ? lead_free : lead_rules) & ~early_hold;
    assign lead_ok_taken = (taken_free ? lead_free : lead_rules) & ~early_hold;

    // decision for a last beat taken at the pins
    // Closing the walker's own frame there lets the next frame's first beat
    // follow at once, and closing a later frame stops the grants. The pins
    // then only select between this and lead_ok, which keeps their input
    // delay off the rules above.
    wire lead_ok_close = ~frame_in & (lead_fill < LEAD_NEXT) & ~early_hold;
    assign lead_ok_last = open_next ? lead_ok_close : lead_ok;

    wire keyless_next = (lead_ok & (grant_high == 4'd1)) ? (frame_in & beat_waiting & ~lead_given & ~waiting_key) :
                        (lead_ok & (grant_high == 4'd0)) ? 1'b0 :
                        second_keyless;
    wire keyless_last = open_next ? (second_keyless & ~lead_ok_close) : keyless_next;

    always @(posedge clk) begin
        if (reset)
            second_keyless <= 1'b0;
        else
            second_keyless <= take_last ? keyless_last : keyless_next;
    end
    assign frame_in = |(entry_valid & entry_last & align_current);
    assign later_in = |(entry_valid & entry_last & ~align_current);
    assign align_head = read_ptr;

    // head beats
    reg [127:0] head_data     [0:2];
    reg [4:0]   head_count    [0:2];
    reg [2:0]   head_last;
    reg [2:0]   head_macerr;
    reg [2:0]   head_oversize;
    reg [7:0]   head_tag      [0:2];
    integer j;

    always @(*) begin
        for (j = 0; j < 3; j = j + 1) begin
            head_data[j]     = 128'd0;
            head_count[j]    = 5'd0;
            head_last[j]     = 1'b0;
            head_macerr[j]   = 1'b0;
            head_oversize[j] = 1'b0;
            head_tag[j]      = 8'd0;
            for (i = 0; i < 8; i = i + 1) begin
                if (read_onehot[(i + 8 - j) % 8]) begin
                    head_data[j]     = head_data[j] | entry_data[128*i +: 128];
                    head_count[j]    = head_count[j] | entry_count[5*i +: 5];
                    head_last[j]     = head_last[j] | entry_last[i];
                    head_macerr[j]   = head_macerr[j] | entry_macerr[i];
                    head_oversize[j] = head_oversize[j] | entry_oversize[i];
                    head_tag[j]      = head_tag[j] | entry_tag[8*i +: 8];
                end
            end
        end
    end

    wire [2:0] head_valid;
    wire [2:0] head_in_frame;

    assign head_valid[0] = (fill != 4'd0);
    assign head_valid[1] = (fill > 4'd1);
    assign head_valid[2] = (fill > 4'd2);

    assign head_in_frame[0] = head_valid[0];
    assign head_in_frame[1] = head_valid[1] & ~head_last[0];
    assign head_in_frame[2] = head_valid[2] & ~head_last[0] & ~head_last[1];

    assign align_valid = head_valid;
    assign align_last = head_last & head_valid;
    assign align_count = {head_count[2], head_count[1], head_count[0]};
    assign align_macerr = head_macerr;
    assign align_oversize = head_oversize;
    assign align_tag = {head_tag[2], head_tag[1], head_tag[0]};

    // byte shifter
    reg [383:0] window_bytes;
    reg [383:0] shifted;

    always @(*) begin
        for (j = 0; j < 3; j = j + 1) begin
            if (head_in_frame[j])
                window_bytes[128*j +: 128] = head_data[j];
            else
                window_bytes[128*j +: 128] = 128'd0;
        end
        shifted = window_bytes >> {walk_shift, 3'd0};
    end

    assign align_window = shifted[255:0];
    assign align_bytes = window_bytes;

endmodule

module thdr_key_scanner #(
    parameter SLOTS = 9
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    // beat bus
    input  wire         beat_valid,
    input  wire [127:0] beat_data,
    input  wire [15:0]  beat_keep,
    input  wire         beat_first,
    input  wire         beat_last,
    input  wire         beat_macerr,
    input  wire         beat_oversize,
    input  wire [7:0]   beat_tag,
    input  wire         beat_waiting,
    input  wire         early_stop,
    input  wire         beat_taking,
    input  wire         cfg_store,

    // configuration
    input  wire [15:0]  cfg_tpid0,
    input  wire [15:0]  cfg_tpid1,
    input  wire [15:0]  cfg_ecpri_type,
    input  wire [15:0]  cfg_roe_type,

    // credit to the ingress
    output reg          key_room,

    // key queue
    output wire         key_valid,
    input  wire         key_ready,
    output wire [1:0]   key_kind,
    output wire         key_roe,
    output wire [11:0]  key_vlan,
    output wire [15:0]  key_flow,
    output wire [7:0]   key_seq,
    output wire [15:0]  key_length,
    output wire [7:0]   key_tag,
    output wire [5:0]   key_index,
    output wire         key_good,
    output wire         key_early,
    output wire         early_taken,
    output wire         early_lookup,
    output wire         waiting_key,
    output wire         early_drop,
    output wire         early_hold,
    output wire         beat_keyed,
    output wire         keyed_issue,
    output reg  [4:0]   step_estimate,
    output reg          free_known,
    output reg  [7:0]   free_line,
    output wire [4:0]   key_steps,
    output wire         key_behind,
    output wire [5:0]   key_place,
    output reg          two_tags,
    output wire         front_known,
    output wire         front_keyed,
    output wire [5:0]   front_last,
    output wire [4:0]   front_wide,
    output wire [4:0]   front_wide3,
    output wire [1:0]   front_tail,

    // type matches of each frame in flight, by tag
    output wire [39:0]  frame_types
);

    localparam [1:0] KEYED = 2'd0;
    localparam [1:0] UNKEYED = 2'd1;
    localparam [1:0] TRUNCATED = 2'd2;
    localparam [1:0] FRAME_END = 2'd3;

    // record fields
    localparam RECORD_BITS = 154;
    localparam KIND_AT = 6;
    localparam FLOW_AT = 14;
    localparam SEQ_AT = 78;
    localparam LENGTH_AT = 110;
    localparam INDEX_AT = 126;
    localparam TAG_AT = 132;
    localparam VLAN_AT = 140;
    localparam ROE_AT = 152;
    localparam GOOD_AT = 153;

    // next message seen from the following beat: roundup4(P) / 4 + slot - 3
    localparam [59:0] SLOT_BIAS = {15'h0000, 15'h7fff, 15'h7ffe, 15'h7ffd};

    // frame state
    reg         second_beat;
    reg         scanning;
    reg         roe_frame;
    reg  [14:0] distance;
    reg  [5:0]  message_index;
    reg  [11:0] vlan_id;
    reg  [47:0] tail;

    // bytes 10 to 29 of the window made of the previous and the current beat
    wire [159:0] window;

    assign window = {beat_data[111:0], tail};

    // A frame's types are matched in one cycle, that of its second beat, or
    // of its first where that is also its last, so a frame reads TPID and
    // ETHERTYPE before or after a write, never both. The type at bytes 12
    // and 13 is then taken from the first beat's tail.
    wire [15:0] type_first;
    wire [15:0] type_second;
    wire [15:0] type_third;
    wire [1:0]  keep_first;

    assign type_first = beat_first ? {beat_data[103:96], beat_data[111:104]} : {tail[23:16], tail[31:24]};
    assign type_second = {beat_data[7:0], beat_data[15:8]};
    assign type_third = {beat_data[39:32], beat_data[47:40]};
    assign keep_first = beat_first ? beat_keep[13:12] : 2'b11;

    // matches a byte at a time, in the order TPID0, TPID1, eCPRI, RoE, and
    // for the walker with the bytes past the frame's end read as 0
    wire [63:0] types = {cfg_roe_type, cfg_ecpri_type, cfg_tpid1, cfg_tpid0};
    wire [3:0]  first_equal;
    wire [3:0]  second_equal;
    wire [3:0]  third_equal;
    wire [3:0]  first_kept;
    wire [3:0]  second_kept;
    wire [3:0]  third_kept;
    wire [3:0]  none_kept;

    genvar t;
    generate
        for (t = 0; t < 4; t = t + 1) begin : match
            wire high_zero = types[16*t+8 +: 8] == 8'd0;
            wire low_zero = types[16*t +: 8] == 8'd0;
            wire first_high = type_first[15:8] == types[16*t+8 +: 8];
            wire first_low = type_first[7:0] == types[16*t +: 8];
            wire second_high = type_second[15:8] == types[16*t+8 +: 8];
            wire second_low = type_second[7:0] == types[16*t +: 8];
            wire third_high = type_third[15:8] == types[16*t+8 +: 8];
            wire third_low = type_third[7:0] == types[16*t +: 8];

            assign first_equal[t] = first_high && first_low;
            assign second_equal[t] = second_high && second_low;
            assign third_equal[t] = third_high && third_low;
            assign first_kept[t] = (keep_first[0] ? first_high : high_zero) && (keep_first[1] ? first_low : low_zero);
            assign second_kept[t] = (beat_keep[0] ? second_high : high_zero) && (beat_keep[1] ? second_low : low_zero);
            assign third_kept[t] = (beat_keep[4] ? third_high : high_zero) && (beat_keep[5] ? third_low : low_zero);
            assign none_kept[t] = high_zero && low_zero;
        end
    endgenerate

    wire tag_first;
    wire tag_second;
    wire tag_third;

    assign tag_first = first_equal[0] || first_equal[1];
    assign tag_second = second_equal[0] || second_equal[1];
    assign tag_third = third_equal[0] || third_equal[1];

    // eCPRI wins where both types are set equal
    wire first_ecpri;
    wire first_roe;

    assign first_ecpri = keep_first[1] && !tag_first && first_equal[2];
    assign first_roe = keep_first[1] && !tag_first && first_equal[3] && !first_equal[2];

    // second beat after a first tag
    wire second_ecpri;
    wire second_roe;
    wire third_ecpri;
    wire third_roe;
    wire decided_ecpri;
    wire decided_roe;

    assign second_ecpri = second_equal[2];
    assign second_roe = second_equal[3] && !second_ecpri;
    assign third_ecpri = third_equal[2];
    assign third_roe = third_equal[3] && !third_ecpri;

    assign decided_ecpri = !tag_first ? first_ecpri :
                           beat_keep[1] && (tag_second ? (beat_keep[5] && !tag_third && third_ecpri) : second_ecpri);
    assign decided_roe = !tag_first ? first_roe :
                         beat_keep[1] && (tag_second ? (beat_keep[5] && !tag_third && third_roe) : second_roe);

    // state that applies to this beat
    wire        deciding;
    wire        current_scanning;
    wire        current_roe;
    wire [14:0] current_distance;
    wire [11:0] current_vlan;
    wire        in_beat;
    wire [3:0]  start;

    assign deciding = second_beat;
    assign current_scanning = !beat_first && (deciding ? (decided_ecpri || decided_roe) : scanning);
    assign current_roe = deciding ? decided_roe : roe_frame;
    assign current_distance = !deciding ? distance : (tag_first ? {14'd1, tag_second} : 15'd1);
    assign current_vlan = !deciding ? vlan_id : (tag_first ? {tail[35:32], tail[47:40]} : 12'd0);
    assign in_beat = current_scanning && (current_distance[14:2] == 13'd0);
    assign start = {4{in_beat}} & (4'b0001 << current_distance[1:0]);

    // four possible message starts: window bytes 10, 14, 18 and 22
    wire [3:0]  slot_go;
    wire [2:0]  slot_hop1;
    wire [1:0]  slot_hop2;
    wire        slot_hop3;
    wire [7:0]  slot_kind;
    wire [63:0] slot_flow;
    wire [31:0] slot_seq;
    wire [63:0] slot_payload;
    wire [59:0] slot_next;

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : slot
            wire        concatenated;
            wire [7:0]  message_type;
            wire [15:0] payload;
            wire [15:0] eaxc;
            wire [7:0]  roe_seq;
            wire        whole;
            wire        keyed;
            wire [14:0] next_sum;

            assign concatenated = window[32*s];
            assign message_type = window[32*s+8 +: 8];
            assign payload = {window[32*s+16 +: 8], window[32*s+24 +: 8]};
            assign eaxc = {window[32*s+32 +: 8], window[32*s+40 +: 8]};
            assign roe_seq = window[32*s+56 +: 8];
            assign whole = current_roe ? beat_keep[4*s+1] : beat_keep[4*s];
            assign keyed = current_roe || (message_type == 8'd0) || (message_type == 8'd2);
            assign next_sum = {1'b0, payload[15:2]} + SLOT_BIAS[15*s +: 15] + {14'd0, payload[1:0] != 2'd0};

            assign slot_go[s] = whole && !current_roe && concatenated;
            // next message one, two or three slots on
            if (s < 3) begin : hop1
                assign slot_hop1[s] = payload == 16'd0;
            end
            if (s < 2) begin : hop2
                assign slot_hop2[s] = (payload[15:3] == 13'd0) && (payload[2:0] != 3'd0) && (!payload[2] || (payload[1:0] == 2'd0));
            end
            if (s < 1) begin : hop3
                assign slot_hop3 = (payload[15:4] == 12'd0) && (payload[3] ? (payload[2:0] == 3'd0) : (payload[2] && (payload[1:0] != 2'd0)));
            end
            assign slot_kind[2*s +: 2] = !whole ? TRUNCATED : (keyed ? KEYED : UNKEYED);
            assign slot_flow[16*s +: 16] = current_roe ? {8'h00, message_type} : eaxc;
            assign slot_seq[8*s +: 8] = current_roe ? roe_seq : window[32*s+48 +: 8];
            assign slot_payload[16*s +: 16] = payload;
            assign slot_next[15*s +: 15] = next_sum;
        end
    endgenerate

    // message chain through the beat, each message 4 + roundup4(P) bytes after the one before
    wire [3:0] reach;
    wire [3:0] leave;

    assign reach[0] = start[0];
    assign reach[1] = start[1] || (reach[0] && slot_go[0] && slot_hop1[0]);
    assign reach[2] = start[2] || (reach[0] && slot_go[0] && slot_hop2[0]) || (reach[1] && slot_go[1] && slot_hop1[1]);
    assign reach[3] = start[3] || (reach[0] && slot_go[0] && slot_hop3) || (reach[1] && slot_go[1] && slot_hop2[1])
                    || (reach[2] && slot_go[2] && slot_hop1[2]);

    assign leave[0] = reach[0] && slot_go[0] && !slot_hop1[0] && !slot_hop2[0] && !slot_hop3;
    assign leave[1] = reach[1] && slot_go[1] && !slot_hop1[1] && !slot_hop2[1];
    assign leave[2] = reach[2] && slot_go[2] && !slot_hop1[2];
    assign leave[3] = reach[3] && slot_go[3];

    // message still to come after this beat
    wire        pending;
    wire [14:0] next_distance;

    assign pending = in_beat ? (leave != 4'd0) : current_scanning;
    assign next_distance = !in_beat ? (distance - 15'd4)
                         : (({15{leave[0]}} & slot_next[14:0]) | ({15{leave[1]}} & slot_next[29:15])
                         | ({15{leave[2]}} & slot_next[44:30]) | ({15{leave[3]}} & slot_next[59:45]));

    // Walker steps of the newest frame up to its byte 63, bounded from its
    // structure for programs without a payload rule: a step for each VLAN tag
    // and each message header, and one for every 4 bytes of a keyed message
    // from its eighth byte up to its end or byte 64. The message after the last
    // beat seen counts as keyed up to byte 64.
    reg  [2:0] beat_index;
    reg  [4:0] known_steps;

    function [4:0] body_steps(input [7:0] first, input [16:0] last);
        reg [7:0] stop;
        begin
            stop = (last > 17'd64) ? 8'd64 : last[7:0];
            body_steps = (stop > first) ? {1'b0, ((stop - first) >> 2)} : 5'd0;
        end
    endfunction

    wire [7:0] beat_base = {1'b0, beat_index, 4'd0} - 8'd6;
    wire [4:0] slot_steps [0:3];
    wire [4:0] slot_body [0:3];
    wire [3:0] slot_keyed;
    wire [3:0] slot_final;
    wire [67:0] slot_end;
    wire [4:0] beat_steps = slot_steps[0] + slot_steps[1] + slot_steps[2] + slot_steps[3];

    generate
        for (s = 0; s < 4; s = s + 1) begin : steps
            wire [7:0]  start_byte = beat_base + 8'd4 * s;
            wire [16:0] end_byte = {9'd0, start_byte} + (current_roe ? 17'd8 : 17'd4) + {1'b0, slot_payload[16*s +: 16]};
            assign slot_keyed[s] = reach[s] && (slot_kind[2*s +: 2] == KEYED);
            assign slot_body[s] = slot_keyed[s] ? body_steps(start_byte + 8'd8, end_byte) : 5'd0;
            assign slot_steps[s] = {4'd0, reach[s]} + slot_body[s];
            assign slot_final[s] = reach[s] && (slot_kind[2*s +: 2] != TRUNCATED) && (current_roe || !window[32*s]);
            assign slot_end[17*s +: 17] = {17{slot_final[s]}} & end_byte;
        end
    endgenerate

    // body steps of the beat's first keyed message
    assign key_steps = slot_keyed[0] ? slot_body[0] : slot_keyed[1] ? slot_body[1] :
                       slot_keyed[2] ? slot_body[2] : slot_body[3];
    // the beat's first keyed message comes after an unkeyed one, whose lookup goes out first
    wire [3:0] reach_first = reach & ~(reach - 4'd1);
    assign key_behind = ((slot_keyed & ~reach_first) != 4'd0) && ((slot_keyed & reach_first) == 4'd0);

    // its message index in the frame
    wire [3:0] keyed_first = slot_keyed & ~(slot_keyed - 4'd1);
    wire [3:0] reach_before = reach & (keyed_first - 4'd1);
    assign key_place = message_index + {5'd0, reach_before[0]} + {5'd0, reach_before[1]} + {5'd0, reach_before[2]};

    // the pending message's start in the frame, past byte 63 when far
    wire        next_near = next_distance[14:4] == 11'd0;
    wire [7:0]  next_start = beat_base + 8'd16 + {2'd0, next_distance[3:0], 2'd0};
    wire [4:0]  front_steps = (!pending || !next_near || (next_start >= 8'd64)) ? 5'd0
                            : 5'd1 + body_steps(next_start + 8'd8, 17'd64);
    wire [4:0]  known_next = known_steps + beat_steps + {4'd0, deciding && tag_first} + {4'd0, deciding && tag_first && tag_second};

    always @(posedge clk) begin
        if (reset) begin
            beat_index <= 3'd0;
            known_steps <= 5'd0;
            step_estimate <= 5'd0;
        end else if (beat_valid) begin
            if (beat_first) begin
                beat_index <= 3'd1;
                known_steps <= 5'd0;
                step_estimate <= 5'd13;
            end else begin
                if (beat_index != 3'd7)
                    beat_index <= beat_index + 3'd1;
                known_steps <= known_next;
                step_estimate <= known_next + front_steps;
            end
        end
    end

    // End of the newest frame's last message. The beats from free_line on hold
    // no byte that a walker step reads, so the aligner takes them without a
    // lead. Message starts are placed only while the beat count is exact.
    wire        final_here = (slot_final != 4'd0) && (beat_index != 3'd7);
    wire [16:0] final_end = slot_end[16:0] | slot_end[33:17] | slot_end[50:34] | slot_end[67:51];
    wire [12:0] final_line = final_end[16:4] + {12'd0, final_end[3:0] != 4'd0};

    always @(posedge clk) begin
        if (reset) begin
            free_known <= 1'b0;
            free_line <= 8'd0;
        end else if (beat_valid) begin
            if (beat_first || beat_last) begin
                free_known <= 1'b0;
            end else if (final_here && !free_known) begin
                free_known <= 1'b1;
                free_line <= (final_line[12:8] != 5'd0) ? 8'hff : final_line[7:0];
            end
        end
    end

    // Below nine extractor slots, whether every message of the newest frame
    // that starts up to byte 41 has been seen, whether any of them is keyed,
    // and the index of the last keyed one, read from its second and third
    // beats at the pins or on the bus. A beat seen at the pins in a cycle of a
    // register write counts as unread, since the write can change the type
    // matches. A message from byte 42 on is read only with the fourth beat,
    // and tail_cycle gives the cycle that its sections could add up to byte 64:
    // one for a message at byte 42, whose second section waits for the first
    // one's second pass.
    // Beside the step estimate, a second one prices sections of two extractor
    // cycles. Such a section holds the walker only where the next step is a
    // section, since a payload skip or a common header does not wait for the
    // extractor, so each keyed message's 4-byte units past its first two count
    // twice. A third counts so up to byte 47 from the second beat, and a third
    // beat that waits at the pins is counted from there.
    generate
        if (SLOTS < 9) begin : g_front
            reg        seen_keyed;
            reg  [5:0] seen_last;
            reg        known;
            reg        keyed;
            reg  [5:0] last;
            reg  [1:0] tail_cycle;
            reg  [5:0] wide_known;
            reg  [4:0] wide_estimate;
            reg  [4:0] wide3_estimate;
            wire [5:0] index1 = message_index + {5'd0, reach[0]};
            wire [5:0] index2 = index1 + {5'd0, reach[1]};
            wire [5:0] index3 = index2 + {5'd0, reach[2]};
            wire       here_keyed = slot_keyed != 4'd0;
            wire [5:0] here_last = slot_keyed[3] ? index3 : slot_keyed[2] ? index2 :
                                   slot_keyed[1] ? index1 : message_index;
            wire       now_keyed = seen_keyed || here_keyed;
            wire [5:0] now_last = here_keyed ? here_last : seen_last;
            wire       far_now = !pending || !next_near || (next_start >= 8'd64);
            wire       tail_now = !far_now && (next_start >= 8'd42);
            wire       done_now = !current_scanning || far_now || tail_now;
            wire [4:0] tail_units = body_steps(next_start + 8'd8, 17'd64);
            wire [1:0] tail_extra = (tail_units > 5'd2) ? tail_units[1:0] - 2'd2 : 2'd0;
            wire       front_beat = !beat_first && ((beat_index == 3'd1) || (beat_index == 3'd2));
            wire       read_now = beat_valid || (beat_waiting && !early_stop);

            // each keyed unit past a message's first two once more, up to
            // byte 64 and, for the third beat, up to byte 48
            wire [4:0] slot_extra [0:3];
            wire [4:0] slot_near [0:3];
            wire [4:0] slot_near_extra [0:3];
            for (s = 0; s < 4; s = s + 1) begin : g_extra
                wire [7:0]  start_byte = beat_base + 8'd4 * s;
                wire [16:0] end_byte = {9'd0, start_byte} + (current_roe ? 17'd8 : 17'd4)
                                     + {1'b0, slot_payload[16*s +: 16]};
                assign slot_extra[s] = (slot_body[s] < 5'd2) ? 5'd0 : slot_body[s] - 5'd2;
                assign slot_near[s] = slot_keyed[s] ? body_steps(start_byte + 8'd8, (end_byte > 17'd48) ? 17'd48 : end_byte)
                                                    : 5'd0;
                assign slot_near_extra[s] = (slot_near[s] < 5'd2) ? 5'd0 : slot_near[s] - 5'd2;
            end
            wire [6:0] beat_body = {2'd0, slot_extra[0]} + {2'd0, slot_extra[1]} + {2'd0, slot_extra[2]}
                                 + {2'd0, slot_extra[3]};
            wire [6:0] beat_near = {6'd0, reach[0]} + {6'd0, reach[1]} + {6'd0, reach[2]} + {6'd0, reach[3]}
                                 + {2'd0, slot_near[0]} + {2'd0, slot_near[1]}
                                 + {2'd0, slot_near[2]} + {2'd0, slot_near[3]} + {2'd0, slot_near_extra[0]}
                                 + {2'd0, slot_near_extra[1]} + {2'd0, slot_near_extra[2]} + {2'd0, slot_near_extra[3]};

            // A pending message whose type byte lies in this beat and reads
            // unkeyed counts its header step alone, and the message after it
            // counts as keyed from 4 bytes on, which bounds any chain there.
            wire [7:0] head_type = next_distance[0] ? beat_data[127:120] : beat_data[95:88];
            wire       head_kept = next_distance[0] ? beat_keep[15] : beat_keep[11];
            wire       head_unkeyed = pending && next_near && (next_distance[3:1] == 3'd0) && !current_roe && head_kept
                                    && (head_type != 8'd0) && (head_type != 8'd2);
            wire [7:0] keyed_start = head_unkeyed ? next_start + 8'd4 : next_start;
            wire [4:0] keyed_steps = (!pending || !next_near || (keyed_start >= 8'd64)) ? 5'd0
                                   : 5'd1 + body_steps(keyed_start + 8'd8, 17'd64);
            wire [4:0] keyed3_steps = (!pending || !next_near || (keyed_start >= 8'd48)) ? 5'd0
                                    : 5'd1 + body_steps(keyed_start + 8'd8, 17'd48);
            wire [6:0] front_body = (keyed_steps < 5'd3) ? 7'd0 : {2'd0, keyed_steps} - 7'd3;
            wire [6:0] front3_body = (keyed3_steps < 5'd3) ? 7'd0 : {2'd0, keyed3_steps} - 7'd3;
            wire [4:0] wide_front = keyed_steps + {4'd0, head_unkeyed && (next_start < 8'd64)};
            wire [4:0] front3_steps = keyed3_steps + {4'd0, head_unkeyed && (next_start < 8'd48)};

            wire [6:0] wide_sum = {1'b0, wide_known} + {2'd0, beat_steps} + beat_body
                                + {6'd0, deciding && tag_first} + {6'd0, deciding && tag_first && tag_second};
            wire [5:0] wide_next = wide_sum[6] ? 6'd63 : wide_sum[5:0];
            wire [6:0] wide_total = {1'b0, wide_next} + {2'd0, wide_front} + front_body;
            wire [6:0] wide3_total = beat_near + {2'd0, front3_steps} + front3_body
                                   + {6'd0, deciding && tag_first} + {6'd0, deciding && tag_first && tag_second};

            always @(posedge clk) begin
                if (reset || (beat_valid && beat_first)) begin
                    seen_keyed <= 1'b0;
                    seen_last <= 6'd0;
                    known <= 1'b0;
                    keyed <= 1'b0;
                    last <= 6'd0;
                    tail_cycle <= 2'd0;
                end else if (front_beat && (beat_valid || beat_waiting)) begin
                    if (beat_valid) begin
                        seen_keyed <= now_keyed;
                        seen_last <= now_last;
                    end
                    known <= read_now && done_now;
                    keyed <= now_keyed;
                    last <= now_last;
                    tail_cycle <= (current_scanning && tail_now) ? tail_extra : 2'd0;
                end
            end

            always @(posedge clk) begin
                if (reset) begin
                    wide_known <= 6'd0;
                    wide_estimate <= 5'd31;
                    wide3_estimate <= 5'd31;
                end else if (beat_valid) begin
                    if (beat_first) begin
                        wide_known <= 6'd0;
                        wide_estimate <= 5'd31;
                        wide3_estimate <= 5'd31;
                    end else begin
                        wide_known <= wide_next;
                        wide_estimate <= (wide_total > 7'd31) ? 5'd31 : wide_total[4:0];
                        wide3_estimate <= (wide3_total > 7'd31) ? 5'd31 : wide3_total[4:0];
                    end
                end else if (beat_waiting && !early_stop && (beat_index == 3'd2)) begin
                    wide_estimate <= (wide_total > 7'd31) ? 5'd31 : wide_total[4:0];
                end
            end

            assign front_known = known;
            assign front_keyed = keyed;
            assign front_last = last;
            assign front_wide = wide_estimate;
            assign front_wide3 = wide3_estimate;
            assign front_tail = tail_cycle;
        end else begin : g_front_off
            assign front_known = 1'b0;
            assign front_keyed = 1'b0;
            assign front_last = 6'd0;
            assign front_wide = 5'd0;
            assign front_wide3 = 5'd0;
            assign front_tail = 2'd0;
        end
    endgenerate

    // record of this beat
    wire       cut;
    wire [2:0] message_count;
    wire       record_valid;
    wire [RECORD_BITS-1:0] record;

    assign cut = beat_last && (beat_first ? (first_ecpri || first_roe) : pending);
    assign message_count = {2'd0, reach[0]} + {2'd0, reach[1]} + {2'd0, reach[2]} + {2'd0, reach[3]};
    assign record_valid = beat_valid && (in_beat || beat_last);

    assign record = {
        !(beat_macerr || beat_oversize),
        beat_first ? first_roe : current_roe,
        current_vlan,
        beat_tag,
        beat_first ? 6'd0 : message_index,
        slot_payload[16*current_distance[1:0] +: 16],
        slot_seq,
        slot_flow,
        slot_kind,
        beat_last,
        cut,
        reach
    };

    // frame state update
    always @(posedge clk) begin
        if (reset) begin
            second_beat <= 1'b0;
            scanning <= 1'b0;
            roe_frame <= 1'b0;
            distance <= 15'd0;
            message_index <= 6'd0;
            vlan_id <= 12'd0;
        end else if (beat_valid) begin
            second_beat <= beat_first && !beat_last;
            if (beat_last) begin
                scanning <= 1'b0;
                message_index <= 6'd0;
            end else if (beat_first) begin
                scanning <= 1'b0;
                roe_frame <= 1'b0;
                distance <= 15'd1;
                message_index <= 6'd0;
            end else begin
                scanning <= pending;
                roe_frame <= current_roe;
                distance <= next_distance;
                message_index <= message_index + {3'd0, message_count};
                vlan_id <= current_vlan;
            end
        end
    end

    // last bytes of the beat for the next one
    wire tail_clk;

    thdr_clock_gate u_tail_gate (
        .clk     (clk),
        .enable  (reset || beat_valid),
        .scan_en (scan_en),
        .gclk    (tail_clk)
    );

    always @(posedge tail_clk) begin
        if (reset) begin
            tail <= 48'd0;
        end else begin
            tail <= beat_data[127:80];
        end
    end

    // record queue
    reg  [1:0] write_pointer;
    reg  [1:0] read_pointer;
    reg  [2:0] used;
    reg  [5:0] head_taken;

    wire       record_write;
    wire [3:0] write_select;
    wire [4*RECORD_BITS-1:0] records;

    assign write_select = 4'b0001 << write_pointer;

    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : entry
            wire gated_clk;
            reg  [RECORD_BITS-1:0] data;

            // every record lands in the free entry, and only the pointers tell whether it is kept
            thdr_clock_gate u_gate (
                .clk     (clk),
                .enable  (reset || (record_valid && write_select[e])),
                .scan_en (scan_en),
                .gclk    (gated_clk)
            );

            always @(posedge gated_clk) begin
                if (reset) begin
                    data <= {RECORD_BITS{1'b0}};
                end else begin
                    data <= record;
                end
            end

            assign records[RECORD_BITS*e +: RECORD_BITS] = data;
        end
    endgenerate

    // next entry of the head record, in the order messages, truncated message, frame end
    wire [RECORD_BITS-1:0] head;
    wire [5:0]  head_left;
    wire [5:0]  head_pick;
    wire        head_last;
    wire [2:0]  head_taken_count;

    assign head = records[RECORD_BITS*read_pointer +: RECORD_BITS];
    assign head_left = head[5:0] & ~head_taken;
    assign head_pick = head_left & ~(head_left - 6'd1);
    assign head_last = (head_left & ~head_pick) == 6'd0;
    assign head_taken_count = {2'd0, head_taken[0]} + {2'd0, head_taken[1]} + {2'd0, head_taken[2]} + {2'd0, head_taken[3]}
                            + {2'd0, head_taken[4]};

    // first entry of the record written now, for an empty queue. After an early
    // lookup the beat's first message has gone out, and the record starts after it.
    reg        early_out;
    wire [5:0] rest;
    wire [5:0] rest_pick;
    wire [5:0] record_pick;
    wire       record_last;
    wire       record_any;

    assign rest = {beat_last, cut, reach & ~start};
    assign rest_pick = rest & ~(rest - 6'd1);
    assign record_pick = early_out ? rest_pick : (in_beat ? {2'b00, start} : {!cut && beat_last, cut, 4'b0000});
    assign record_last = early_out ? ((rest & ~rest_pick) == 6'd0) : (in_beat ? ((reach == start) && !beat_last) : !cut);
    assign record_any = record_valid && !(early_out && (rest == 6'd0));

    // key queue output register
    reg        stored_valid;
    reg  [1:0] stored_kind;
    reg        stored_roe;
    reg [11:0] stored_vlan;
    reg [15:0] stored_flow;
    reg  [7:0] stored_seq;
    reg [15:0] stored_length;
    reg  [7:0] stored_tag;
    reg  [5:0] stored_index;
    reg        stored_good;
    reg        stored_early;

    wire       load;
    wire       from_head;
    wire       from_record;
    wire [5:0] pick;
    wire [RECORD_BITS-1:0] source;
    wire [1:0]  pick_kind;
    wire [15:0] pick_flow;
    wire [7:0]  pick_seq;

    assign load = !stored_valid || key_ready;
    assign from_head = used != 3'd0;
    assign from_record = !from_head && record_any;
    assign pick = from_head ? head_pick : record_pick;
    assign source = from_head ? head : record;

    wire [7:0]  slot_pick_kind;
    wire [63:0] slot_pick_flow;
    wire [31:0] slot_pick_seq;

    generate
        for (s = 0; s < 4; s = s + 1) begin : picked
            assign slot_pick_kind[2*s +: 2] = {2{pick[s]}} & source[KIND_AT+2*s +: 2];
            assign slot_pick_flow[16*s +: 16] = {16{pick[s]}} & source[FLOW_AT+16*s +: 16];
            assign slot_pick_seq[8*s +: 8] = {8{pick[s]}} & source[SEQ_AT+8*s +: 8];
        end
    endgenerate

    assign pick_kind = pick[5] ? FRAME_END : (pick[4] ? TRUNCATED
                     : (slot_pick_kind[1:0] | slot_pick_kind[3:2] | slot_pick_kind[5:4] | slot_pick_kind[7:6]));
    assign pick_flow = slot_pick_flow[15:0] | slot_pick_flow[31:16] | slot_pick_flow[47:32] | slot_pick_flow[63:48];
    assign pick_seq = slot_pick_seq[7:0] | slot_pick_seq[15:8] | slot_pick_seq[23:16] | slot_pick_seq[31:24];

    // a record wholly taken on arrival is not stored
    wire pop_record;

    assign record_write = record_any && !(load && from_record && record_last);
    assign pop_record = load && from_head && head_last;

    wire [2:0] used_next;

    assign used_next = used + {2'd0, record_write} - {2'd0, pop_record};

    // key_room reaches the beat bus two cycles later through the ingress's registered tready,
    // so it holds back while fewer than three records are free
    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            used <= 3'd0;
            head_taken <= 6'd0;
            key_room <= 1'b0;
        end else begin
            used <= used_next;
            key_room <= (used_next <= 3'd1);
            if (record_write) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop_record) begin
                read_pointer <= read_pointer + 2'd1;
            end
            if (load && from_head) begin
                head_taken <= head_last ? 6'd0 : (head_taken | head_pick);
            end else if (load && from_record && !record_last) begin
                head_taken <= record_pick | {2'b00, start & {4{early_out}}};
            end else if (record_write && early_out) begin
                head_taken <= {2'b00, start};
            end
        end
    end

    // a taken second beat whose first bytes are a second tag's TPID: the frame
    // has two VLAN tags, whose header steps come ahead of its sections
    always @(posedge clk) begin
        if (reset)
            two_tags <= 1'b0;
        else if (beat_valid && beat_first)
            two_tags <= 1'b0;
        else if (beat_valid && second_beat && tag_first && tag_second)
            two_tags <= 1'b1;
    end

    // Type matches that the walker reads for the frame's Ethernet and VLAN
    // steps (TPID, eCPRI and RoE at bytes 12, 16 and 20), and whether they
    // are final. Frames in flight each hold a frame buffer slot, so no more
    // than four need an entry.
    wire [2:0] first_types = {first_kept[3], first_kept[2], first_kept[0] || first_kept[1]};
    wire [2:0] second_types = {second_kept[3], second_kept[2], second_kept[0] || second_kept[1]};
    wire [2:0] third_types = {third_kept[3], third_kept[2], third_kept[0] || third_kept[1]};
    wire [2:0] none_types = {none_kept[3], none_kept[2], none_kept[0] || none_kept[1]};
    reg  [9:0] types_entry [0:3];

    always @(posedge clk) begin
        if (reset) begin
            types_entry[0] <= 10'd0;
            types_entry[1] <= 10'd0;
            types_entry[2] <= 10'd0;
            types_entry[3] <= 10'd0;
        end else if (beat_valid && beat_first) begin
            types_entry[beat_tag[1:0]] <= {beat_last, none_types, none_types, first_types};
        end else if (beat_valid && second_beat) begin
            types_entry[beat_tag[1:0]] <= {1'b1, third_types, second_types, first_types};
        end
    end

    assign frame_types = {types_entry[3], types_entry[2], types_entry[1], types_entry[0]};

    // lookup of a beat that waits at the pins. Only the beat's first message goes
    // out, into an empty queue, and the flow unit holds its context write-back until
    // the beat is taken. A beat not taken as read drops the entry and its result.
    wire early_start;

    assign early_start = beat_waiting && in_beat && !early_out && !early_stop && !from_head && load
                       && (pick_kind != TRUNCATED);
    assign early_taken = beat_valid && early_out;
    assign early_lookup = early_start;

    // a beat without a keyed message's key completes no section header of a frame's
    // first message, so the next frame's second beat is then taken at once
    wire [3:0] keyed_slots;

    assign keyed_slots = {slot_kind[7:6] == KEYED, slot_kind[5:4] == KEYED, slot_kind[3:2] == KEYED, slot_kind[1:0] == KEYED};
    assign beat_keyed = in_beat && ((reach & keyed_slots) != 4'd0);
    assign waiting_key = beat_waiting && beat_keyed;
    // A second beat taken in the cycle of a register store drops its lookup as
    // well, since the frame's types are matched with the stored values.
    assign early_drop = early_out && !beat_valid && early_stop && (!beat_taking || (second_beat && cfg_store));

    // the flow unit takes a keyed message of the newest frame
    reg  [7:0] newest_tag;
    wire [7:0] newest = (beat_valid && beat_first) ? beat_tag : newest_tag;

    always @(posedge clk) begin
        if (reset)
            newest_tag <= 8'd0;
        else if (beat_valid && beat_first)
            newest_tag <= beat_tag;
    end

    assign keyed_issue = key_valid && key_ready && (key_kind == KEYED) && (key_tag == newest);

    // A beat whose lookup is dropped waits at the pins until the stop ends and the
    // lookup goes out again, because taken earlier its messages would be looked up
    // behind the dropped one, too late for the beats after it. A beat taken in the
    // cycle of the stop keeps its lookup, except as above.
    reg relook;

    assign early_hold = early_drop || (relook && early_stop && beat_waiting);

    always @(posedge clk) begin
        if (reset)
            relook <= 1'b0;
        else
            relook <= early_hold;
    end

    always @(posedge clk) begin
        if (reset) begin
            early_out <= 1'b0;
            stored_early <= 1'b0;
        end else begin
            if (early_start) begin
                early_out <= 1'b1;
            end else if (early_taken || early_drop) begin
                early_out <= 1'b0;
            end
            if (load) begin
                stored_early <= early_start;
            end else if (early_taken || early_drop) begin
                stored_early <= 1'b0;
            end
        end
    end

    // The entry that the output register would load goes to the flow unit
    // directly while the register is empty, which saves the register's cycle
    // on a lookup. The register then loads the entry as taken and stays empty.
    wire        next_valid = (from_head || from_record || early_start) && !early_drop;
    wire [1:0]  next_kind = pick_kind;
    wire [5:0]  next_index = source[INDEX_AT +: 6] + (from_head ? {3'd0, head_taken_count} : {5'd0, early_out});
    wire        passed = !stored_valid && key_ready;

    assign key_valid = stored_valid || next_valid;
    assign key_kind = stored_valid ? stored_kind : next_kind;
    assign key_roe = stored_valid ? stored_roe : source[ROE_AT];
    assign key_vlan = stored_valid ? stored_vlan : source[VLAN_AT +: 12];
    assign key_flow = stored_valid ? stored_flow : pick_flow;
    assign key_seq = stored_valid ? stored_seq : pick_seq;
    assign key_length = stored_valid ? stored_length : source[LENGTH_AT +: 16];
    assign key_tag = stored_valid ? stored_tag : source[TAG_AT +: 8];
    assign key_index = stored_valid ? stored_index : next_index;
    assign key_good = stored_valid ? stored_good : source[GOOD_AT];
    assign key_early = stored_valid ? stored_early : early_start;

    wire key_clk;

    thdr_clock_gate u_key_gate (
        .clk     (clk),
        .enable  (reset || load || early_drop),
        .scan_en (scan_en),
        .gclk    (key_clk)
    );

    always @(posedge key_clk) begin
        if (reset) begin
            stored_valid <= 1'b0;
            stored_kind <= 2'd0;
            stored_roe <= 1'b0;
            stored_vlan <= 12'd0;
            stored_flow <= 16'd0;
            stored_seq <= 8'd0;
            stored_length <= 16'd0;
            stored_tag <= 8'd0;
            stored_index <= 6'd0;
            stored_good <= 1'b0;
        end else begin
            stored_valid <= next_valid && !passed;
            stored_kind <= next_kind;
            stored_roe <= source[ROE_AT];
            stored_vlan <= source[VLAN_AT +: 12];
            stored_flow <= pick_flow;
            stored_seq <= pick_seq;
            stored_length <= source[LENGTH_AT +: 16];
            stored_tag <= source[TAG_AT +: 8];
            stored_index <= next_index;
            stored_good <= source[GOOD_AT];
        end
    end

endmodule

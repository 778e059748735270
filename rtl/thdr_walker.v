module thdr_walker #(
    parameter SLOTS = 6
) (
    input  wire          clk,
    input  wire          reset,
    input  wire          scan_en,

    // type matches of the frames in flight, by tag
    input  wire [39:0]   frame_types,

    // aligner
    input  wire [2:0]    align_head,
    input  wire [1023:0] align_entries,
    input  wire [7:0]    align_current,
    input  wire [383:0]  align_bytes,
    input  wire [255:0]  align_window,
    input  wire [2:0]    align_valid,
    input  wire [2:0]    align_last,
    input  wire [14:0]   align_count,
    input  wire [2:0]    align_macerr,
    input  wire [2:0]    align_oversize,
    input  wire [23:0]   align_tag,
    output reg  [1:0]    walk_pop,
    output reg           walk_next_frame,
    output wire [3:0]    walk_shift,
    output wire          walk_lead_work,
    output reg  [7:0]    walk_lead_limit,
    output wire [12:0]   walk_lead_left,
    output wire [7:0]    walk_behind,
    output wire [3:0]    walk_lead_shift,
    output wire          walk_skip_lead,
    output wire [23:0]   walk_skip_word,
    output wire [3:0]    walk_skip_low,
    output wire [2:0]    walk_skip_scale,
    output wire          walk_needs_bytes,
    output wire          walk_end_wait,
    output wire          walk_ending,
    output wire          walk_at_end,
    output wire          walk_closing,
    output wire          walk_near,
    output wire          walk_wide,

    // flow result
    input  wire          result_valid,
    output reg           result_ready,
    input  wire [1:0]    result_kind,
    input  wire [7:0]    result_tag,
    input  wire [5:0]    result_index,
    input  wire          result_miss,
    input  wire          result_seqerr,
    input  wire [7:0]    result_queue,
    input  wire [127:0]  result_line0,
    input  wire [127:0]  result_line1,
    input  wire          result_line1_late,
    input  wire [127:0]  late_line1,
    input  wire [127:0]  line1_read,
    input  wire [31:0]   result_offset,

    // sections and records to the extractor
    output wire          sec_valid,
    input  wire          sec_ready,
    input  wire          sec_long,
    input  wire          sec_busy,
    output reg           sec_eof,
    output reg  [255:0]  sec_window,
    output reg  [127:0]  sec_line1,
    output reg  [3:0]    sec_count,
    output wire [127:0]  sec_fixed,
    output wire          sec_late,
    output wire          late_word_done,
    output wire [23:0]   late_word,
    input  wire          late_busy,

    // events
    output reg           ev_miss,
    output reg           ev_error
);

    localparam ST_ETH   = 4'd0;
    localparam ST_VLAN  = 4'd1;
    localparam ST_ECPRI = 4'd2;
    localparam ST_ROE   = 4'd3;
    localparam ST_APP   = 4'd4;
    localparam ST_RULE  = 4'd5;
    localparam ST_SKIP  = 4'd6;
    localparam ST_END   = 4'd7;
    localparam ST_TYPE  = 4'd8;

    integer i;
    integer k;

    // decoded walk rule
    //   22:0 and 45:23 shift one-hot of the two terms (offset_low bit minus scale plus 7),
    //   67:46 and 89:68 bit masks of the two terms, 95:90 constant, 96 round4,
    //   103:97 minimum, 104 chain enable, 112:105 chain bit one-hot, 117:113 length byte,
    //   122:118 chain byte, 123 byte+1 inside the window, 124 byte+2 inside
    function [124:0] rule_decode;
        input [41:0] rule;
        reg   [6:0]  minimum;
        reg   [4:0]  shift_a;
        reg   [4:0]  shift_b;
        reg   [21:0] mask_a;
        reg   [21:0] mask_b;
        reg   [4:0]  limit_a;
        reg   [4:0]  limit_b;
        integer n;
        begin
            limit_a = {2'd0, rule[15:13]} + {1'b0, rule[12:9]};
            limit_b = {2'd0, rule[18:16]} + {1'b0, rule[12:9]};
            minimum = (rule[32:27] > 6'd4) ? {1'b0, rule[32:27]} : 7'd4;
            shift_a = {1'b0, rule[8:5]} + 5'd7 - {2'd0, rule[15:13]};
            shift_b = {1'b0, rule[8:5]} + 5'd7 - {2'd0, rule[18:16]};
            for (n = 0; n < 22; n = n + 1) begin
                mask_a[n] = (n >= rule[15:13]) & (n < limit_a);
                mask_b[n] = rule[19] & (n >= rule[18:16]) & (n < limit_b);
            end
            rule_decode = {(rule[4:0] < 5'd30), (rule[4:0] < 5'd31), rule[38:34], rule[4:0],
                           8'd1 << rule[41:39], rule[33], minimum, rule[26], rule[25:20],
                           mask_b, mask_a, 23'd1 << shift_b, 23'd1 << shift_a};
        end
    endfunction

    // bytes a field reads, as a thermometer from byte 0
    function [31:0] need_of;
        input [4:0] position;
        input [1:0] extra;
        input       used;
        reg   [5:0] last;
        integer n;
        begin
            last = {1'b0, position} + {4'd0, extra};
            if (last > 6'd31)
                last = 6'd31;
            for (n = 0; n < 32; n = n + 1)
                need_of[n] = used & (n <= last);
        end
    endfunction


    // state
    reg  [3:0]   state;
    reg  [11:0]  offset;
    reg  [7:0]   head_beat;
    reg  [12:0]  message_end;
    reg  [6:0]   steps;
    reg  [1:0]   vlan_count;

    // message
    reg          message_concat;
    reg  [11:0]  message_next;
    reg  [5:0]   message_index;
    reg          message_roe;
    reg          message_miss;
    reg          message_seqerr;
    reg  [7:0]   message_queue;
    reg  [23:0]  message_timing;

    // frame
    reg  [7:0]   frame_tag;
    reg          frame_error;
    reg          frame_miss;
    reg          frame_seqerr;
    reg          frame_roe;
    reg          frame_other;
    reg          frame_check;
    reg  [7:0]   frame_sections;

    // program
    reg  [4:0]   prb_byte;
    reg  [3:0]   prb_lsb;
    reg  [3:0]   prb_width;
    reg  [6:0]   prb_size;
    reg  [124:0] rule_sect;
    reg  [124:0] rule_ext;
    reg  [31:0]  need_sect;
    reg  [31:0]  need_ext;

    // active rule and its byte selects
    reg          current_is_ext;
    reg  [127:0] select_len;
    reg  [127:0] select_chain;
    reg          select_ok;
    reg  [14:0]  section_prbs;

    reg  [66:0]  sec_head;

    assign sec_fixed = {sec_head[66:35], at_skip ? product[10:0] : sec_head[34:24], sec_head[23:0], 61'd0};
    assign walk_shift = offset[3:0];

    // window status
    wire [3:0] offset_low = offset[3:0];
    wire [6:0] position = {align_head, offset[3:0]};
    wire       aligned = (offset[11:4] == head_beat);
    wire [7:0] behind = offset[11:4] - head_beat;

    reg  [1:0] poppable;
    reg  [2:0] present;
    reg        last_seen;
    reg  [1:0] last_pos;
    reg  [4:0] last_count;
    reg        last_macerr;
    reg        last_oversize;
    reg  [11:0] frame_length;

    always @(*) begin
        if (align_valid[0] & ~align_last[0]) begin
            if (align_valid[1] & ~align_last[1]) begin
                if (align_valid[2] & ~align_last[2])
                    poppable = 2'd3;
                else
                    poppable = 2'd2;
            end else begin
                poppable = 2'd1;
            end
        end else begin
            poppable = 2'd0;
        end

        present[0] = align_valid[0];
        present[1] = align_valid[1] | align_last[0];
        present[2] = align_valid[2] | align_last[0] | align_last[1];

        last_seen = |align_last;
        if (align_last[0])
            last_pos = 2'd0;
        else if (align_last[1])
            last_pos = 2'd1;
        else
            last_pos = 2'd2;
        last_count = align_count[5*last_pos +: 5];
        last_macerr = align_macerr[last_pos];
        last_oversize = align_oversize[last_pos];
        frame_length = {head_beat + {6'd0, last_pos}, 4'd0} + {7'd0, last_count};
    end

    // a header may not start at or past the frame's end. an aligned walker can be
    // there only on a last head beat, and a walker still dropping beats behind a
    // last head beat is past it. a section's own end is checked as it waits.
    wire beyond_start = align_last[0] & (~aligned | ({1'b0, offset_low} >= align_count[4:0]));
    wire beyond_end = last_seen & (offset > frame_length);
    wire need_four_ok = present[0] & ((offset_low <= 4'd12) | present[1]);

    // window bytes at the offset
    function [7:0] window_byte;
        input [255:0] window;
        input integer n;
        begin
            window_byte = window[8*n +: 8];
        end
    endfunction

    // first beat of the next frame, in the same cycle as the record when it follows the last beat
    wire [1:0]   start_beat = (state == ST_END) ? last_pos + 2'd1 : 2'd0;
    wire [1:0]   start_index = (start_beat == 2'd3) ? 2'd2 : start_beat;
    wire         start_valid = (start_beat != 2'd3) & align_valid[start_index];
    wire [7:0]   start_tag = align_tag[8*start_index +: 8];
    wire [7:0]  message_type = window_byte(align_window, 1);
    wire        message_c_bit = align_window[0];
    wire [15:0] message_size = {window_byte(align_window, 2), window_byte(align_window, 3)};
    wire        keyed = (message_type == 8'd0) | (message_type == 8'd2);

    // rule step datapath
    // the terms take a registered copy of the active rule's shifts and masks,
    // which keeps the rule choice and its fan-out off the loop
    reg  [96:0]  current_path;
    wire [124:97] current_rule = current_is_ext ? rule_ext[124:97] : rule_sect[124:97];
    wire [31:0]  current_need = current_is_ext ? need_ext : need_sect;
    wire [22:0]  shift_a   = current_path[22:0];
    wire [22:0]  shift_b   = current_path[45:23];
    wire [21:0]  mask_a    = current_path[67:46];
    wire [21:0]  mask_b    = current_path[89:68];
    wire [5:0]   step_constant     = current_path[95:90];
    wire         round4    = current_path[96];
    wire [6:0]   minimum   = current_rule[103:97];
    wire         chain_en  = current_rule[104];
    wire [7:0]   chain_hot = current_rule[112:105];
    wire         keep1     = current_rule[123];
    wire         keep2     = current_rule[124];

    reg  [7:0]  length_b0;
    reg  [7:0]  length_b1;
    reg  [7:0]  length_b2;
    reg  [7:0]  chain_byte;

    // byte selects, one entry at a time, then only entries of the walker's frame
    wire [127:0] select_len1 = {select_len[126:0], select_len[127]};
    wire [127:0] select_len2 = {select_len[125:0], select_len[127:126]};
    reg  [7:0]   part_length0;
    reg  [7:0]   part_length1;
    reg  [7:0]   part_length2;
    reg  [7:0]   part_chain;

    always @(*) begin
        length_b0 = 8'd0;
        length_b1 = 8'd0;
        length_b2 = 8'd0;
        chain_byte = 8'd0;
        for (i = 0; i < 8; i = i + 1) begin
            part_length0 = 8'd0;
            part_length1 = 8'd0;
            part_length2 = 8'd0;
            part_chain = 8'd0;
            for (k = 16 * i; k < 16 * i + 16; k = k + 1) begin
                part_length0 = part_length0 | (align_entries[8*k +: 8] & {8{select_len[k]}});
                part_length1 = part_length1 | (align_entries[8*k +: 8] & {8{select_len1[k]}});
                part_length2 = part_length2 | (align_entries[8*k +: 8] & {8{select_len2[k]}});
                part_chain = part_chain | (align_entries[8*k +: 8] & {8{select_chain[k]}});
            end
            length_b0 = length_b0 | (part_length0 & {8{align_current[i]}});
            length_b1 = length_b1 | (part_length1 & {8{align_current[i]}});
            length_b2 = length_b2 | (part_length2 & {8{align_current[i]}});
            chain_byte = chain_byte | (part_chain & {8{align_current[i]}});
        end
    end

    // both terms of the advance in one shift each. bit m of a term is bit
    // m + offset_low bit - scale of the length word, inside the term's mask
    wire [52:0] length_word = {22'd0, length_b0, length_b1 & {8{keep1}}, length_b2 & {8{keep2}}, 7'd0};
    wire        chain = chain_en & |(chain_byte & chain_hot);

    reg  [21:0] term_a;
    reg  [21:0] term_b;

    always @(*) begin
        for (i = 0; i < 22; i = i + 1) begin
            term_a[i] = |(shift_a & length_word[i +: 23]) & mask_a[i];
            term_b[i] = |(shift_b & length_word[i +: 23]) & mask_b[i];
        end
    end

    // the sum starts from the offset's low bits, so its upper bits are the window advance
    wire [1:0]  low_sum = term_a[1:0] + term_b[1:0] + step_constant[1:0];
    wire [1:0]  pad = round4 ? (2'd0 - low_sum) : 2'd0;
    wire [12:0] rule_reach = {9'd0, offset_low} + term_a[12:0] + term_b[12:0] + {7'd0, step_constant} + {11'd0, pad};
    // the message end from the current beat, ready before the sum. the end is
    // held at 4,095 at most, so that no offset wraps.
    wire [12:0] end_from_beat = message_end - {1'b0, offset[11:4], 4'd0};

    // the bound checks sum the terms again, each in a tree of its own beside the reach
    wire        terms_big = (term_a[21:13] != 9'd0) | (term_b[21:13] != 9'd0);
    wire [15:0] past_left = {3'd0, end_from_beat} - {12'd0, offset_low} - {3'd0, term_a[12:0]}
                          - {3'd0, term_b[12:0]} - {10'd0, step_constant} - {14'd0, pad};
    wire [14:0] advance = {2'd0, term_a[12:0]} + {2'd0, term_b[12:0]} + {9'd0, step_constant} + {13'd0, pad};
    wire        rule_past = terms_big | past_left[15];
    wire        rule_at_end = ~terms_big & (past_left == 16'd0);
    wire        rule_short = ~terms_big & (advance < {8'd0, minimum});
    wire [11:0] rule_offset = {offset[11:4], 4'd0} + rule_reach[11:0];
    wire [8:0]  rule_delta = rule_reach[12:4];
    wire [1:0]  rule_pop = (rule_delta >= {7'd0, poppable}) ? poppable : rule_delta[1:0];
    wire        rule_fail = rule_short | rule_past;
    // a section of no PRBs needs no skip cycle
    wire [14:0] step_prbs = current_is_ext ? section_prbs : prb_field;
    wire        skip_follows = (prb_size != 7'd0) & (step_prbs != 15'd0);
    wire [3:0]  rule_quiet = skip_follows ? ST_SKIP : ST_RULE;
    wire [3:0]  rule_done = message_concat ? ST_ECPRI : ST_END;
    wire        concat_end = message_concat & rule_at_end & ~skip_follows & ~chain;
    // the step that ends the frame's last message drops every beat up to the
    // last, so that the record and the next frame's start need no cycle of their own
    wire        frame_done = ~message_concat & rule_at_end & ~skip_follows & ~chain & ~rule_fail;
    wire [3:0]  rule_state = rule_fail ? ST_END :
                             chain ? ST_RULE :
                             (rule_at_end & ~skip_follows) ? rule_done : rule_quiet;

    // next byte selects, from the head entry and the reach
    wire [6:0]  base_length_sect = {align_head, 4'd0} + {2'd0, rule_sect[117:113]};
    wire [6:0]  base_length_ext = {align_head, 4'd0} + {2'd0, rule_ext[117:113]};
    wire [6:0]  base_chain_sect = {align_head, 4'd0} + {2'd0, rule_sect[122:118]};
    wire [6:0]  base_chain_ext = {align_head, 4'd0} + {2'd0, rule_ext[122:118]};

    wire [6:0]  rule_length_next = chain ? base_length_ext + rule_reach[6:0] : base_length_sect + rule_reach[6:0];
    wire [6:0]  rule_chain_next = chain ? base_chain_ext + rule_reach[6:0] : base_chain_sect + rule_reach[6:0];

    // rule need check
    wire needs1 = current_need[5'd16 - {1'b0, offset_low}];
    wire needs2 = (offset_low != 4'd0) & current_need[5'd0 - {1'b0, offset_low}];
    wire rule_need_ok = present[0] & (~needs1 | present[1]) & (~needs2 | present[2]);

    // program of the result
    wire [124:0] new_sect = rule_decode(result_line0[57:16]);
    wire [124:0] new_ext = rule_decode(result_line0[99:58]);
    wire [5:0]   app_adv = result_line0[10:5];
    wire [4:0]   timing_byte = result_line0[15:11];
    wire         two_line = result_line0[0];
    wire [3:0]   field_count = ~two_line ? 4'd0 : (result_line0[4:1] > 4'd9) ? 4'd9 : result_line0[4:1];

    reg  [31:0]  new_need_sect;
    reg  [31:0]  line1_need;
    reg          line1_wait;
    reg  [3:0]   line1_count;
    // a late line 1 is read at the program macros' outputs, so that its fields'
    // bytes are in the need from the application step on
    wire [127:0] line1_source = result_line1_late ? line1_read : result_line1;
    wire [31:0]  new_need_ext = need_of(result_line0[62:58], 2'd2 - {1'b0, result_line0[66]}, result_line0[70:67] != 4'd0)
                              | need_of(result_line0[96:92], 2'd0, result_line0[91])
                              | 32'd1;

    always @(*) begin
        new_need_sect = need_of(result_line0[20:16], 2'd2 - {1'b0, result_line0[24]}, result_line0[28:25] != 4'd0)
                      | need_of(result_line0[54:50], 2'd0, result_line0[49])
                      | need_of(result_line0[104:100], 2'd2 - {1'b0, result_line0[108]},
                                (result_line0[112:109] != 4'd0) & (result_line0[119:113] != 7'd0))
                      | 32'd1;
        line1_need = 32'd0;
        for (i = 0; i < 9; i = i + 1) begin
            if (i < field_count)
                line1_need = line1_need | need_of(line1_source[13*i +: 5], 2'd2 - {1'b0, line1_source[13*i+8]},
                                                  line1_source[13*i+9 +: 4] != 4'd0);
        end
    end

    // bytes of lead that keep a beat's sections within the latency. a beat can
    // complete n headers of the smallest advance m, which cost (n - 1) * passes
    // cycles after the first, so the headers ahead may cost 11 - that, at m
    // bytes for passes plus a skip cycle each. A two-pass section's second
    // extractor cycle lies outside the fixed part, so the last header's second
    // pass takes one more cycle from the 11.
    wire [6:0]  lead_min_sect = new_sect[103:97];
    wire [6:0]  lead_min_ext = new_ext[103:97];
    wire [6:0]  lead_min = (new_sect[104] & (lead_min_ext < lead_min_sect)) ? lead_min_ext : lead_min_sect;
    wire [1:0]  lead_passes = ((SLOTS < 9) & (field_count > SLOTS)) ? 2'd2 : 2'd1;
    wire        lead_skips = (result_line0[119:113] != 7'd0);
    wire [2:0]  lead_headers = (lead_min < 7'd6) ? 3'd4 : (lead_min < 7'd8) ? 3'd3 : (lead_min < 7'd16) ? 3'd2 : 3'd1;
    wire [3:0]  lead_cost = ({1'b0, lead_headers} - 4'd1) * {2'd0, lead_passes};
    wire [3:0]  lead_cycles = 4'd11 - lead_cost - {2'd0, lead_passes - 2'd1};
    wire [10:0] lead_bytes = {7'd0, lead_cycles} * {4'd0, lead_min};
    wire [1:0]  lead_divisor = lead_passes + {1'b0, lead_skips};
    wire [10:0] lead_share = (lead_divisor == 2'd1) ? lead_bytes :
                             (lead_divisor == 2'd2) ? {1'b0, lead_bytes[10:1]} :
                             ({1'b0, lead_bytes[10:1]} + {3'd0, lead_bytes[10:3]} + {5'd0, lead_bytes[10:5]}) >> 1;
    wire [7:0]  lead_limit_next = (lead_share > 11'd255) ? 8'd255 : lead_share[7:0];

    // The application header steps without its timing word. A word byte whose
    // beat has not arrived is caught later as its beat passes the window, and
    // the message's sections wait for it at the extractor's input.
    // the word's last byte needs the next beat from the first threshold on
    // and the beat after from the second. both thresholds come from the offset alone
    wire [5:0]  need1_from = (offset_low >= 4'd14) ? 6'd0 : 6'd14 - {2'd0, offset_low};
    wire [5:0]  need2_from = 6'd30 - {2'd0, offset_low};
    wire        app_needs1 = ~message_roe & ({1'b0, timing_byte} >= need1_from);
    wire        app_needs2 = ~message_roe & ({1'b0, timing_byte} >= need2_from) & (offset_low != 4'd0);
    wire        app_word_ok = (~app_needs1 | present[1]) & (~app_needs2 | present[2]);
    reg  [2:0]  app_missing;
    reg  [5:0]  app_timing_at;

    always @(*) begin
        for (i = 0; i < 3; i = i + 1) begin
            app_timing_at = {2'd0, offset_low} + {1'b0, timing_byte} + i[5:0];
            app_missing[i] = ~message_roe & ({1'b0, timing_byte} + i[5:0] <= 6'd31)
                           & ~present[app_timing_at[5:4]];
        end
    end

    wire [12:0] message_left = message_end - {1'b0, offset};
    wire        message_at_end = (message_left == 13'd0);
    wire        app_past = ({7'd0, app_adv} > message_left);
    wire        app_at_end = ({7'd0, app_adv} == message_left);
    wire        app_carry = ({1'b0, offset_low} + {1'b0, app_adv[3:0]}) > 5'd15;
    wire [2:0]  app_delta = {1'b0, app_adv[5:4]} + {2'd0, app_carry};
    wire [1:0]  app_pop = (app_delta >= {1'b0, poppable}) ? poppable : app_delta[1:0];
    // without the whole word the step waits for the beat that it lands in, so
    // that the lead rules never see a walker in its sections with no bytes there
    wire        app_lands = (app_delta == 3'd0) | ((app_delta == 3'd1) & present[1])
                          | ((app_delta == 3'd2) & present[2]);
    wire        app_ready = present[0] & (app_word_ok | app_lands);

    // timing word straight from the head bytes, past byte 31 of the header it reads 0.
    // while word bytes are missing the same shifter reads the window at the first of them
    reg          timing_wait;
    reg  [2:0]   timing_missing;
    reg  [11:0]  timing_start;
    wire [1:0]   timing_first = timing_missing[0] ? 2'd0 : timing_missing[1] ? 2'd1 : 2'd2;
    wire [11:0]  timing_base = {timing_start[11:4] - head_beat, timing_start[3:0]};
    wire [11:0]  timing_rel = timing_base + {10'd0, timing_first};
    // while a section waits for its word the shifter reads that word, also with
    // the walker at the next message's application header
    wire [5:0]   timing_position = ((state == ST_APP) & ~timing_wait) ? {2'd0, offset_low} + {1'b0, timing_byte} : timing_rel[5:0];
    wire [407:0] timing_bytes = {24'd0, align_bytes} >> {timing_position, 3'd0};
    wire [23:0]  timing_word = {timing_bytes[7:0],
                                timing_bytes[15:8] & {8{timing_byte != 5'd31}},
                                timing_bytes[23:16] & {8{timing_byte < 5'd30}}};

    // a missing byte is seen once its beat is in the window, or once the
    // frame's last beat is and the byte lies past it
    reg  [2:0]   timing_seen;
    reg  [23:0]  timing_merged;
    reg  [11:0]  timing_byte_rel;
    reg  [1:0]   timing_shift;

    always @(*) begin
        timing_merged = message_timing;
        for (i = 0; i < 3; i = i + 1) begin
            timing_byte_rel = timing_base + i[11:0];
            timing_seen[i] = timing_wait & timing_missing[i]
                           & ((timing_byte_rel < 12'd48) ? present[timing_byte_rel[5:4]] : last_seen);
            timing_shift = i[1:0] - timing_first;
            if (timing_seen[i])
                timing_merged[23 - 8*i -: 8] = timing_bytes[8*timing_shift +: 8];
        end
    end
    wire         timing_done = (timing_seen == timing_missing);

    // result order
    wire [7:0] tag_delta = result_tag - frame_tag;
    wire       same_frame = (tag_delta == 8'd0);
    wire       result_match = same_frame & (result_index == message_index);
    // message indexes wrap in a frame of more than 64 messages, and the queue
    // holds results of a few messages at most, so they compare by distance
    wire [5:0] index_delta = result_index - message_index;
    wire       result_newer = same_frame ? ((index_delta != 6'd0) & ~index_delta[5]) : ~tag_delta[7];
    wire       result_older = same_frame ? index_delta[5] : tag_delta[7];

    // PRB count from the head bytes at the section's start
    wire [5:0]   prb_position = {2'd0, offset_low} + {1'b0, prb_byte};
    wire [407:0] prb_bytes = {24'd0, align_bytes} >> {prb_position, 3'd0};
    wire [23:0]  prb_word = {prb_bytes[7:0],
                             prb_bytes[15:8] & {8{prb_byte != 5'd31}},
                             prb_bytes[23:16] & {8{prb_byte < 5'd30}}};
    wire [23:0]  prb_shifted = prb_word >> prb_lsb;
    reg  [14:0]  prb_field;

    always @(*) begin
        for (i = 0; i < 15; i = i + 1)
            prb_field[i] = prb_shifted[i] & (i < prb_width);
    end

    // payload skip
    // only products below 4,096 bytes count. when the bit lengths of the PRB
    // count and the PRB size add up to 13 or less the product fits 13 bits,
    // and above that it is at least 4,096.
    reg  [12:0] partial [0:6];
    reg  [12:0] product;
    reg  [3:0]  prb_count_bits;
    reg  [2:0]  prb_size_bits;
    wire        product_big = ({1'b0, prb_count_bits} + {2'd0, prb_size_bits} > 5'd13) | product[12];

    always @(*) begin
        for (i = 0; i < 7; i = i + 1)
            partial[i] = prb_size[i] ? (section_prbs[12:0] << i) : 13'd0;
        product = (partial[0] + partial[1]) + (partial[2] + partial[3]) + (partial[4] + partial[5] + partial[6]);
        prb_count_bits = 4'd0;
        for (i = 0; i < 15; i = i + 1)
            if (section_prbs[i])
                prb_count_bits = i[3:0] + 4'd1;
        prb_size_bits = 3'd0;
        for (i = 0; i < 7; i = i + 1)
            if (prb_size[i])
                prb_size_bits = i[2:0] + 3'd1;
    end

    // the bytes left after the skip, summed in one tree with the partial products
    wire [13:0] skip_left = {1'b0, message_end} - {2'd0, offset} - {1'b0, partial[0]} - {1'b0, partial[1]}
                          - {1'b0, partial[2]} - {1'b0, partial[3]} - {1'b0, partial[4]} - {1'b0, partial[5]}
                          - {1'b0, partial[6]};
    wire        skip_past = product_big | skip_left[13];
    wire        skip_at_end = (skip_left == 14'd0);

    // the skip cycle drops the beats that the skip passes and aims the next
    // section's selects, so that section is stepped in the following cycle
    wire [13:0] skip_reach = {10'd0, offset_low} + {1'b0, product};
    wire [9:0]  skip_delta = skip_reach[13:4];
    wire [1:0]  skip_pop = (skip_delta >= {8'd0, poppable}) ? poppable : skip_delta[1:0];
    wire [6:0]  skip_length_next = base_length_sect + skip_reach[6:0];
    wire [6:0]  skip_chain_next = base_chain_sect + skip_reach[6:0];

    // whole-message skip and the next message's start
    wire [16:0] ecpri_message_end = {5'd0, offset} + {1'b0, message_size} + 17'd4;
    wire [16:0] roe_message_end = {5'd0, offset} + {1'b0, message_size} + 17'd8;
    wire [16:0] padded_end = {5'd0, offset} + ({1'b0, message_size} + 17'd7 & 17'h1fffc);
    wire [16:0] skip_whole_end = message_c_bit ? padded_end : ecpri_message_end;
    wire        skip_whole_past = (skip_whole_end[16:12] != 5'd0);
    wire [7:0]  skip_whole_delta = skip_whole_end[11:4] - offset[11:4];
    wire [1:0]  skip_whole_pop = (skip_whole_delta >= {6'd0, poppable}) ? poppable : skip_whole_delta[1:0];

    // A section with a payload issues at its last header step, and the skip in the
    // next cycle withdraws it when the payload passes the message end, so the
    // extractor takes it one cycle earlier. The skip also fills in its length.
    reg  sec_pending;
    wire at_skip = (state == ST_SKIP);

    // A section also waits until the beat that holds the last byte of its
    // header and extensions has arrived, and is withdrawn with the walk error
    // when the frame ends before that byte. The step may have gone ahead of
    // the window, since a header can be longer than it.
    reg  [11:0] sec_end;
    reg         sec_sure;
    wire [11:0] sec_last = sec_end - 12'd1;
    wire [8:0]  sec_beat = {1'b0, sec_last[11:4]} - {1'b0, head_beat};
    wire [3:0]  sec_byte = sec_last[3:0];
    wire [2:0]  sec_at = {sec_beat == 9'd2, sec_beat == 9'd1, sec_beat == 9'd0};
    wire        sec_far = ~sec_beat[8] & (sec_beat[7:0] > 8'd2);
    wire [2:0]  frame_valid = align_valid & {~align_last[1] & ~align_last[0], ~align_last[0], 1'b1};
    wire [2:0]  frame_last = align_last & frame_valid;
    wire [2:0]  byte_kept = {{1'b0, sec_byte} < align_count[14:10], {1'b0, sec_byte} < align_count[9:5], {1'b0, sec_byte} < align_count[4:0]};
    wire [2:0]  last_before = {align_last[1] | align_last[0], align_last[0], 1'b0};
    wire        sec_covered = sec_beat[8] | |(sec_at & frame_valid & (~frame_last | byte_kept));
    wire        sec_past = |(sec_at & (last_before | (frame_last & ~byte_kept))) | (sec_far & last_seen);
    wire        sec_open = sec_pending & ~sec_eof & ~sec_sure;
    wire        timing_hold;
    wire        word_block;
    wire        word_wait;
    wire        sec_wait = (sec_open & ~sec_covered) | timing_hold;
    wire        sec_cut = sec_open & sec_past;

    wire withdraw = (at_skip & skip_past) | sec_cut;
    wire out_free = ~sec_pending | (sec_ready & ~sec_wait & ~sec_cut);

    // the window and program registers wait for the extractor's second pass
    wire sec_keep = (sec_pending & sec_ready & sec_long) | sec_busy;
    wire line_free = out_free & ~sec_keep;

    assign sec_valid = sec_pending & ~withdraw & ~sec_wait;
    wire section_taken = sec_valid & sec_ready & ~sec_eof;
    wire [1:0] behind_pop = (behind >= {6'd0, poppable}) ? poppable : behind[1:0];
    wire [1:0] fixed_delta_vlan = ({1'b0, offset_low} + 5'd4 >= 5'd16) ? 2'd1 : 2'd0;
    wire [1:0] fixed_delta_msg = ({1'b0, offset_low} + 5'd8 >= 5'd16) ? 2'd1 : 2'd0;

    // control
    reg         do_step;
    wire        rule_step;
    reg  [1:0]  step_pop;
    reg         take_result;
    reg         load_program;
    reg         capture;
    reg         emit;
    reg         emit_eof;
    reg         fail;
    reg         end_message;
    reg         skip_last;
    reg  [3:0]  state_next;
    reg  [11:0] offset_next;
    reg  [12:0] message_end_next;
    reg         aim;
    reg         frame_start;

    // The frame's types as the key scanner matched them: TPID, eCPRI and RoE
    // at bytes 12, 16 and 20. They are final once the frame's second beat is
    // taken. A walker that starts the frame before then waits at byte 14,
    // and steps the tag or message header there in the cycle that they are.
    wire [9:0] start_types = frame_types[10*start_tag[1:0] +: 10];
    wire [9:0] walk_types = frame_types[10*frame_tag[1:0] +: 10];
    wire       at_type = (state == ST_TYPE);
    wire [1:0] vlan_now = at_type ? 2'd1 : vlan_count;
    wire [2:0] tag_types = (vlan_now == 2'd2) ? walk_types[8:6] : walk_types[5:3];
    wire [2:0] eth_types = at_type ? walk_types[2:0] : start_types[2:0];
    wire       eth_known = (frame_start & start_types[9]) | (at_type & walk_types[9]);
    wire is_tpid = eth_types[0];
    wire eth_ecpri = eth_types[1];
    wire eth_roe = eth_types[2];
    wire [3:0] type_state = is_tpid ? ST_VLAN : eth_ecpri ? ST_ECPRI : eth_roe ? ST_ROE : ST_END;
    wire       type_step = at_type & walk_types[9] & (type_state != ST_END);
    wire [3:0] walk_state = type_step ? type_state : state;
    wire is_tpid_tag = tag_types[0];
    wire tag_ecpri = tag_types[1];
    wire tag_is_roe = tag_types[2];
    wire start_roe = ~is_tpid & ~eth_ecpri & eth_roe;
    wire start_other = ~is_tpid & ~eth_ecpri & ~eth_roe;
    wire tag_roe = ~is_tpid_tag & ~tag_ecpri & tag_is_roe;
    wire tag_other = is_tpid_tag ? (vlan_now == 2'd2) : (~tag_ecpri & ~tag_is_roe);

    always @(*) begin
        do_step = 1'b0;
        step_pop = 2'd0;
        take_result = 1'b0;
        load_program = 1'b0;
        capture = 1'b0;
        emit = 1'b0;
        emit_eof = 1'b0;
        fail = 1'b0;
        end_message = 1'b0;
        skip_last = 1'b0;
        aim = 1'b0;
        frame_start = 1'b0;
        state_next = state;
        offset_next = offset;
        message_end_next = message_end;
        result_ready = 1'b0;

        case (walk_state)
            ST_ETH: begin
                frame_start = start_valid;
            end

            ST_TYPE: begin
                if (walk_types[9])
                    state_next = ST_END;
            end

            ST_VLAN: begin
                if (beyond_start) begin
                    fail = 1'b1;
                end else if (aligned & need_four_ok) begin
                    do_step = 1'b1;
                    step_pop = (poppable == 2'd0) ? 2'd0 : fixed_delta_vlan;
                    offset_next = offset + 12'd4;
                    if (is_tpid_tag)
                        state_next = (vlan_now == 2'd2) ? ST_END : ST_VLAN;
                    else if (tag_ecpri)
                        state_next = ST_ECPRI;
                    else if (tag_is_roe)
                        state_next = ST_ROE;
                    else
                        state_next = ST_END;
                end
            end

            ST_ECPRI: begin
                if (beyond_start) begin
                    fail = 1'b1;
                end else if (aligned & need_four_ok) begin
                    if (keyed & (message_size < 16'd4)) begin
                        fail = 1'b1;
                    end else if (keyed) begin
                        do_step = 1'b1;
                        step_pop = (poppable == 2'd0) ? 2'd0 : fixed_delta_msg;
                        offset_next = offset + 12'd8;
                        message_end_next = (ecpri_message_end[16:12] != 5'd0) ? 13'hfff : ecpri_message_end[12:0];
                        state_next = ST_APP;
                    end else if (skip_whole_past) begin
                        fail = 1'b1;
                    end else begin
                        do_step = 1'b1;
                        step_pop = skip_whole_pop;
                        offset_next = skip_whole_end[11:0];
                        state_next = message_c_bit ? ST_ECPRI : ST_END;
                        skip_last = ~message_c_bit;
                    end
                end
            end

            ST_ROE: begin
                if (beyond_start) begin
                    fail = 1'b1;
                end else if (aligned & need_four_ok) begin
                    do_step = 1'b1;
                    step_pop = (poppable == 2'd0) ? 2'd0 : fixed_delta_msg;
                    offset_next = offset + 12'd8;
                    message_end_next = (roe_message_end[16:12] != 5'd0) ? 13'hfff : roe_message_end[12:0];
                    state_next = ST_APP;
                end
            end

            // a message cut right after its key takes its flow result before the walk
            // error, so that the record and the counters keep its miss and sequence error
            ST_APP: begin
                if (result_valid) begin
                    if (result_match) begin
                        if (result_kind != 2'd0) begin
                            result_ready = 1'b1;
                            fail = 1'b1;
                        end else if (message_at_end) begin
                            result_ready = 1'b1;
                            take_result = 1'b1;
                            end_message = 1'b1;
                        end else if (beyond_start) begin
                            result_ready = 1'b1;
                            take_result = 1'b1;
                            fail = 1'b1;
                        end else if (steps[6]) begin
                            result_ready = 1'b1;
                            fail = 1'b1;
                        end else if (aligned & app_ready & line_free & ~word_block) begin
                            result_ready = 1'b1;
                            take_result = 1'b1;
                            load_program = 1'b1;
                            do_step = 1'b1;
                            step_pop = app_pop;
                            offset_next = offset + {6'd0, app_adv};
                            if (app_past)
                                fail = 1'b1;
                            else if (app_at_end)
                                end_message = 1'b1;
                            else
                                state_next = ST_RULE;
                        end
                    end else if (result_newer) begin
                        fail = 1'b1;
                    end else begin
                        result_ready = 1'b1;
                    end
                end
            end

            ST_RULE: begin
                if (beyond_start | steps[6]) begin
                    fail = 1'b1;
                end else if (~select_ok) begin
                    aim = ({6'd0, behind_pop} == behind);
                end else if (rule_need_ok & (current_is_ext | line_free)) begin
                    do_step = 1'b1;
                    step_pop = frame_done ? poppable : rule_pop;
                    capture = ~current_is_ext;
                    offset_next = concat_end ? message_next : rule_offset;
                    fail = rule_fail;
                    emit = ~rule_fail & ~chain;
                    end_message = ~rule_fail & ~chain & ~skip_follows & rule_at_end;
                end
            end

            ST_SKIP: begin
                offset_next = offset + product[11:0];
                fail = skip_past;
                if (skip_at_end)
                    end_message = 1'b1;
                else
                    state_next = ST_RULE;
            end

            default: begin
                if (last_seen & out_free) begin
                    emit_eof = 1'b1;
                    frame_start = start_valid;
                    state_next = ST_ETH;
                    offset_next = 12'd0;
                end
            end
        endcase

        if (frame_start) begin
            offset_next = 12'd14;
            state_next = start_types[9] ? type_state : ST_TYPE;
        end

        // results of messages already passed, the unkeyed ones skipped in their
        // header step, and at the frame's end those of messages after a walk
        // error, leave the queue at once so that the key queue never fills
        if ((state != ST_APP) & result_valid & (result_older | ((state == ST_END) & same_frame)))
            result_ready = 1'b1;

        if (end_message) begin
            state_next = message_concat ? ST_ECPRI : ST_END;
            if (message_concat & (state != ST_RULE))
                offset_next = message_next;
        end

        if (sec_cut)
            fail = 1'b1;

        if (fail)
            state_next = ST_END;

        // a rule step's next state takes the sum's outcomes in one final choice
        if ((state == ST_RULE) & do_step)
            state_next = rule_state;

        if (state == ST_END)
            walk_pop = emit_eof ? last_pos + 2'd1 : poppable;
        else if (at_skip)
            walk_pop = (skip_at_end & ~message_concat & ~skip_past) ? poppable : skip_pop;
        else if (do_step)
            walk_pop = step_pop;
        else
            walk_pop = behind_pop;
        walk_next_frame = emit_eof;
    end

    // a walker that waits for bytes gets the next beat
    reg starved;

    always @(*) begin
        case (state)
            ST_TYPE, ST_VLAN, ST_ECPRI, ST_ROE: starved = ~need_four_ok;
            ST_APP: starved = ~app_ready;
            ST_RULE: starved = ~rule_need_ok;
            default: starved = 1'b0;
        endcase
    end

    // lead figures for the aligner
    assign walk_lead_work = (state == ST_RULE) | (state == ST_SKIP);

    // A section step passes the aligner its PRB count as read in the step,
    // still at its bit place in the word, so that the bytes from the
    // section's start plus its payload are priced a cycle before the skip.
    // The section's own advance of at least one minimum advance is left out
    // of that origin, and a program with a payload rule prices it at two
    // cycles or more, which pays for the earlier grant. The PRB size counts
    // only its highest bit, so the payload is never overstated.
    reg [23:0] field_mask;
    reg [2:0]  size_scale;

    always @(*) begin
        for (i = 0; i < 24; i = i + 1)
            field_mask[i] = (i >= prb_lsb) & (i < prb_lsb + prb_width) & (i < prb_lsb + 15);
        size_scale = 3'd0;
        for (i = 0; i < 7; i = i + 1)
            if (prb_size[i])
                size_scale = i[2:0];
    end

    assign walk_skip_lead = rule_step & ~current_is_ext & (prb_size != 7'd0);
    assign walk_skip_word = prb_word & field_mask;
    assign walk_skip_low = prb_lsb;
    assign walk_skip_scale = size_scale;

    // the lead is counted from the end of a payload skip once its length is known
    wire [11:0] lead_offset = at_skip ? offset + product[11:0] : offset;
    assign walk_lead_left = message_end - {1'b0, lead_offset};
    assign walk_behind = lead_offset[11:4] - head_beat;
    assign walk_lead_shift = lead_offset[3:0];
    assign walk_needs_bytes = (aligned & starved) | (word_wait & ~timing_done);
    assign walk_end_wait = (state == ST_END) & ~last_seen;

    // steps left in the frame, bounded by the message end and the rule's
    // minimum advance, for the lead on the next frame's beats
    // at the application header the registered rule is still the last
    // message's, so the figures there take the incoming program's smallest
    // advance, and none before its result
    wire       app_known = (state == ST_APP) & result_valid & result_match & (result_kind == 2'd0);
    wire [6:0] near_minimum = (state == ST_APP) ? lead_min : minimum;
    wire       near_payload = (state == ST_APP) ? (result_line0[119:113] != 7'd0) : (prb_size != 7'd0);
    wire [8:0] minimum3 = {1'b0, near_minimum, 1'b0} + {2'd0, near_minimum};
    wire       rule_ready = (state == ST_RULE) & select_ok & ~message_concat;
    wire       skip_ending = (state == ST_SKIP) & skip_at_end & ~message_concat;

    assign walk_ending = (state == ST_END) | skip_ending | (rule_ready & (message_left <= {6'd0, minimum}));
    assign walk_at_end = (state == ST_END);
    wire       app_last = app_known & ~message_concat;
    wire       header_last = (walk_state == ST_ECPRI) & aligned & ~message_c_bit & keyed;
    wire [16:0] header_left = {1'b0, message_size} - 17'd4;
    assign walk_closing = walk_ending | ((rule_ready | app_last) & (message_left <= {4'd0, minimum3}))
                        | (header_last & ~header_left[16] & (header_left[15:0] <= {7'd0, minimum3}));

    // about eight cycles left in the frame: eight minimum advances of the rule,
    // four where the program has a payload rule, and for a last message whose
    // program is not yet known, 8 bytes after its common header
    wire [9:0] near_bytes = near_payload ? {1'b0, near_minimum, 2'd0} : {near_minimum, 3'd0};

    assign walk_near = walk_closing | ((rule_ready | app_last) & (message_left <= {3'd0, near_bytes}))
                     | (header_last & ~header_left[16] & (header_left[15:0] <= 16'd8));

    // the walker's message may hold sections of two extractor cycles, which
    // the counts above price at one: its program names more fields than
    // slots, or is not yet known
    generate
        if (SLOTS < 9) begin : g_wide
            wire one_pass_left = (state == ST_END) | (walk_lead_work & (sec_count <= SLOTS))
                               | (app_known & (field_count <= SLOTS));
            assign walk_wide = ~one_pass_left;
        end else begin : g_narrow_off
            assign walk_wide = 1'b0;
        end
    endgenerate

    // With fewer slots a section goes to the extractor before its timing word
    // is whole and takes the word at the descriptor FIFO's output, so that the
    // word's beat does not also wait for the second extractor cycles of the
    // sections ahead of it. The FIFO holds one such word, so the next
    // message's late sections wait until the last of them has left, and its
    // application header until the word is whole.
    generate
        if (SLOTS < 9) begin : g_late
            assign timing_hold = sec_pending & ~sec_eof & timing_wait & late_busy;
            assign word_block = timing_wait & (state == ST_APP);
            assign word_wait = word_block;
            assign sec_late = timing_wait & ~sec_eof;
            assign late_word_done = timing_wait & timing_done;
            assign late_word = timing_merged;
        end else begin : g_late_off
            assign timing_hold = sec_pending & ~sec_eof & timing_wait;
            assign word_block = 1'b0;
            assign word_wait = timing_hold;
            assign sec_late = 1'b0;
            assign late_word_done = 1'b0;
            assign late_word = 24'd0;
        end
    endgenerate

    // the same condition as the rule state's step, apart from the other
    // states' decisions, since it enables the select bank's clock gate
    assign rule_step = (state == ST_RULE) & ~beyond_start & ~steps[6] & select_ok
                     & rule_need_ok & (current_is_ext | line_free);

    // head beat after each possible pop, chosen late by the pop
    wire [31:0] head_next = {head_beat + 8'd3, head_beat + 8'd2, head_beat + 8'd1, head_beat};

    // registers
    wire [6:0] app_length_at = {1'b0, app_adv} + {2'd0, result_line0[20:16]};
    wire [6:0] app_chain_at = {1'b0, app_adv} + {2'd0, result_line0[54:50]};
    wire [6:0] app_select_len = position + app_length_at;
    wire [6:0] app_select_chain = position + app_chain_at;
    // the selects are aimed in the cycle that drops the last passed beat
    wire [2:0] aim_head = align_head + {1'b0, behind_pop};
    wire [6:0] aim_position = {aim_head, offset_low};
    wire [6:0] aim_select_len = aim_position + {2'd0, current_rule[117:113]};
    wire [6:0] aim_select_chain = aim_position + {2'd0, current_rule[122:118]};
    // the program, the active rule and the byte selects load in every cycle at the
    // application header, so that the result's checks stay off their enables. they
    // are read only after the step that takes the result.
    wire       at_app = (state == ST_APP);
    wire       select_load = at_app | aim | rule_step | at_skip;
    wire [6:0] select_len_next = at_app ? app_select_len : aim ? aim_select_len :
                                 at_skip ? skip_length_next : rule_length_next;
    wire [6:0] select_chain_next = at_app ? app_select_chain : aim ? aim_select_chain :
                                   at_skip ? skip_chain_next : rule_chain_next;

    always @(posedge clk) begin
        if (reset) begin
            state <= ST_ETH;
            offset <= 12'd0;
            head_beat <= 8'd0;
            message_end <= 13'd0;
            steps <= 7'd0;
            vlan_count <= 2'd0;
            message_concat <= 1'b0;
            message_next <= 12'd0;
            message_index <= 6'd0;
            message_roe <= 1'b0;
            message_miss <= 1'b0;
            message_seqerr <= 1'b0;
            message_queue <= 8'd0;
            message_timing <= 24'd0;
            timing_wait <= 1'b0;
            timing_missing <= 3'd0;
            timing_start <= 12'd0;
            frame_tag <= 8'd0;
            frame_error <= 1'b0;
            frame_miss <= 1'b0;
            frame_seqerr <= 1'b0;
            frame_roe <= 1'b0;
            frame_other <= 1'b0;
            frame_check <= 1'b0;
            frame_sections <= 8'd0;
            current_is_ext <= 1'b0;
            walk_lead_limit <= 8'd0;
            line1_wait <= 1'b0;
            select_ok <= 1'b0;
            section_prbs <= 15'd0;
            sec_pending <= 1'b0;
            sec_eof <= 1'b0;
            sec_end <= 12'd0;
            sec_sure <= 1'b0;
            ev_miss <= 1'b0;
            ev_error <= 1'b0;
        end else begin
            state <= state_next;
            offset <= offset_next;
            message_end <= message_end_next;
            ev_miss <= 1'b0;
            ev_error <= 1'b0;

            if (emit_eof)
                head_beat <= 8'd0;
            else
                head_beat <= head_next[8*walk_pop +: 8];

            // frame start
            if (frame_start) begin
                frame_tag <= start_tag;
                frame_error <= 1'b0;
                frame_miss <= 1'b0;
                frame_seqerr <= 1'b0;
                frame_roe <= 1'b0;
                frame_check <= 1'b0;
                frame_sections <= 8'd0;
                message_index <= 6'd0;
            end

            if (eth_known) begin
                frame_other <= start_other;
                vlan_count <= is_tpid ? 2'd1 : 2'd0;
                message_roe <= start_roe;
            end

            if (walk_state == ST_VLAN && do_step) begin
                vlan_count <= vlan_now + 2'd1;
                if (tag_other)
                    frame_other <= 1'b1;
                message_roe <= tag_roe;
            end

            // message header
            if (walk_state == ST_ECPRI && do_step) begin
                steps <= 7'd1;
                message_concat <= message_c_bit;
                message_next <= (padded_end[16:12] != 5'd0) ? 12'hfff : padded_end[11:0];
            end

            if (walk_state == ST_ROE && do_step) begin
                steps <= 7'd1;
                message_concat <= 1'b0;
                frame_roe <= 1'b1;
            end

            // next message
            if ((end_message & message_concat) | ((walk_state == ST_ECPRI) & do_step & ~keyed & message_c_bit))
                message_index <= message_index + 6'd1;

            // flow result
            if (take_result) begin
                message_miss <= result_miss;
                message_seqerr <= result_seqerr;
                message_queue <= result_queue;
                frame_miss <= frame_miss | result_miss;
                frame_seqerr <= frame_seqerr | result_seqerr;
                ev_miss <= result_miss;
                // a message that ends at its application header, or fails there,
                // leaves the word of the section that waits for it
                if (~timing_wait)
                    message_timing <= message_roe ? result_offset[23:0] : timing_word;
                else
                    message_timing <= timing_merged;
            end else if (timing_wait) begin
                message_timing <= timing_merged;
            end

            // a header that ends its message gives its word to no descriptor
            if (load_program) begin
                timing_wait <= |app_missing & ~app_at_end & ~app_past;
                timing_missing <= app_missing;
                timing_start <= offset + {7'd0, timing_byte};
            end else if (emit_eof | frame_start) begin
                timing_wait <= 1'b0;
            end else if (timing_wait) begin
                timing_wait <= ~timing_done;
                timing_missing <= timing_missing & ~timing_seen;
            end

            line1_wait <= load_program & result_line1_late;

            if (load_program) begin
                walk_lead_limit <= lead_limit_next;
                current_is_ext <= 1'b0;
                select_ok <= (app_pop == app_delta[1:0]) & (app_delta[2] == 1'b0);
                steps <= steps + 7'd1;
            end


            if (aim)
                select_ok <= 1'b1;

            if (rule_step) begin
                steps <= steps + 7'd1;
                current_is_ext <= chain;
                select_ok <= (rule_pop == rule_delta[1:0]) & (rule_delta[8:2] == 7'd0);
            end

            if (at_skip)
                select_ok <= aligned & (skip_pop == skip_delta[1:0]) & (skip_delta[9:2] == 8'd0);


            if (capture)
                section_prbs <= prb_field;

            // sections and records
            if (emit) begin
                sec_pending <= 1'b1;
                sec_eof <= 1'b0;
            end else if (emit_eof) begin
                sec_pending <= 1'b1;
                sec_eof <= 1'b1;
                ev_error <= frame_error | (frame_check & beyond_end);
            end else if (capture | withdraw | (sec_ready & ~sec_wait)) begin
                sec_pending <= 1'b0;
            end

            if (emit) begin
                sec_end <= rule_offset;
                sec_sure <= 1'b0;
            end else if (sec_covered) begin
                sec_sure <= 1'b1;
            end

            // a section counts as the extractor takes it
            if (section_taken & ~emit_eof)
                frame_sections <= frame_sections + 8'd1;

            if ((end_message & ~message_concat) | skip_last)
                frame_check <= 1'b1;

            if (fail)
                frame_error <= 1'b1;
        end
    end

    // wide banks on gated clocks
    wire line_clk;
    wire program_clk;
    wire path_clk;
    wire select_clk;
    wire window_clk;
    wire head_clk;
    wire path_load = at_app | rule_step;
    // the section head's bank is clocked in every rule cycle and holds unless the
    // step emits, so that the late emit decision feeds a register's data input
    // and not the gate's enable, which is timed against the gate's early clock
    wire head_load = (state == ST_RULE) | emit_eof | at_skip | timing_wait;

    thdr_clock_gate u_line_gate (
        .clk     (clk),
        .enable  (load_program | line1_wait | reset),
        .scan_en (scan_en),
        .gclk    (line_clk)
    );

    thdr_clock_gate u_program_gate (
        .clk     (clk),
        .enable  (at_app | reset),
        .scan_en (scan_en),
        .gclk    (program_clk)
    );

    thdr_clock_gate u_path_gate (
        .clk     (clk),
        .enable  (path_load | reset),
        .scan_en (scan_en),
        .gclk    (path_clk)
    );

    thdr_clock_gate u_select_gate (
        .clk     (clk),
        .enable  (select_load | reset),
        .scan_en (scan_en),
        .gclk    (select_clk)
    );

    thdr_clock_gate u_window_gate (
        .clk     (clk),
        .enable  (capture | reset),
        .scan_en (scan_en),
        .gclk    (window_clk)
    );

    thdr_clock_gate u_head_gate (
        .clk     (clk),
        .enable  (head_load | reset),
        .scan_en (scan_en),
        .gclk    (head_clk)
    );

    always @(posedge line_clk) begin
        if (reset) begin
            sec_line1 <= 128'd0;
            sec_count <= 4'd0;
        end else if (line1_wait) begin
            sec_line1 <= late_line1 & {128{sec_count != 4'd0}};
        end else begin
            sec_line1 <= result_line1;
            sec_count <= field_count;
        end
    end

    always @(posedge program_clk) begin
        if (reset) begin
            prb_byte <= 5'd0;
            prb_lsb <= 4'd0;
            prb_width <= 4'd0;
            prb_size <= 7'd0;
            rule_sect <= 125'd0;
            rule_ext <= 125'd0;
            need_sect <= 32'd0;
            need_ext <= 32'd0;
        end else begin
            prb_byte <= result_line0[104:100];
            prb_lsb <= result_line0[108:105];
            prb_width <= result_line0[112:109];
            prb_size <= result_line0[119:113];
            rule_sect <= new_sect;
            rule_ext <= new_ext;
            need_sect <= new_need_sect | line1_need;
            need_ext <= new_need_ext;
        end
    end

    always @(posedge path_clk) begin
        if (reset)
            current_path <= 97'd0;
        else if (at_app)
            current_path <= new_sect[96:0];
        else
            current_path <= chain ? rule_ext[96:0] : rule_sect[96:0];
    end

    always @(posedge select_clk) begin
        if (reset) begin
            select_len <= 128'd0;
            select_chain <= 128'd0;
        end else begin
            select_len <= 128'd1 << select_len_next;
            select_chain <= 128'd1 << select_chain_next;
        end
    end

    always @(posedge window_clk) begin
        if (reset)
            sec_window <= 256'd0;
        else
            sec_window <= align_window;
    end

    always @(posedge head_clk) begin
        if (reset)
            sec_head <= 67'd0;
        else if (emit_eof)
            sec_head <= {1'b1, frame_tag, frame_error | (frame_check & beyond_end),
                         frame_miss, frame_seqerr, frame_roe, frame_other,
                         last_macerr, last_oversize, last_macerr | last_oversize,
                         frame_sections + {7'd0, section_taken}, frame_length, 30'd0};
        else if (emit)
            sec_head <= {1'b0, frame_tag, 1'b0, message_miss, message_seqerr, message_roe, message_queue,
                         rule_offset[10:0], 11'd0,
                         timing_merged};
        else begin
            if (at_skip)
                sec_head[34:24] <= product[10:0];
            if (timing_wait)
                sec_head[23:0] <= timing_merged;
        end
    end

endmodule

module thdr_key_scanner (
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
    output wire         key_good
);

    localparam [1:0] KEYED = 2'd0;
    localparam [1:0] UNKEYED = 2'd1;
    localparam [1:0] TRUNCATED = 2'd2;
    localparam [1:0] FRAME_END = 2'd3;

    localparam RECORD_BITS = 99;

    // next message seen from the following beat: roundup4(P) / 4 + slot - 3
    localparam [59:0] SLOT_BIAS = {15'h0000, 15'h7fff, 15'h7ffe, 15'h7ffd};

    // frame state
    reg         second_beat;
    reg         tag_pending;
    reg         scanning;
    reg         roe_frame;
    reg  [14:0] distance;
    reg  [5:0]  message_index;
    reg  [11:0] vlan_id;
    reg  [47:0] tail;

    // bytes 10 to 29 of the window made of the previous and the current beat
    wire [159:0] window;

    assign window = {beat_data[111:0], tail};

    // four possible message starts: window bytes 10, 14, 18 and 22
    wire [3:0]  slot_more;
    wire [3:0]  slot_keyed;
    wire [3:0]  slot_whole;
    wire [3:0]  slot_whole_roe;
    wire [63:0] slot_payload;
    wire [63:0] slot_eaxc;
    wire [31:0] slot_seq;
    wire [31:0] slot_roe_flow;
    wire [31:0] slot_roe_seq;
    wire [59:0] slot_next;

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : slot
            wire        concatenated;
            wire [7:0]  message_type;
            wire [15:0] payload;
            wire [14:0] next_sum;

            assign concatenated = window[32*s];
            assign message_type = window[32*s+8 +: 8];
            assign payload = {window[32*s+16 +: 8], window[32*s+24 +: 8]};
            assign next_sum = {1'b0, payload[15:2]} + SLOT_BIAS[15*s +: 15] + {14'd0, payload[1:0] != 2'd0};

            assign slot_more[s] = concatenated && (payload[15:2] != 14'd0);
            assign slot_keyed[s] = (message_type == 8'd0) || (message_type == 8'd2);
            assign slot_whole[s] = beat_keep[4*s];
            assign slot_whole_roe[s] = beat_keep[4*s+1];
            assign slot_payload[16*s +: 16] = payload;
            assign slot_eaxc[16*s +: 16] = {window[32*s+32 +: 8], window[32*s+40 +: 8]};
            assign slot_seq[8*s +: 8] = window[32*s+48 +: 8];
            assign slot_roe_flow[8*s +: 8] = message_type;
            assign slot_roe_seq[8*s +: 8] = window[32*s+56 +: 8];
            assign slot_next[15*s +: 15] = next_sum;
        end
    endgenerate

    // type fields
    wire [15:0] type_first;
    wire [15:0] type_second;
    wire [15:0] type_third;

    assign type_first = {beat_data[103:96], beat_data[111:104]};
    assign type_second = {beat_data[7:0], beat_data[15:8]};
    assign type_third = {beat_data[39:32], beat_data[47:40]};

    wire tag_first;
    wire tag_second;
    wire tag_third;

    assign tag_first = (type_first == cfg_tpid0) || (type_first == cfg_tpid1);
    assign tag_second = (type_second == cfg_tpid0) || (type_second == cfg_tpid1);
    assign tag_third = (type_third == cfg_tpid0) || (type_third == cfg_tpid1);

    // eCPRI wins where both types are set equal
    wire first_ecpri;
    wire first_roe;

    assign first_ecpri = beat_keep[13] && !tag_first && (type_first == cfg_ecpri_type);
    assign first_roe = beat_keep[13] && !tag_first && (type_first == cfg_roe_type) && (type_first != cfg_ecpri_type);

    // second beat after a first tag
    wire second_ecpri;
    wire second_roe;
    wire third_ecpri;
    wire third_roe;
    wire decided_ecpri;
    wire decided_roe;

    assign second_ecpri = type_second == cfg_ecpri_type;
    assign second_roe = (type_second == cfg_roe_type) && !second_ecpri;
    assign third_ecpri = type_third == cfg_ecpri_type;
    assign third_roe = (type_third == cfg_roe_type) && !third_ecpri;

    assign decided_ecpri = beat_keep[1] && (tag_second ? (beat_keep[5] && !tag_third && third_ecpri) : second_ecpri);
    assign decided_roe = beat_keep[1] && (tag_second ? (beat_keep[5] && !tag_third && third_roe) : second_roe);

    // state that applies to this beat
    wire        deciding;
    wire        current_scanning;
    wire        current_roe;
    wire [14:0] current_distance;

    assign deciding = second_beat && tag_pending;
    assign current_scanning = !beat_first && (deciding ? (decided_ecpri || decided_roe) : scanning);
    assign current_roe = deciding ? decided_roe : roe_frame;
    assign current_distance = deciding ? {14'd1, tag_second} : distance;

    // first message of the beat
    wire        in_beat;
    wire [1:0]  slot_now;
    wire        first_whole;
    wire [1:0]  first_kind;
    wire        first_more;
    wire [15:0] first_flow;
    wire [7:0]  first_seq;

    assign in_beat = current_scanning && (current_distance[14:2] == 13'd0);
    assign slot_now = current_distance[1:0];
    assign first_whole = current_roe ? slot_whole_roe[slot_now] : slot_whole[slot_now];
    assign first_kind = !first_whole ? TRUNCATED : ((current_roe || slot_keyed[slot_now]) ? KEYED : UNKEYED);
    assign first_more = first_whole && !current_roe && slot_more[slot_now];
    assign first_flow = current_roe ? {8'h00, slot_roe_flow[8*slot_now +: 8]} : slot_eaxc[16*slot_now +: 16];
    assign first_seq = current_roe ? slot_roe_seq[8*slot_now +: 8] : slot_seq[8*slot_now +: 8];

    // a second message follows in the same beat only after a message of 8 to 12 bytes
    wire payload0_four;
    wire payload0_short;
    wire payload1_four;
    wire second_message;
    wire second_at_two;

    assign payload0_four = slot_payload[15:0] == 16'd4;
    assign payload0_short = (slot_payload[15:4] == 12'd0) && (!slot_payload[3] || (slot_payload[2:0] == 3'd0));
    assign payload1_four = slot_payload[31:16] == 16'd4;

    assign second_message = in_beat && first_more && (slot_now == 2'd0 ? payload0_short : (slot_now == 2'd1 && payload1_four));
    assign second_at_two = (slot_now == 2'd0) && payload0_four;

    wire        second_whole;
    wire [1:0]  second_kind;
    wire        second_more;
    wire [15:0] second_flow;
    wire [7:0]  second_seq;
    wire [14:0] second_next;

    assign second_whole = second_at_two ? slot_whole[2] : slot_whole[3];
    assign second_kind = !second_whole ? TRUNCATED : ((second_at_two ? slot_keyed[2] : slot_keyed[3]) ? KEYED : UNKEYED);
    assign second_more = second_whole && (second_at_two ? slot_more[2] : slot_more[3]);
    assign second_flow = second_at_two ? slot_eaxc[47:32] : slot_eaxc[63:48];
    assign second_seq = second_at_two ? slot_seq[23:16] : slot_seq[31:24];
    assign second_next = second_at_two ? slot_next[44:30] : slot_next[59:45];

    // message still to come after this beat
    wire        pending;
    wire [14:0] next_distance;

    assign pending = !in_beat ? current_scanning : (second_message ? second_more : first_more);
    assign next_distance = !in_beat ? (distance - 15'd4) : (second_message ? second_next : slot_next[15*slot_now +: 15]);

    // record of this beat
    wire       cut;
    wire [1:0] message_count;
    wire [1:0] message_advance;
    wire       record_write;
    wire [RECORD_BITS-1:0] record;

    assign cut = beat_last && (beat_first ? (first_ecpri || first_roe) : pending);
    assign message_advance = {1'b0, in_beat} + {1'b0, second_message};
    assign message_count = message_advance + {1'b0, cut};
    assign record_write = beat_valid && ((message_count != 2'd0) || beat_last);

    assign record = {
        !(beat_macerr || beat_oversize),
        beat_first ? first_roe : current_roe,
        vlan_id,
        beat_tag,
        beat_first ? 6'd0 : message_index,
        slot_payload[16*slot_now +: 16],
        second_seq,
        first_seq,
        second_flow,
        first_flow,
        second_message ? second_kind : TRUNCATED,
        in_beat ? first_kind : TRUNCATED,
        beat_last,
        message_count
    };

    // frame state update
    always @(posedge clk) begin
        if (reset) begin
            second_beat <= 1'b0;
            tag_pending <= 1'b0;
            scanning <= 1'b0;
            roe_frame <= 1'b0;
            distance <= 15'd0;
            message_index <= 6'd0;
            vlan_id <= 12'd0;
            tail <= 48'd0;
        end else if (beat_valid) begin
            tail <= beat_data[127:80];
            second_beat <= beat_first && !beat_last;
            if (beat_last) begin
                tag_pending <= 1'b0;
                scanning <= 1'b0;
                message_index <= 6'd0;
            end else if (beat_first) begin
                tag_pending <= tag_first;
                scanning <= first_ecpri || first_roe;
                roe_frame <= first_roe;
                distance <= 15'd1;
                message_index <= 6'd0;
                vlan_id <= tag_first ? {beat_data[115:112], beat_data[127:120]} : 12'd0;
            end else begin
                tag_pending <= 1'b0;
                scanning <= pending;
                roe_frame <= current_roe;
                distance <= next_distance;
                message_index <= message_index + {4'd0, message_advance};
            end
        end
    end

    // record queue
    reg  [1:0] write_pointer;
    reg  [1:0] read_pointer;
    reg  [2:0] used;
    reg  [1:0] part;

    wire [3:0] write_select;
    wire [4*RECORD_BITS-1:0] records;

    assign write_select = 4'b0001 << write_pointer;

    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : entry
            wire gated_clk;
            reg  [RECORD_BITS-1:0] data;

            thdr_clock_gate u_gate (
                .clk     (clk),
                .enable  (reset || (record_write && write_select[e])),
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

    // head record, one entry at a time
    wire [RECORD_BITS-1:0] head;
    wire [1:0]  head_count;
    wire        head_end;
    wire [1:0]  head_kind0;
    wire [1:0]  head_kind1;
    wire [15:0] head_flow0;
    wire [15:0] head_flow1;
    wire [7:0]  head_seq0;
    wire [7:0]  head_seq1;
    wire [5:0]  head_index;

    assign head = records[RECORD_BITS*read_pointer +: RECORD_BITS];
    assign head_count = head[1:0];
    assign head_end = head[2];
    assign head_kind0 = head[4:3];
    assign head_kind1 = head[6:5];
    assign head_flow0 = head[22:7];
    assign head_flow1 = head[38:23];
    assign head_seq0 = head[46:39];
    assign head_seq1 = head[54:47];
    assign head_index = head[76:71];

    wire on_message;
    wire last_part;

    assign on_message = part != head_count;
    assign last_part = head_end ? !on_message : (part == head_count - 2'd1);

    assign key_valid = used != 3'd0;
    assign key_kind = !on_message ? FRAME_END : (part == 2'd0 ? head_kind0 : (part == 2'd1 ? head_kind1 : TRUNCATED));
    assign key_flow = part[0] ? head_flow1 : head_flow0;
    assign key_seq = part[0] ? head_seq1 : head_seq0;
    assign key_length = head[70:55];
    assign key_index = head_index + {4'd0, part};
    assign key_tag = head[84:77];
    assign key_vlan = head[96:85];
    assign key_roe = head[97];
    assign key_good = head[98];

    wire pop_part;
    wire pop_record;
    wire [2:0] used_next;

    assign pop_part = key_valid && key_ready;
    assign pop_record = pop_part && last_part;
    assign used_next = used + {2'd0, record_write} - {2'd0, pop_record};

    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            used <= 3'd0;
            part <= 2'd0;
            key_room <= 1'b0;
        end else begin
            used <= used_next;
            key_room <= (used_next <= 3'd2);
            if (record_write) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop_record) begin
                read_pointer <= read_pointer + 2'd1;
                part <= 2'd0;
            end else if (pop_part) begin
                part <= part + 2'd1;
            end
        end
    end

endmodule

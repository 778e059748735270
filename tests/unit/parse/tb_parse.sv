`timescale 1ns/1ps

module tb_parse;

    parameter int SLOTS = 9;
    parameter int RESULT_DELAY = 6;

    // mode of the run, from the command line
    string test_name;
    int seed;
    int errors = 0;
    bit verbose = 0;

    logic clk = 1'b0;
    logic reset = 1'b1;
    always #4 clk = ~clk;

    // type registers that the key scanner model matches
    logic [15:0] cfg_tpid0 = 16'h8100;
    logic [15:0] cfg_tpid1 = 16'h88a8;
    logic [15:0] cfg_ecpri_type = 16'haefe;
    logic [15:0] cfg_roe_type = 16'hfc3d;

    // beat bus
    logic         beat_valid;
    logic [127:0] beat_data;
    logic [15:0]  beat_keep;
    logic         beat_first;
    logic         beat_last;
    logic         beat_macerr;
    logic         beat_oversize;
    logic [7:0]   beat_tag;
    logic [6:0]   beat_line = 7'd0;
    logic         s_tready = 1'b0;
    logic         take_last;
    logic         aligner_room;
    logic         lead_ok;
    logic         lead_ok_last;
    logic         lead_ok_taken;

    // key scanner model
    logic [39:0]  frame_types = '0;
    logic         free_known = 1'b0;
    logic [7:0]   free_line = 8'd0;

    // aligner to walker
    logic [1:0]    walk_pop;
    logic          walk_next_frame;
    logic [3:0]    walk_shift;
    logic          walk_lead_work;
    logic [7:0]    walk_lead_limit;
    logic [12:0]   walk_lead_left;
    logic [7:0]    walk_behind;
    logic [3:0]    walk_lead_shift;
    logic          walk_needs_bytes;
    logic          walk_end_wait;
    logic          walk_ending;
    logic          walk_at_end;
    logic          walk_closing;
    logic [2:0]    align_head;
    logic [1023:0] align_entries;
    logic [7:0]    align_current;
    logic [383:0]  align_bytes;
    logic [255:0]  align_window;
    logic [2:0]    align_valid;
    logic [2:0]    align_last;
    logic [14:0]   align_count;
    logic [2:0]    align_macerr;
    logic [2:0]    align_oversize;
    logic [23:0]   align_tag;

    // results
    logic         result_valid;
    logic         result_ready;
    logic [1:0]   result_kind;
    logic [7:0]   result_tag;
    logic [5:0]   result_index;
    logic         result_miss;
    logic         result_seqerr;
    logic [7:0]   result_queue;
    logic [127:0] result_line0;
    logic [127:0] result_line1;
    logic         result_line1_late;
    logic [127:0] late_line1;
    logic [127:0] line1_read;
    logic [31:0]  result_offset;

    // walker to extractor
    logic         sec_valid;
    logic         sec_ready;
    logic         sec_long;
    logic         sec_busy;
    logic         sec_eof;
    logic [255:0] sec_window;
    logic [127:0] sec_line1;
    logic [3:0]   sec_count;
    logic [127:0] sec_fixed;

    logic         dsc_valid;
    logic [127:0] dsc_data;
    logic         dsc_ready;
    logic         ev_miss;
    logic         ev_error;

    thdr_aligner #(.SLOTS(SLOTS)) u_aligner (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (1'b0),
        .beat_valid      (beat_valid),
        .beat_data       (beat_data),
        .beat_keep       (beat_keep),
        .beat_first      (beat_first),
        .beat_last       (beat_last),
        .beat_macerr     (beat_macerr),
        .beat_oversize   (beat_oversize),
        .beat_tag        (beat_tag),
        .take_last       (take_last),
        .ingress_ready   (s_tready),
        .aligner_room    (aligner_room),
        .lead_ok         (lead_ok),
        .lead_ok_last    (lead_ok_last),
        .lead_ok_taken   (lead_ok_taken),
        .walk_pop        (walk_pop),
        .walk_next_frame (walk_next_frame),
        .walk_shift      (walk_shift),
        .walk_lead_work  (walk_lead_work),
        .walk_lead_limit (walk_lead_limit),
        .walk_lead_left  (walk_lead_left),
        .walk_behind     (walk_behind),
        .walk_lead_shift (walk_lead_shift),
        .walk_needs_bytes (walk_needs_bytes),
        .walk_end_wait   (walk_end_wait),
        .walk_ending     (walk_ending),
        .walk_at_end     (walk_at_end),
        .next_two_tags   (1'b0),
        .walk_closing    (walk_closing),
        .beat_line       (beat_line),
        // the key scanner model gives the end of the last message, but no key
        // seen and no header steps estimated
        .free_known      (free_known),
        .free_line       (free_line),
        .beat_keyed      (1'b0),
        .key_steps       (5'd0),
        .key_behind      (1'b0),
        .keyed_issue     (1'b0),
        .step_estimate   (5'd0),
        .align_head      (align_head),
        .align_entries   (align_entries),
        .align_current   (align_current),
        .align_bytes     (align_bytes),
        .align_window    (align_window),
        .align_valid     (align_valid),
        .align_last      (align_last),
        .align_count     (align_count),
        .align_macerr    (align_macerr),
        .align_oversize  (align_oversize),
        .align_tag       (align_tag)
    );

    thdr_walker #(.SLOTS(SLOTS)) u_walker (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (1'b0),
        .frame_types     (frame_types),
        .align_head      (align_head),
        .align_entries   (align_entries),
        .align_current   (align_current),
        .align_bytes     (align_bytes),
        .align_window    (align_window),
        .align_valid     (align_valid),
        .align_last      (align_last),
        .align_count     (align_count),
        .align_macerr    (align_macerr),
        .align_oversize  (align_oversize),
        .align_tag       (align_tag),
        .walk_pop        (walk_pop),
        .walk_next_frame (walk_next_frame),
        .walk_shift      (walk_shift),
        .walk_lead_work  (walk_lead_work),
        .walk_lead_limit (walk_lead_limit),
        .walk_lead_left  (walk_lead_left),
        .walk_behind     (walk_behind),
        .walk_lead_shift (walk_lead_shift),
        .walk_needs_bytes (walk_needs_bytes),
        .walk_end_wait   (walk_end_wait),
        .walk_ending     (walk_ending),
        .walk_at_end     (walk_at_end),
        .walk_closing    (walk_closing),
        .result_valid    (result_valid),
        .result_ready    (result_ready),
        .result_kind     (result_kind),
        .result_tag      (result_tag),
        .result_index    (result_index),
        .result_miss     (result_miss),
        .result_seqerr   (result_seqerr),
        .result_queue    (result_queue),
        .result_line0    (result_line0),
        .result_line1    (result_line1),
        .result_line1_late (result_line1_late),
        .late_line1      (late_line1),
        .line1_read      (line1_read),
        .result_offset   (result_offset),
        .sec_valid       (sec_valid),
        .sec_ready       (sec_ready),
        .sec_long        (sec_long),
        .sec_busy        (sec_busy),
        .sec_eof         (sec_eof),
        .sec_window      (sec_window),
        .sec_line1       (sec_line1),
        .sec_count       (sec_count),
        .sec_fixed       (sec_fixed),
        .ev_miss         (ev_miss),
        .ev_error        (ev_error)
    );

    thdr_extractor #(.SLOTS(SLOTS)) u_extractor (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (1'b0),
        .sec_valid (sec_valid),
        .sec_ready (sec_ready),
        .sec_long  (sec_long),
        .sec_busy  (sec_busy),
        .sec_eof   (sec_eof),
        .sec_window(sec_window),
        .sec_line1 (sec_line1),
        .sec_count (sec_count),
        .sec_fixed (sec_fixed),
        .dsc_valid (dsc_valid),
        .dsc_data  (dsc_data),
        .dsc_ready (dsc_ready)
    );

    // ------------------------------------------------------------------
    // programs

    typedef struct {
        logic [127:0] line0;
        logic [127:0] line1;
    } program_t;

    program_t programs [int];

    localparam int P_U28 = 0;
    localparam int P_U37 = 1;
    localparam int P_C = 2;
    localparam int P_C9 = 3;
    localparam int P_U6 = 4;
    localparam int P_U20 = 5;

    function automatic logic [41:0] rule(input int len_byte, input int len_lsb, input int len_width,
                                         input int scale_a, input int scale_b, input bit b_en,
                                         input int konst, input bit round4, input int min_adv,
                                         input bit chain_en, input int chain_byte, input int chain_bit);
        logic [41:0] r;
        r = '0;
        r[4:0] = len_byte;
        r[8:5] = len_lsb;
        r[12:9] = len_width;
        r[15:13] = scale_a;
        r[18:16] = scale_b;
        r[19] = b_en;
        r[25:20] = konst;
        r[26] = round4;
        r[32:27] = min_adv;
        r[33] = chain_en;
        r[38:34] = chain_byte;
        r[41:39] = chain_bit;
        return r;
    endfunction

    function automatic logic [12:0] fsel(input int b, input int lsb, input int width);
        logic [12:0] f;
        f[4:0] = b;
        f[8:5] = lsb;
        f[12:9] = width;
        return f;
    endfunction

    function automatic program_t make_program(input int app_adv, input int timing_byte,
                                              input logic [41:0] sect, input logic [41:0] ext,
                                              input int prb_byte, input int prb_lsb, input int prb_width,
                                              input int bpp, input logic [12:0] sel [], input int count);
        program_t p;
        p.line0 = '0;
        p.line1 = '0;
        p.line0[0] = (count != 0);
        p.line0[4:1] = count;
        p.line0[10:5] = app_adv;
        p.line0[15:11] = timing_byte;
        p.line0[57:16] = sect;
        p.line0[99:58] = ext;
        p.line0[104:100] = prb_byte;
        p.line0[108:105] = prb_lsb;
        p.line0[112:109] = prb_width;
        p.line0[119:113] = bpp;
        for (int i = 0; i < sel.size(); i++)
            p.line1[13*i +: 13] = sel[i];
        return p;
    endfunction

    // U-plane: 4-byte application header with the timing word at byte 1,
    // section header of hdr bytes, numPrbu in byte 3, bpp bytes per PRB
    function automatic program_t uplane_program(input int hdr, input int bpp);
        logic [12:0] sel [] = new[4];
        sel[0] = fsel(0, 12, 12);
        sel[1] = fsel(0, 0, 10);
        sel[2] = fsel(1, 0, 8);
        sel[3] = fsel(1, 12, 1);
        return make_program(4, 1, rule(0, 0, 0, 0, 0, 0, hdr, 0, 4, 0, 0, 0), '0, 1, 0, 8, bpp, sel, 4);
    endfunction

    // C-plane type 1: 8-byte application header, 8-byte sections with ef at
    // byte 6 bit 7, extensions with extLen at byte 1 in words and ef at byte 0 bit 7
    function automatic program_t cplane_program(input int count);
        logic [12:0] sel [] = new[9];
        sel[0] = fsel(0, 12, 12);
        sel[1] = fsel(0, 0, 10);
        sel[2] = fsel(1, 0, 8);
        sel[3] = fsel(4, 12, 12);
        sel[4] = fsel(5, 8, 4);
        sel[5] = fsel(6, 8, 15);
        sel[6] = fsel(1, 12, 1);
        sel[7] = fsel(1, 11, 1);
        sel[8] = fsel(0, 0, 8);
        return make_program(8, 1, rule(0, 0, 0, 0, 0, 0, 8, 0, 8, 1, 6, 7),
                            rule(0, 8, 8, 2, 0, 0, 0, 0, 4, 1, 0, 7), 0, 0, 0, 0, sel, count);
    endfunction

    // ------------------------------------------------------------------
    // frames

    class frame_c;
        byte unsigned data [];
        int len;
        bit macerr;
        bit oversize;
        int prog;
        int tag;
        longint handshake [];
        // per message result fields
        bit miss [64];
        bit seqerr [64];
        byte unsigned queue [64];
        int unsigned stream [64];
    endclass

    int min_len = 60;
    frame_c sent [$];
    frame_c pending [$];
    frame_c by_tag [int];

    function automatic int rd(frame_c f, int i);
        if (i < 0 || i >= f.len)
            return 0;
        return f.data[i];
    endfunction

    function automatic frame_c new_frame(input int len, input int prog);
        frame_c f = new();
        f.data = new[len];
        foreach (f.data[i])
            f.data[i] = $urandom;
        f.len = len;
        f.prog = prog;
        for (int m = 0; m < 64; m++) begin
            f.miss[m] = ($urandom % 5) == 0;
            f.seqerr[m] = ($urandom % 7) == 0;
            f.queue[m] = $urandom;
            f.stream[m] = $urandom;
        end
        return f;
    endfunction

    function automatic void put16(frame_c f, int at, int value);
        f.data[at] = value >> 8;
        f.data[at+1] = value;
    endfunction

    // Ethernet and tags, returns the next offset
    function automatic int put_eth(frame_c f, int vlans, int ethertype);
        int at = 12;
        for (int v = 0; v < vlans; v++) begin
            put16(f, at, (v == 0) ? 16'h88a8 : 16'h8100);
            at += 4;
        end
        put16(f, at, ethertype);
        return at + 2;
    endfunction

    function automatic void put_ecpri(frame_c f, int at, int concat, int mtype, int payload);
        f.data[at] = 8'h10 | concat;
        f.data[at+1] = mtype;
        put16(f, at + 2, payload);
    endfunction

    // U-plane frame: sections of hdr bytes, each with prbs PRBs of bpp bytes
    function automatic frame_c uplane_frame(input int vlans, input int sections, input int hdr,
                                            input int bpp, input int prbs, input int prog, input int tail);
        int payload = 4 + 4 + sections * (hdr + prbs * bpp);
        int len = 14 + 4 * vlans + 4 + payload + tail;
        frame_c f = new_frame((len < min_len) ? min_len : len, prog);
        int at = put_eth(f, vlans, 16'haefe);
        put_ecpri(f, at, 0, 0, payload);
        at += 8 + 4;
        for (int s = 0; s < sections; s++) begin
            f.data[at+3] = prbs;
            at += hdr + prbs * bpp;
        end
        return f;
    endfunction

    // C-plane frame: sections of 8 bytes, each followed by exts extensions of 4 bytes
    function automatic frame_c cplane_frame(input int vlans, input int sections, input int exts,
                                            input int prog, input int tail);
        int payload = 4 + 8 + sections * (8 + 4 * exts);
        int len = 14 + 4 * vlans + 4 + payload + tail;
        frame_c f = new_frame((len < min_len) ? min_len : len, prog);
        int at = put_eth(f, vlans, 16'haefe);
        put_ecpri(f, at, 0, 2, payload);
        at += 8 + 8;
        for (int s = 0; s < sections; s++) begin
            f.data[at+6] = (f.data[at+6] & 8'h7f) | ((exts != 0) ? 8'h80 : 8'h00);
            at += 8;
            for (int e = 0; e < exts; e++) begin
                f.data[at] = (e + 1 < exts) ? 8'h81 : 8'h01;
                f.data[at+1] = 1;
                at += 4;
            end
        end
        return f;
    endfunction

    // frame from a list of bytes
    function automatic frame_c frame_of(ref byte unsigned bytes [$], input int prog);
        int len = (bytes.size() < min_len) ? min_len : bytes.size();
        frame_c f = new_frame(len, prog);
        foreach (bytes[i])
            f.data[i] = bytes[i];
        return f;
    endfunction

    function automatic void push16(ref byte unsigned bytes [$], input int value);
        bytes.push_back(value >> 8);
        bytes.push_back(value);
    endfunction

    function automatic void push_eth(ref byte unsigned bytes [$], input int vlans, input int ethertype);
        repeat (12)
            bytes.push_back($urandom);
        for (int v = 0; v < vlans; v++) begin
            push16(bytes, (v == 0) ? 16'h8100 : 16'h88a8);
            push16(bytes, $urandom);
        end
        push16(bytes, ethertype);
    endfunction

    // U-plane sections of 4 bytes, prbs PRBs of bpp bytes each
    function automatic void push_uplane(ref byte unsigned bytes [$], input int sections, input int bpp);
        repeat (4)
            bytes.push_back($urandom);
        for (int s = 0; s < sections; s++) begin
            int prbs = 1 + $urandom % 6;
            repeat (3)
                bytes.push_back($urandom);
            bytes.push_back(prbs);
            repeat (prbs * bpp)
                bytes.push_back($urandom);
        end
    endfunction

    // concatenated eCPRI messages: keyed U-plane messages of 37-byte PRBs,
    // with unkeyed messages between them
    function automatic frame_c concat_frame(input int vlans, input int messages);
        byte unsigned bytes [$];
        push_eth(bytes, vlans, 16'haefe);
        for (int m = 0; m < messages; m++) begin
            byte unsigned body [$];
            int concat = (m + 1 < messages);
            int mtype;
            if ($urandom % 4 == 0) begin
                mtype = 5;
                repeat ($urandom % 23)
                    body.push_back($urandom);
            end else begin
                mtype = 0;
                repeat (4)
                    body.push_back($urandom);
                push_uplane(body, 1 + $urandom % 2, 37);
            end
            bytes.push_back(8'h10 | concat);
            bytes.push_back(mtype);
            push16(bytes, body.size());
            foreach (body[i])
                bytes.push_back(body[i]);
            if (concat)
                while (bytes.size() % 4 != (14 + 4 * vlans) % 4)
                    bytes.push_back($urandom);
        end
        return frame_of(bytes, P_U37);
    endfunction

    // RoE frame: 8-byte header, then the U-plane program's headers
    function automatic frame_c roe_frame(input int vlans, input int sections);
        byte unsigned bytes [$];
        byte unsigned body [$];
        push_eth(bytes, vlans, 16'hfc3d);
        push_uplane(body, sections, 28);
        bytes.push_back($urandom);
        bytes.push_back($urandom);
        push16(bytes, body.size());
        repeat (4)
            bytes.push_back($urandom);
        foreach (body[i])
            bytes.push_back(body[i]);
        return frame_of(bytes, P_U28);
    endfunction

    // C-plane frame with one extension per section of ext_words words, the
    // last section's chain bit left set when dangling
    function automatic frame_c extension_frame(input int vlans, input int sections, input int ext_words, input bit dangling);
        byte unsigned bytes [$];
        byte unsigned body [$];
        push_eth(bytes, vlans, 16'haefe);
        repeat (4 + 8)
            body.push_back($urandom);
        for (int s = 0; s < sections; s++) begin
            repeat (6)
                body.push_back($urandom);
            body.push_back(8'h80 | ($urandom & 8'h7f));
            body.push_back($urandom);
            body.push_back((dangling && s + 1 == sections) ? 8'h81 : 8'h01);
            body.push_back(ext_words);
            repeat (4 * ext_words - 2)
                body.push_back($urandom);
        end
        bytes.push_back(8'h10);
        bytes.push_back(2);
        push16(bytes, body.size());
        foreach (body[i])
            bytes.push_back(body[i]);
        return frame_of(bytes, P_C);
    endfunction

    // C-plane frame whose first section has one 4-byte extension
    function automatic frame_c cplane_first_extension(input int vlans, input int sections);
        byte unsigned bytes [$];
        byte unsigned body [$];
        push_eth(bytes, vlans, 16'haefe);
        repeat (4 + 8)
            body.push_back($urandom);
        for (int s = 0; s < sections; s++) begin
            repeat (6)
                body.push_back($urandom);
            body.push_back((s == 0) ? (8'h80 | ($urandom & 8'h7f)) : ($urandom & 8'h7f));
            body.push_back($urandom);
            if (s == 0) begin
                body.push_back(8'h01);
                body.push_back(1);
                repeat (2)
                    body.push_back($urandom);
            end
        end
        bytes.push_back(8'h10);
        bytes.push_back(2);
        push16(bytes, body.size());
        foreach (body[i])
            bytes.push_back(body[i]);
        return frame_of(bytes, P_C);
    endfunction

    // ------------------------------------------------------------------
    // key scanner and flow unit model

    typedef struct {
        int kind;
        int index;
        int key_beat;
    } message_t;

    function automatic void scan_messages(frame_c f, ref message_t list [$]);
        int at = 12;
        int tags = 0;
        int ethertype;
        int index = 0;
        list.delete();
        ethertype = (rd(f, at) << 8) | rd(f, at + 1);
        while ((ethertype == cfg_tpid0 || ethertype == cfg_tpid1) && tags < 2) begin
            tags++;
            at += 4;
            ethertype = (rd(f, at) << 8) | rd(f, at + 1);
        end
        at += 2;
        if (ethertype == cfg_roe_type) begin
            message_t m;
            m.kind = (at + 7 < f.len) ? 0 : 2;
            m.index = 0;
            m.key_beat = ((at + 7 < f.len) ? at + 7 : f.len - 1) / 16;
            list.push_back(m);
        end else if (ethertype == cfg_ecpri_type) begin
            while (at < f.len) begin
                message_t m;
                int mtype = rd(f, at + 1);
                int size = (rd(f, at + 2) << 8) | rd(f, at + 3);
                m.index = index;
                if (mtype == 0 || mtype == 2)
                    m.kind = (at + 6 < f.len) ? 0 : 2;
                else
                    m.kind = 1;
                m.key_beat = ((at + 6 < f.len) ? at + 6 : f.len - 1) / 16;
                list.push_back(m);
                if (!(rd(f, at) & 1) || m.kind == 2 || index == 63)
                    break;
                at += 4 + ((size + 3) & ~3);
                index++;
            end
        end
    endfunction

    typedef struct {
        longint ready_at;
        int kind;
        int tag;
        int index;
        frame_c f;
    } result_t;

    // results are taken by index, advanced with a nonblocking assignment so
    // that the design samples them before they move
    result_t results [$];
    int result_next = 0;
    longint last_result_at = 0;

    // ------------------------------------------------------------------
    // reference walk

    typedef struct {
        logic [127:0] word;
    } expect_t;

    function automatic int rule_field(input logic [41:0] r, input int which);
        case (which)
            0: return r[4:0];
            1: return r[8:5];
            2: return r[12:9];
            3: return r[15:13];
            4: return r[18:16];
            5: return r[19];
            6: return r[25:20];
            7: return r[26];
            8: return r[32:27];
            9: return r[33];
            10: return r[38:34];
            default: return r[41:39];
        endcase
    endfunction

    // byte i of the 32-byte window at base
    function automatic int wb(frame_c f, int base, int i);
        if (i > 31)
            return 0;
        return rd(f, base + i);
    endfunction

    function automatic int read_field(frame_c f, int base, int p, int lsb, int width);
        int w = (wb(f, base, p) << 16) | (wb(f, base, p + 1) << 8) | wb(f, base, p + 2);
        return (w >> lsb) & ((1 << width) - 1);
    endfunction

    function automatic int rule_advance(frame_c f, int base, logic [41:0] r);
        int fv = read_field(f, base, rule_field(r, 0), rule_field(r, 1), rule_field(r, 2));
        int a = (fv << rule_field(r, 3)) + (rule_field(r, 5) ? (fv << rule_field(r, 4)) : 0) + rule_field(r, 6);
        if (rule_field(r, 7))
            a = (a + 3) & ~3;
        return a;
    endfunction

    function automatic int rule_minimum(logic [41:0] r);
        return (rule_field(r, 8) > 4) ? rule_field(r, 8) : 4;
    endfunction

    function automatic bit rule_chain(frame_c f, int base, logic [41:0] r);
        if (!rule_field(r, 9))
            return 0;
        return (wb(f, base, rule_field(r, 10)) >> rule_field(r, 11)) & 1;
    endfunction

    function automatic logic [60:0] pack_fields(frame_c f, int base, program_t p);
        logic [60:0] area = '0;
        int at = 0;
        int count = p.line0[0] ? ((p.line0[4:1] > 9) ? 9 : p.line0[4:1]) : 0;
        for (int i = 0; i < count; i++) begin
            logic [12:0] s = p.line1[13*i +: 13];
            int v = read_field(f, base, s[4:0], s[8:5], s[12:9]);
            for (int b = 0; b < s[12:9]; b++)
                if (at + b <= 60)
                    area[at + b] = (v >> b) & 1;
            at += s[12:9];
        end
        return area;
    endfunction

    // the frame offset of each descriptor's payload, which the descriptor holds modulo 2,048
    int payload_at [$];
    int cut_sections = 0;

    function automatic void reference(frame_c f, ref logic [127:0] out [$]);
        message_t msgs [$];
        int at = 12;
        int tags = 0;
        int ethertype;
        bit error = 0, other = 0, fmiss = 0, fseqerr = 0, froe = 0, check = 0;
        int count = 0;
        int index = 0;
        int off;
        logic [127:0] w;

        scan_messages(f, msgs);
        ethertype = (rd(f, 12) << 8) | rd(f, 13);
        off = 14;
        if (ethertype == cfg_tpid0 || ethertype == cfg_tpid1) begin
            tags = 1;
            forever begin
                if (off >= f.len) begin
                    error = 1;
                    break;
                end
                ethertype = (rd(f, off + 2) << 8) | rd(f, off + 3);
                off += 4;
                if (ethertype == cfg_tpid0 || ethertype == cfg_tpid1) begin
                    if (tags == 2) begin
                        other = 1;
                        break;
                    end
                    tags++;
                end else begin
                    break;
                end
            end
        end
        if (!error && !other && ethertype != cfg_ecpri_type && ethertype != cfg_roe_type)
            other = 1;

        if (!error && !other) begin
            bit roe = (ethertype == cfg_roe_type);
            forever begin
                int m = off;
                int concat, size, rem, pad, steps;
                bit keyed;
                program_t p;
                logic [41:0] sect, ext;
                bit miss, seqerr;
                int queue, timing, r_kind;
                int found = -1;
                if (off >= f.len) begin
                    error = 1;
                    break;
                end
                if (roe) begin
                    concat = 0;
                    size = (rd(f, m + 2) << 8) | rd(f, m + 3);
                    rem = ((m + 8 + size > 4095) ? 4095 : m + 8 + size) - (m + 8);
                    keyed = 1;
                    froe = 1;
                end else begin
                    int mtype = rd(f, m + 1);
                    concat = rd(f, m) & 1;
                    size = (rd(f, m + 2) << 8) | rd(f, m + 3);
                    keyed = (mtype == 0 || mtype == 2);
                    if (keyed && size < 4) begin
                        error = 1;
                        break;
                    end
                    if (!keyed) begin
                        if (concat) begin
                            off = m + 4 + ((size + 3) & ~3);
                            if (off > 4095) begin
                                error = 1;
                                break;
                            end
                            index++;
                            continue;
                        end
                        off = m + 4 + size;
                        if (off > 4095) begin
                            error = 1;
                            break;
                        end
                        check = 1;
                        break;
                    end
                    // the message end is held at 4,095
                    rem = ((m + 4 + size > 4095) ? 4095 : m + 4 + size) - (m + 8);
                end
                pad = (4 - (size & 3)) & 3;
                off = m + 8;
                steps = 1;

                // result of the message
                foreach (msgs[i])
                    if (msgs[i].index == index)
                        found = i;
                if (found < 0 || msgs[found].kind != 0) begin
                    error = 1;
                    break;
                end
                p = programs[f.prog];
                sect = p.line0[57:16];
                ext = p.line0[99:58];
                miss = f.miss[index];
                seqerr = f.seqerr[index];
                queue = f.queue[index];
                fmiss |= miss;
                fseqerr |= seqerr;
                // a message cut right after its key keeps its result's flags
                if (rem != 0 && off >= f.len) begin
                    error = 1;
                    break;
                end
                if (roe) begin
                    timing = f.stream[index] & 24'hffffff;
                end else begin
                    int tb = p.line0[15:11];
                    timing = (wb(f, off, tb) << 16) | (wb(f, off, tb + 1) << 8) | wb(f, off, tb + 2);
                end
                if (rem != 0) begin
                    int adv = p.line0[10:5];
                    steps++;
                    if (adv > rem) begin
                        error = 1;
                        break;
                    end
                    off += adv;
                    rem -= adv;
                end

                // sections
                while (rem != 0) begin
                    int base = off;
                    int a, numprb, skip;
                    bit chain;
                    if (off >= f.len || steps >= 64) begin
                        error = 1;
                        break;
                    end
                    a = rule_advance(f, base, sect);
                    if (a < rule_minimum(sect) || a > rem) begin
                        error = 1;
                        break;
                    end
                    steps++;
                    numprb = read_field(f, base, p.line0[104:100], p.line0[108:105], p.line0[112:109]);
                    chain = rule_chain(f, base, sect);
                    off += a;
                    rem -= a;
                    while (chain) begin
                        int e = off;
                        if (off >= f.len || steps >= 64) begin
                            error = 1;
                            break;
                        end
                        a = rule_advance(f, e, ext);
                        if (a < rule_minimum(ext) || a > rem) begin
                            error = 1;
                            break;
                        end
                        steps++;
                        chain = rule_chain(f, e, ext);
                        off += a;
                        rem -= a;
                    end
                    if (error)
                        break;
                    // the frame ends before the last byte of the header and its extensions
                    if (off > f.len) begin
                        cut_sections++;
                        error = 1;
                        break;
                    end
                    skip = numprb * p.line0[119:113];
                    if (skip > rem) begin
                        error = 1;
                        break;
                    end
                    w = '0;
                    w[126:119] = f.tag;
                    w[117] = miss;
                    w[116] = seqerr;
                    w[115] = roe;
                    w[114:107] = queue;
                    w[106:96] = off;
                    w[95:85] = skip;
                    w[84:61] = timing;
                    w[60:0] = pack_fields(f, base, p);
                    out.push_back(w);
                    payload_at.push_back(off);
                    count++;
                    off += skip;
                    rem -= skip;
                end
                if (error)
                    break;
                if (!concat) begin
                    check = 1;
                    break;
                end
                off += pad;
                index++;
            end
        end

        if (check && off > f.len)
            error = 1;
        w = '0;
        w[127] = 1;
        w[126:119] = f.tag;
        w[118] = error;
        w[117] = fmiss;
        w[116] = fseqerr;
        w[115] = froe;
        w[114] = other;
        w[113] = f.macerr;
        w[112] = f.oversize;
        w[111] = f.macerr | f.oversize;
        w[110:103] = count;
        w[102:91] = f.len;
        out.push_back(w);
        payload_at.push_back(0);
    endfunction

    // ------------------------------------------------------------------
    // ingress model

    longint cycle = 0;
    int     tag_count = 0;
    frame_c current = null;
    int     beat_index = 0;
    longint frame_due [$];
    bit     paced = 0;
    int     stall_percent = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // a beat can be offered at the pins for a handshake at the next edge
    function automatic bit offer_ready();
        if (current == null && pending.size() == 0)
            return 0;
        // four frame buffer slots, each held until its frame's record is out
        if (current == null && sent.size() - records >= 4)
            return 0;
        if (current == null && paced && frame_due.size() != 0 && frame_due[0] > cycle + 1)
            return 0;
        return 1;
    endfunction

    // pins of the ingress: an offered beat is held until it is taken
    logic s_tvalid = 1'b0;
    logic s_tlast = 1'b0;

    assign take_last = s_tready & s_tvalid & s_tlast;

    always @(posedge clk) begin
        if (reset) begin
            s_tready <= 1'b0;
            s_tvalid <= 1'b0;
            s_tlast <= 1'b0;
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= 1'b0;
            beat_line <= (current == null) ? 7'd0 : 7'(beat_index);
            if (s_tready && s_tvalid) begin
                int nbeats;
                nbeats = (current.len + 15) / 16;
                current.handshake[beat_index] = cycle;
                beat_valid <= 1'b1;
                beat_line <= 7'(beat_index);
                for (int b = 0; b < 16; b++) begin
                    int i;
                    i = 16 * beat_index + b;
                    beat_data[8*b +: 8] <= (i < current.len) ? current.data[i] : 8'($urandom);
                    beat_keep[b] <= (i < current.len);
                end
                beat_first <= (beat_index == 0);
                beat_last <= (beat_index == nbeats - 1);
                beat_macerr <= (beat_index == nbeats - 1) && current.macerr;
                beat_oversize <= (beat_index == nbeats - 1) && current.oversize;
                beat_tag <= current.tag;
                beat_index++;
                if (beat_index == nbeats)
                    current = null;
            end
            if (!s_tvalid || s_tready) begin
                if (offer_ready() && ($urandom % 100) >= stall_percent) begin
                    if (current == null) begin
                        current = pending.pop_front();
                        if (paced && frame_due.size() != 0)
                            void'(frame_due.pop_front());
                        // the ingress cuts a frame at 2,048 bytes and marks it oversize
                        if (current.len > 2048) begin
                            current.len = 2048;
                            current.oversize = 1;
                        end
                        current.tag = tag_count;
                        tag_count = (tag_count + 1) % 256;
                        current.handshake = new[(current.len + 15) / 16];
                        foreach (current.handshake[i])
                            current.handshake[i] = -1;
                        beat_index = 0;
                        by_tag[current.tag] = current;
                        sent.push_back(current);
                        note_messages(current);
                    end
                    s_tvalid <= 1'b1;
                    s_tlast <= (beat_index == (current.len + 15) / 16 - 1);
                end else begin
                    s_tvalid <= 1'b0;
                    s_tlast <= 1'b0;
                end
            end
            s_tready <= aligner_room && (!(s_tready && s_tvalid) ? lead_ok : s_tlast ? lead_ok_last : lead_ok_taken);
        end
    end

    // ------------------------------------------------------------------
    // key scanner model

    // matches of the type at a byte, as {RoE, eCPRI, TPID}, with the bytes past
    // the frame's end read as 0
    function automatic logic [2:0] type_match(frame_c f, int at);
        int value = (rd(f, at) << 8) | rd(f, at + 1);
        return {value == cfg_roe_type, value == cfg_ecpri_type, value == cfg_tpid0 || value == cfg_tpid1};
    endfunction

    // start and end of the frame's last message, found when its header is whole
    function automatic bit last_message(frame_c f, output int start, output int stop);
        int at = 12;
        int tags = 0;
        int ethertype = (rd(f, at) << 8) | rd(f, at + 1);
        while ((ethertype == cfg_tpid0 || ethertype == cfg_tpid1) && tags < 2) begin
            tags++;
            at += 4;
            ethertype = (rd(f, at) << 8) | rd(f, at + 1);
        end
        at += 2;
        start = at;
        stop = 0;
        if (ethertype == cfg_roe_type) begin
            stop = at + 8 + ((rd(f, at + 2) << 8) | rd(f, at + 3));
            return at + 7 < f.len;
        end
        if (ethertype != cfg_ecpri_type)
            return 0;
        while (at + 6 < f.len) begin
            int size = (rd(f, at + 2) << 8) | rd(f, at + 3);
            if (!(rd(f, at) & 1)) begin
                start = at;
                stop = at + 4 + size;
                return 1;
            end
            at += 4 + ((size + 3) & ~3);
        end
        return 0;
    endfunction

    // The types of a frame are final with its second beat, or with its first
    // where that is also its last. Before then the interface leaves the
    // matches undefined, and they carry random bits.
    always @(posedge clk) begin
        if (reset) begin
            frame_types <= '0;
        end else if (beat_valid && (beat_first || beat_line == 7'd1)) begin
            frame_c f;
            f = by_tag[beat_tag];
            if (beat_first && !beat_last)
                frame_types[10*beat_tag[1:0] +: 10] <= {1'b0, 9'($urandom)};
            else
                frame_types[10*beat_tag[1:0] +: 10] <= {1'b1, type_match(f, 20), type_match(f, 16), type_match(f, 12)};
        end
    end

    // end of the newest frame's last message, from the beat that reaches its
    // header while the beat count is exact, up to the frame's last beat
    always @(posedge clk) begin
        if (reset) begin
            free_known <= 1'b0;
            free_line <= 8'd0;
        end else if (beat_valid) begin
            int start, stop;
            if (beat_first || beat_last) begin
                free_known <= 1'b0;
            end else if (!free_known && last_message(by_tag[beat_tag], start, stop) &&
                         beat_line == 7'((start + 6) / 16) && beat_line <= 7'd6) begin
                free_known <= 1'b1;
                free_line <= ((stop + 15) / 16 > 255) ? 8'hff : 8'((stop + 15) / 16);
            end
        end
    end

    // ------------------------------------------------------------------
    // flow unit model

    // flow results: RESULT_DELAY cycles after the key beat's handshake, one every two cycles
    message_t scan_list [$];
    int key_beat_of [int][int];

    function automatic void note_messages(frame_c f);
        scan_messages(f, scan_list);
        foreach (scan_list[i]) begin
            result_t r;
            r.kind = scan_list[i].kind;
            r.tag = f.tag;
            r.index = scan_list[i].index;
            r.f = f;
            r.ready_at = -1;
            key_beat_of[f.tag][scan_list[i].index] = scan_list[i].key_beat;
            results.push_back(r);
        end
    endfunction

    always @(posedge clk) begin
        if (!reset) begin
            // the beat now on the bus was taken one cycle ago
            for (int i = result_next; i < results.size(); i++) begin
                if (results[i].ready_at < 0 && beat_valid && beat_tag == results[i].tag &&
                    by_tag[results[i].tag].handshake[key_beat_of[results[i].tag][results[i].index]] == cycle - 1) begin
                    longint at;
                    at = cycle - 1 + RESULT_DELAY;
                    if (at < last_result_at + 2)
                        at = last_result_at + 2;
                    results[i].ready_at = at;
                    last_result_at = at;
                end
            end
            if (result_valid && result_ready)
                result_next <= result_next + 1;
        end
    end

    // a result that reaches the head as its line 0 is captured has its line 1 only at
    // the program macros' outputs, and on late_line1 in the next cycle. Lines that the
    // interface leaves undefined carry random bits
    logic [127:0] unknown_line;
    logic         head_late;
    logic [127:0] head_line1;

    always @(posedge clk) begin
        unknown_line <= {$urandom, $urandom, $urandom, $urandom};
        late_line1 <= head_late ? head_line1 : {$urandom, $urandom, $urandom, $urandom};
    end

    always @(*) begin
        result_valid = 1'b0;
        result_line1_late = 1'b0;
        line1_read = unknown_line;
        head_late = 1'b0;
        head_line1 = '0;
        result_kind = 2'd0;
        result_tag = 8'd0;
        result_index = 6'd0;
        result_miss = 1'b0;
        result_seqerr = 1'b0;
        result_queue = 8'd0;
        result_line0 = '0;
        result_line1 = '0;
        result_offset = '0;
        if (results.size() > result_next && results[result_next].ready_at >= 0 &&
            results[result_next].ready_at <= cycle) begin
            frame_c f;
            program_t p;
            result_t r;
            r = results[result_next];
            f = r.f;
            p = programs[f.prog];
            result_valid = 1'b1;
            result_kind = r.kind;
            result_tag = r.tag;
            result_index = r.index;
            result_miss = f.miss[r.index];
            result_seqerr = f.seqerr[r.index];
            result_queue = f.queue[r.index];
            result_line0 = p.line0;
            head_line1 = p.line0[0] ? p.line1 : '0;
            head_late = p.line0[0] && r.ready_at == cycle;
            result_line1_late = head_late;
            result_line1 = head_late ? unknown_line : head_line1;
            line1_read = head_late ? head_line1 : unknown_line;
            result_offset = f.stream[r.index];
        end
    end

    bit trace = 0;

    // walks started before their types are final, and beats granted past the last message
    int type_waits = 0;
    int free_grants = 0;

    always @(posedge clk) begin
        if (!reset) begin
            if (u_walker.state != u_walker.ST_TYPE && u_walker.state_next == u_walker.ST_TYPE)
                type_waits++;
            if (u_aligner.grant_free && lead_ok)
                free_grants++;
        end
    end

    always @(posedge clk) begin
        if (trace && !reset)
            $display("%0d st=%0d off=%0d head=%0d used=%0d lead=%0b work=%0b tready=%0b beat=%0b/%0d res=%0b late=%0b pop=%0d sec=%0b/%0b dsc=%0b",
                     cycle, u_walker.state, u_walker.offset, u_walker.head_beat, u_aligner.fill, lead_ok,
                     walk_lead_work, s_tready, beat_valid, beat_tag, result_valid, result_line1_late, walk_pop, sec_valid, sec_ready, dsc_valid);
    end

    // ------------------------------------------------------------------
    // descriptor side

    int ready_percent = 100;
    logic [127:0] expected [$];
    int checked = 0;
    int records = 0;
    int with_error = 0;
    int with_roe = 0;
    int with_other = 0;
    int with_drop = 0;
    int latency_max = 0;
    int latency_count = 0;
    longint dsc_since = -1;
    longint last_record_at = 0;

    always @(posedge clk) begin
        if (reset)
            dsc_ready <= 1'b1;
        else
            dsc_ready <= ($urandom % 100) < ready_percent;
    end

    always @(posedge clk) begin
        if (!reset) begin
            if (dsc_valid && dsc_since < 0)
                dsc_since = cycle;
            if (dsc_valid && dsc_ready) begin
                check_descriptor(dsc_data, dsc_since);
                dsc_since = -1;
            end
        end
    end

    function automatic void check_descriptor(logic [127:0] d, longint since);
        frame_c f;
        if (!by_tag.exists(d[126:119])) begin
            $display("ERROR: descriptor with unknown tag %0d: %h", d[126:119], d);
            errors++;
            return;
        end
        f = by_tag[d[126:119]];
        if (expected.size() == 0) begin
            logic [127:0] list [$];
            reference(f, list);
            foreach (list[i])
                expected.push_back(list[i]);
        end
        if (verbose)
            $display("cycle %0d: %h", cycle, d);
        if (d !== expected[0]) begin
            $display("ERROR: cycle %0d tag %0d: got %h expected %h", cycle, f.tag, d, expected[0]);
            errors++;
        end
        if (d[127] == 1'b0) begin
            // the beat that completes the section header and its extensions,
            // counted to desc_valid behind the descriptor FIFO's output register
            int beat = (payload_at[0] - 1) / 16;
            if (beat >= f.handshake.size() || f.handshake[beat] < 0) begin
                $display("ERROR: cycle %0d tag %0d: section at offset %0d given before the beat of its header's last byte",
                         cycle, f.tag, d[106:96]);
                errors++;
            end else begin
                int latency = since - f.handshake[beat] + 1;
                if (latency > latency_max)
                    latency_max = latency;
                latency_count++;
                if (latency > 14)
                    $display("NOTE: tag %0d offset %0d latency %0d", f.tag, d[106:96], latency);
            end
        end else begin
            records++;
            last_record_at = cycle;
            with_error += d[118];
            with_roe += d[115];
            with_other += d[114];
            with_drop += d[111];
        end
        void'(expected.pop_front());
        void'(payload_at.pop_front());
        checked++;
    endfunction

    // ------------------------------------------------------------------
    // programs and runs


    initial begin
        programs[P_U28] = uplane_program(4, 28);
        programs[P_U37] = uplane_program(4, 37);
        programs[P_C] = cplane_program(8);
        programs[P_C9] = cplane_program(9);
        programs[P_U6] = uplane_program(6, 43);
        programs[P_U20] = uplane_program(4, 20);
    end

    task automatic run_until_idle(input int limit);
        int idle = 0;
        for (int c = 0; c < limit; c++) begin
            @(posedge clk);
            if (pending.size() == 0 && current == null && expected.size() == 0 && records == sent.size())
                idle++;
            else
                idle = 0;
            if (idle > 40)
                return;
        end
        $display("ERROR: run did not finish: %0d frames sent, %0d records, %0d pending", sent.size(), records, pending.size());
        errors++;
    endtask

    // one worst-case frame of the latency plan
    function automatic frame_c latency_frame(input int which);
        case (which)
            0: return uplane_frame(2, 1, 4, 28, 20, P_U28, 0);
            1: return cplane_frame(2, 12, 0, P_C, 0);
            2: return cplane_frame(2, 6, 3, P_C, 0);
            3: return cplane_frame(2, 2, 0, P_C9, 0);
            4: return cplane_frame(2, 12, 0, P_C9, 0);
            5: return cplane_frame(1, 12, 0, P_C9, 0);
            default: return uplane_frame(0, 1, 4, 28, 10, P_U28, 0);
        endcase
    endfunction

    task automatic latency_run();
        string names [7];
        int worst = 0;
        names[0] = "two-VLAN U-plane frame";
        names[1] = "two-VLAN C-plane, twelve sections";
        names[2] = "sections with three extensions";
        names[3] = "nine fields, two sections";
        names[4] = "nine fields, twelve sections";
        names[5] = "nine fields, one VLAN, twelve sections";
        names[6] = "untagged U-plane frame";
        for (int which = 0; which < 7; which++) begin
            int alone;
            // alone into an idle block, then eight back to back
            latency_max = 0;
            pending.push_back(latency_frame(which));
            run_until_idle(4000);
            alone = latency_max;
            latency_max = 0;
            repeat (8)
                pending.push_back(latency_frame(which));
            run_until_idle(8000);
            $display("latency: %s %0d alone, %0d back to back", names[which], alone, latency_max);
            worst = (alone > worst) ? alone : worst;
            worst = (latency_max > worst) ? latency_max : worst;
        end
        latency_max = 0;
        $display("FIGURE desc_latency_max %0d", worst);
        if (worst > 14) begin
            $display("ERROR: descriptor latency %0d above 14 cycles", worst);
            errors++;
        end
    endtask

    // back-to-back 64-byte frames with no gap at all, faster than the line rate,
    // so that the lead alone holds the latency
    task automatic saturated_run(input int frames);
        int start;
        real rate;
        min_len = 64;
        latency_max = 0;
        for (int i = 0; i < frames; i++) begin
            int vlans = $urandom % 3;
            frame_c f;
            // at most seven headers: U-plane one section of one PRB or two
            // empty sections, C-plane up to four sections less tags and extension
            if ($urandom % 2) begin
                if ($urandom % 3 != 0)
                    f = uplane_frame(vlans, 1, 4, 20, 1, P_U20, 0);
                else
                    f = uplane_frame(vlans, 2, 4, 20, 0, P_U20, 0);
            end else begin
                int ext = $urandom % 3 == 0;
                int limit = 4 - vlans - ext;
                f = cplane_frame(vlans, 1 + $urandom % limit, 0, P_C, 0);
                if (ext)
                    f = cplane_first_extension(vlans, 1 + $urandom % limit);
            end
            pending.push_back(f);
        end
        start = sent.size();
        run_until_idle(frames * 20 + 1000);
        rate = real'(frames - 1) * 84.0 * 8.0 /
               (real'(sent[sent.size() - 1].handshake[0] - sent[start].handshake[0]) * 8.138);
        $display("saturated: %0.2f Gb/s, descriptor latency at most %0d cycles", rate, latency_max);
        if (latency_max > 14) begin
            $display("ERROR: descriptor latency %0d above 14 cycles in saturated traffic", latency_max);
            errors++;
        end
        min_len = 60;
    endtask

    task automatic throughput_run(input int frames, input bit cplane_only);
        int start;
        longint first_due;
        real rate;
        paced = 1;
        min_len = 64;
        first_due = cycle + 4;
        for (int i = 0; i < frames; i++) begin
            int kind = cplane_only ? 1 : (i % 3);
            int vlans = (i / 3) % 3;
            frame_c f;
            if (kind == 0)
                f = uplane_frame(vlans, 1, 4, 20, 1, P_U20, 0);
            else
                f = cplane_frame(vlans, (vlans == 2) ? 2 : 3, 0, P_C, 0);
            pending.push_back(f);
            frame_due.push_back(first_due + longint'($floor(i * 8.2576)));
        end
        start = sent.size() + 100;
        run_until_idle(frames * 20 + 1000);
        // line rate from the first beats of the 101st and the last frame
        rate = real'(frames - 101) * 84.0 * 8.0 /
               (real'(sent[sent.size() - 1].handshake[0] - sent[start].handshake[0]) * 8.138);
        $display("FIGURE gbps_64b %0.2f (%0d frames)", rate, frames);
        paced = 0;
        min_len = 60;
    endtask

    // frames that must walk cleanly: their records carry sections and no error
    task automatic directed_run();
        frame_c list [$];
        int errors_before = with_error;
        int records_before = records;
        int checked_before = checked;
        list.push_back(concat_frame(1, 4));
        list.push_back(concat_frame(0, 3));
        list.push_back(roe_frame(2, 3));
        list.push_back(extension_frame(0, 1, 255, 0));
        list.push_back(extension_frame(2, 3, 1, 0));
        list.push_back(uplane_frame(1, 3, 6, 43, 12, P_U6, 7));
        foreach (list[i])
            pending.push_back(list[i]);
        run_until_idle(20000);
        $display("directed: %0d frames, %0d section descriptors, %0d walk errors",
                 records - records_before, checked - checked_before - (records - records_before),
                 with_error - errors_before);
        if (with_error != errors_before || checked - checked_before <= 2 * list.size()) begin
            $display("ERROR: a directed frame did not walk cleanly");
            errors++;
        end
    endtask

    // frames that end inside a section header or its extension: the section is
    // withdrawn and the record has the walk error
    task automatic cut_run();
        frame_c list [$];
        int errors_before = with_error;
        int records_before = records;
        int cut_before = cut_sections;
        for (int vlans = 0; vlans < 3; vlans++) begin
            frame_c f;
            f = extension_frame(vlans, 1, 255, 0);
            f.len = 60 + $urandom % 900;
            list.push_back(f);
            f = cplane_frame(vlans, 4, 0, P_C, 0);
            f.len = 30 + 4 * vlans + 16 + 1 + $urandom % 7;
            list.push_back(f);
            f = uplane_frame(vlans, 3, 4, 28, 2, P_U28, 0);
            f.len = 26 + 4 * vlans + 60 + 1 + $urandom % 3;
            list.push_back(f);
        end
        foreach (list[i])
            pending.push_back(list[i]);
        run_until_idle(20000);
        $display("cut: %0d frames, %0d sections cut, %0d walk errors",
                 records - records_before, cut_sections - cut_before, with_error - errors_before);
        if (cut_sections - cut_before != list.size() || with_error - errors_before != list.size()) begin
            $display("ERROR: a frame cut inside a section header was not walked as such");
            errors++;
        end
    endtask

    task automatic random_run(input int frames);
        for (int i = 0; i < frames; i++) begin
            int kind = $urandom % 11;
            int vlans = $urandom % 3;
            frame_c f;
            case (kind)
                0: f = uplane_frame(vlans, 1 + $urandom % 3, 4, 28, 1 + $urandom % 20, P_U28, $urandom % 3);
                1: f = uplane_frame(vlans, 1 + $urandom % 2, 6, 43, 1 + $urandom % 10, P_U6, 0);
                2: f = cplane_frame(vlans, 1 + $urandom % 12, $urandom % 4, P_C, $urandom % 5);
                3: f = cplane_frame(vlans, 1 + $urandom % 8, $urandom % 2, P_C9, 0);
                4: begin
                    f = new_frame(60 + $urandom % 100, P_C);
                    void'(put_eth(f, vlans, ($urandom % 2) ? 16'h88f7 : 16'h0800));
                end
                5: begin
                    f = cplane_frame(vlans, 1 + $urandom % 6, $urandom % 3, P_C, $urandom % 5);
                    // corrupt a few bytes after the Ethernet header
                    for (int c = 0; c < 1 + $urandom % 3; c++)
                        f.data[14 + $urandom % (f.len - 14)] = $urandom;
                end
                6: f = concat_frame(vlans, 1 + $urandom % 4);
                7: f = roe_frame(vlans, 1 + $urandom % 3);
                8: begin
                    // extensions of zero, one and the largest length, some left dangling
                    int words = ($urandom % 3 == 0) ? 0 : (($urandom % 2) ? 1 : 255);
                    f = extension_frame(vlans, 1 + $urandom % 2, words, $urandom % 2);
                end
                9: begin
                    // a frame cut short, within or after its key
                    f = uplane_frame(vlans, 2, 4, 28, 2 + $urandom % 4, P_U28, 0);
                    f.len = 20 + $urandom % (f.len - 20);
                end
                default: begin
                    // a frame over 2,048 bytes, stored and walked as its first 2,048
                    f = uplane_frame(vlans, 1, 4, 37, 60 + $urandom % 10, P_U37, 0);
                    if (f.len > 2048) begin
                        f.len = 2048;
                        f.oversize = 1;
                    end
                end
            endcase
            f.macerr = ($urandom % 10) == 0;
            pending.push_back(f);
        end
        run_until_idle(frames * 400 + 2000);
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "all";
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));
        void'($value$plusargs("stall=%d", stall_percent));
        verbose = $test$plusargs("verbose");
        trace = $test$plusargs("trace");
        void'($value$plusargs("ready=%d", ready_percent));

        repeat (10) @(posedge clk);
        reset <= 1'b0;
        repeat (5) @(posedge clk);

        if (test_name == "latency" || test_name == "all")
            latency_run();
        if (test_name == "throughput" || test_name == "all") begin
            int frames;
            if (!$value$plusargs("frames=%d", frames))
                frames = 1000;
            throughput_run(frames, 0);
            throughput_run(frames, 1);
        end
        if (test_name == "saturated" || test_name == "all")
            saturated_run(1000);
        if (test_name == "directed" || test_name == "all")
            directed_run();
        if (test_name == "cut" || test_name == "all")
            cut_run();
        if (test_name == "random" || test_name == "all")
            random_run(300);

        $display("records: %0d with a walk error, %0d RoE, %0d non-O-RAN, %0d dropped",
                 with_error, with_roe, with_other, with_drop);
        $display("walks started before their frame's types were final %0d, grants past the last message %0d",
                 type_waits, free_grants);
        if (test_name == "all" && (type_waits == 0 || free_grants == 0)) begin
            $display("ERROR: no walk started before its frame's types were final, or no beat was granted past a last message");
            errors++;
        end
        $display("checked %0d descriptors and records, %0d frames, %0d errors, %0d sections cut by the frame's end",
                 checked, sent.size(), errors, cut_sections);
        if (errors == 0) begin
            $display("TEST PASS");
        end else begin
            $display("TEST FAIL (%0d errors)", errors);
            $error("failed");
        end
        $finish;
    end

endmodule

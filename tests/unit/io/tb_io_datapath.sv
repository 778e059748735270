`timescale 1ns/1ps

module tb_io_datapath;

    logic clk = 1'b0;
    always #4.069 clk = ~clk;

    logic reset = 1'b1;
    logic scan_en = 1'b0;

    // ports
    logic [127:0] s_axis_tdata = '0;
    logic [15:0]  s_axis_tkeep = '0;
    logic         s_axis_tlast = 1'b0;
    logic         s_axis_tuser = 1'b0;
    logic         s_axis_tvalid = 1'b0;
    wire          s_axis_tready;

    wire  [127:0] m_axis_tdata;
    wire  [15:0]  m_axis_tkeep;
    wire          m_axis_tlast;
    wire  [15:0]  m_axis_tuser;
    wire          m_axis_tvalid;
    logic         m_axis_tready = 1'b0;

    wire  [127:0] desc_data;
    wire          desc_valid;
    logic         desc_ready = 1'b0;

    logic cfg_enable = 1'b1;
    logic aligner_room = 1'b1;
    logic lead_ok = 1'b1;
    logic lead_ok_last = 1'b1;
    logic lead_ok_taken = 1'b1;
    logic key_room = 1'b1;

    // internal buses
    wire         slot_release;
    wire         beat_valid;
    wire [127:0] beat_data;
    wire [15:0]  beat_keep;
    wire         beat_first;
    wire         beat_last;
    wire         beat_macerr;
    wire         beat_oversize;
    wire [7:0]   beat_tag;
    wire [1:0]   beat_slot;
    wire [6:0]   beat_line;
    wire         ev_frame;

    logic         dsc_valid = 1'b0;
    logic [127:0] dsc_data = '0;
    wire          dsc_ready;
    wire          eof_taken;
    wire          eof_dropped;
    wire [11:0]   eof_tuser;
    wire          ev_desc;
    wire          ev_dropped;

    wire         read_valid;
    wire [8:0]   read_addr;
    wire         capture_valid;
    wire [127:0] capture_data;

    logic         mem_req = 1'b0;
    logic         mem_write = 1'b0;
    logic [8:0]   mem_addr = '0;
    logic [127:0] mem_wdata = '0;
    wire          mem_done;
    wire [127:0]  mem_rdata;

    thdr_ingress u_ingress (
        .clk           (clk),
        .reset         (reset),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tkeep  (s_axis_tkeep),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .cfg_enable    (cfg_enable),
        .aligner_room  (aligner_room),
        .lead_ok       (lead_ok),
        .lead_ok_last  (lead_ok_last),
        .lead_ok_taken (lead_ok_taken),
        .key_room      (key_room),
        .slot_release  (slot_release),
        .beat_valid    (beat_valid),
        .beat_data     (beat_data),
        .beat_keep     (beat_keep),
        .beat_first    (beat_first),
        .beat_last     (beat_last),
        .beat_macerr   (beat_macerr),
        .beat_oversize (beat_oversize),
        .beat_tag      (beat_tag),
        .beat_slot     (beat_slot),
        .beat_line     (beat_line),
        .ev_frame      (ev_frame)
    );

    thdr_frame_buffer u_frame_buffer (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .beat_valid    (beat_valid),
        .beat_data     (beat_data),
        .beat_slot     (beat_slot),
        .beat_line     (beat_line),
        .read_valid    (read_valid),
        .read_addr     (read_addr),
        .capture_valid (capture_valid),
        .capture_data  (capture_data),
        .mem_req       (mem_req),
        .mem_write     (mem_write),
        .mem_addr      (mem_addr),
        .mem_wdata     (mem_wdata),
        .mem_done      (mem_done),
        .mem_rdata     (mem_rdata)
    );

    thdr_frames_out u_frames_out (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .beat_valid    (beat_valid),
        .beat_last     (beat_last),
        .beat_keep     (beat_keep),
        .beat_slot     (beat_slot),
        .beat_line     (beat_line),
        .eof_taken     (eof_taken),
        .eof_dropped   (eof_dropped),
        .eof_tuser     (eof_tuser),
        .read_valid    (read_valid),
        .read_addr     (read_addr),
        .capture_valid (capture_valid),
        .capture_data  (capture_data),
        .slot_release  (slot_release),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready)
    );

    thdr_desc_fifo u_desc_fifo (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .dsc_valid   (dsc_valid),
        .dsc_data    (dsc_data),
        .dsc_ready   (dsc_ready),
        .desc_data   (desc_data),
        .desc_valid  (desc_valid),
        .desc_ready  (desc_ready),
        .eof_taken   (eof_taken),
        .eof_dropped (eof_dropped),
        .eof_tuser   (eof_tuser),
        .ev_desc     (ev_desc),
        .ev_dropped  (ev_dropped)
    );

    // run settings
    int errors = 0;
    int p_valid = 100;
    int p_mready = 100;
    int p_dready = 100;
    int p_credit = 100;
    bit split_lead = 1'b0;
    int max_len = 300;
    int min_len = 64;
    int p_long = 0;
    int p_short = 5;
    int p_err = 10;
    int p_reset = 0;
    int p_mem = 0;
    int cycle = 0;
    logic tx_stop = 1'b0;

    task automatic fail(string what);
        errors++;
        if (errors < 20) begin
            $display("ERROR cycle %0d: %s", cycle, what);
        end
    endtask

    // MAC model
    byte unsigned tx_frame[$];
    int           tx_pos = 0;
    logic         tx_err = 1'b0;

    function automatic int pick_length();
        int r = $urandom_range(0, 99);
        if (r < p_long) begin
            return $urandom_range(2030, 2100);
        end
        if (r < p_long + p_short) begin
            return $urandom_range(1, 63);
        end
        return $urandom_range(min_len, max_len);
    endfunction

    task automatic new_frame();
        int len = pick_length();
        tx_frame.delete();
        for (int i = 0; i < len; i++) begin
            tx_frame.push_back(8'($urandom));
        end
        tx_pos = 0;
        tx_err = ($urandom_range(0, 99) < p_err);
    endtask

    task automatic drive_beat();
        int n = tx_frame.size() - tx_pos;
        if (n > 16) begin
            n = 16;
        end
        s_axis_tdata = '0;
        s_axis_tkeep = '0;
        for (int i = 0; i < n; i++) begin
            s_axis_tdata[8*i +: 8] = tx_frame[tx_pos + i];
            s_axis_tkeep[i] = 1'b1;
        end
        s_axis_tlast = (tx_pos + n == tx_frame.size());
        s_axis_tuser = s_axis_tlast & tx_err;
    endtask

    // expected frames, taken at the pins
    typedef struct {
        byte unsigned data[$];
        int           tag;
        logic         dropped;
        logic         oversize;
        logic         macerr;
        logic         record_taken;
        logic [11:0]  status;
    } frame_t;

    frame_t      expect_frames[$];
    frame_t      open_frame;
    logic        frame_open = 1'b0;
    logic        discarding = 1'b1;
    int          accepted = 0;
    int          record_count = 0;

    // extractor model
    logic [127:0] dsc_queue[$];
    int           dsc_delay[$];
    logic [127:0] link_expect[$];
    int           open_tag = 0;

    // output checker
    int          out_frame_bytes = 0;
    int          frames_out = 0;
    int          beats_out = 0;
    int          beats_in = 0;
    int          dropped_seen = 0;
    int          oversize_seen = 0;
    logic        mem_pending = 1'b0;
    int          mem_wait = 0;

    // lead decision that the pins selected at the last edge
    logic        lead_chosen = 1'b0;
    int          lead_refused = 0;

    // previous output state for the stability check
    logic         m_hold = 1'b0;
    logic [160:0] m_prev;
    logic         d_hold = 1'b0;
    logic [127:0] d_prev;

    always @(posedge clk) begin
        cycle <= cycle + 1;

        if (reset) begin
            // everything in flight is lost; the MAC may be mid-frame
            expect_frames.delete();
            frame_open = 1'b0;
            discarding = 1'b1;
            accepted = 0;
            record_count = 0;
            dsc_queue.delete();
            dsc_delay.delete();
            link_expect.delete();
            out_frame_bytes = 0;
            lead_chosen = 1'b0;
            m_hold = 1'b0;
            d_hold = 1'b0;
            mem_pending = 1'b0;
        end else begin
            // s_axis_tready only after a lead decision that allows it
            if (s_axis_tready && !lead_chosen) begin
                fail("s_axis_tready after the selected lead decision refused a beat");
            end
            lead_chosen = !(s_axis_tvalid && s_axis_tready) ? lead_ok :
                          s_axis_tlast ? lead_ok_last : lead_ok_taken;
            if (!lead_chosen && (lead_ok || lead_ok_last || lead_ok_taken)) begin
                lead_refused++;
            end

            // pin handshake
            if (s_axis_tvalid && s_axis_tready) begin
                beats_in++;
                if (discarding) begin
                    if (s_axis_tlast) begin
                        discarding = 1'b0;
                    end
                end else begin
                    if (!frame_open) begin
                        open_frame.data.delete();
                        open_frame.tag = accepted % 256;
                        open_frame.record_taken = 1'b0;
                        accepted++;
                        frame_open = 1'b1;
                    end
                    for (int i = 0; i < 16; i++) begin
                        if (s_axis_tkeep[i]) begin
                            open_frame.data.push_back(s_axis_tdata[8*i +: 8]);
                        end
                    end
                    if (s_axis_tlast) begin
                        open_frame.oversize = 1'b0;
                        open_frame.macerr = s_axis_tuser;
                        open_frame.dropped = s_axis_tuser;
                        expect_frames.push_back(open_frame);
                        frame_open = 1'b0;
                    end else if (open_frame.data.size() == 2048) begin
                        // cut at the slot's last line, the rest is discarded
                        open_frame.oversize = 1'b1;
                        open_frame.macerr = 1'b0;
                        open_frame.dropped = 1'b1;
                        expect_frames.push_back(open_frame);
                        frame_open = 1'b0;
                        discarding = 1'b1;
                    end
                end
            end

            // beat bus: extractor model
            if (beat_valid && beat_first) begin
                open_tag = beat_tag;
            end
            if (beat_valid && beat_last) begin
                automatic int           sections = $urandom_range(0, 3);
                automatic logic [127:0] word;
                automatic logic [3:0]   flags = 4'($urandom);
                for (int s = 0; s < sections; s++) begin
                    word = {$urandom, $urandom, $urandom, $urandom};
                    word[127] = 1'b0;
                    word[126:119] = 8'(open_tag);
                    dsc_queue.push_back(word);
                    dsc_delay.push_back(cycle + $urandom_range(2, 8));
                end
                word = '0;
                word[127] = 1'b1;
                word[126:119] = 8'(open_tag);
                word[118] = flags[0];
                word[117] = flags[1];
                word[116] = flags[2];
                word[114] = flags[3];
                word[113] = beat_macerr;
                word[112] = beat_oversize;
                word[111] = beat_macerr | beat_oversize;
                word[110:103] = 8'(sections);
                dsc_queue.push_back(word);
                dsc_delay.push_back(cycle + $urandom_range(3, 12));
            end

            // extractor output handshake
            if (dsc_valid && dsc_ready) begin
                link_expect.push_back(dsc_queue.pop_front());
                void'(dsc_delay.pop_front());
            end

            // descriptor link
            if (d_hold && (!desc_valid || desc_data != d_prev)) begin
                fail("desc_data changed or desc_valid fell before desc_ready");
            end
            d_hold = desc_valid && !desc_ready;
            d_prev = desc_data;
            if (desc_valid && desc_ready) begin
                if (link_expect.size() == 0) begin
                    fail("descriptor on the link that was never sent");
                end else begin
                    automatic logic [127:0] want = link_expect.pop_front();
                    if (want != desc_data) begin
                        fail($sformatf("descriptor %h, expected %h", desc_data, want));
                    end
                end
                if (desc_data[127]) begin
                    if (record_count >= expect_frames.size()) begin
                        fail("record for a frame that was never completed");
                    end else begin
                        if (expect_frames[record_count].tag != desc_data[126:119]) begin
                            fail($sformatf("record tag %0d, frame tag %0d", desc_data[126:119], expect_frames[record_count].tag));
                        end
                        if (expect_frames[record_count].dropped != desc_data[111]) begin
                            fail("record dropped flag differs from the frame");
                        end
                        if (expect_frames[record_count].oversize != desc_data[112]) begin
                            fail("record oversize flag differs from the frame");
                        end
                        expect_frames[record_count].record_taken = 1'b1;
                        expect_frames[record_count].status = {desc_data[114], desc_data[116], desc_data[117], desc_data[118], desc_data[126:119]};
                        record_count++;
                    end
                end
            end

            // drop frames that never leave
            while (expect_frames.size() != 0 && expect_frames[0].record_taken && expect_frames[0].dropped) begin
                dropped_seen++;
                if (expect_frames[0].oversize) begin
                    oversize_seen++;
                end
                void'(expect_frames.pop_front());
                record_count--;
            end

            // output stream
            if (m_hold && (!m_axis_tvalid || {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser} != m_prev)) begin
                fail("output beat changed or tvalid fell before tready");
            end
            m_hold = m_axis_tvalid && !m_axis_tready;
            m_prev = {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser};
            if (m_axis_tvalid && m_axis_tready) begin
                beats_out++;
                if (expect_frames.size() == 0) begin
                    fail("output beat with no frame expected");
                end else if (!expect_frames[0].record_taken) begin
                    fail("output beat before the frame's record was taken");
                end else begin
                    automatic int remain = expect_frames[0].data.size() - out_frame_bytes;
                    automatic int n = (remain > 16) ? 16 : remain;
                    automatic logic [15:0] keep = '0;
                    for (int i = 0; i < n; i++) begin
                        keep[i] = 1'b1;
                        if (m_axis_tdata[8*i +: 8] != expect_frames[0].data[out_frame_bytes + i]) begin
                            fail($sformatf("frame %0d byte %0d differs", expect_frames[0].tag, out_frame_bytes + i));
                            break;
                        end
                    end
                    if (keep != m_axis_tkeep) begin
                        fail($sformatf("tkeep %h, expected %h", m_axis_tkeep, keep));
                    end
                    if (m_axis_tlast != (remain <= 16)) begin
                        fail("tlast misplaced");
                    end
                    if (m_axis_tuser != {4'd0, expect_frames[0].status}) begin
                        fail($sformatf("tuser %h, expected %h", m_axis_tuser, expect_frames[0].status));
                    end
                    out_frame_bytes += n;
                    if (m_axis_tlast) begin
                        void'(expect_frames.pop_front());
                        record_count--;
                        out_frame_bytes = 0;
                        frames_out++;
                    end
                end
            end

            // indirect read during traffic completes
            if (mem_done) begin
                mem_pending = 1'b0;
            end
            if (mem_pending) begin
                mem_wait++;
                if (mem_wait > 2000) begin
                    fail("indirect frame buffer read never completed");
                    mem_pending = 1'b0;
                end
            end
        end
    end

    // stimulus, driven after the edge
    logic tx_active = 1'b0;

    always @(posedge clk) begin
        #1;
        if (!reset && mem_done) begin
            mem_req = 1'b0;
        end
        if (s_axis_tvalid && s_axis_tready) begin
            tx_pos += 16;
            if (tx_pos >= tx_frame.size()) begin
                tx_active = 1'b0;
            end
        end
        if (!s_axis_tvalid || s_axis_tready) begin
            if (!tx_active && !tx_stop) begin
                new_frame();
                tx_active = 1'b1;
            end
            if (tx_active && (tx_stop || $urandom_range(0, 99) < p_valid)) begin
                drive_beat();
                s_axis_tvalid = 1'b1;
            end else begin
                s_axis_tvalid = 1'b0;
            end
        end
        m_axis_tready = ($urandom_range(0, 99) < p_mready);
        desc_ready = ($urandom_range(0, 99) < p_dready);
        aligner_room = ($urandom_range(0, 99) < p_credit);
        key_room = ($urandom_range(0, 99) < p_credit);
        lead_ok = ($urandom_range(0, 99) < p_credit);
        lead_ok_last = lead_ok;
        lead_ok_taken = lead_ok;
        if (split_lead) begin
            lead_ok_last = ($urandom_range(0, 99) < p_credit);
            lead_ok_taken = ($urandom_range(0, 99) < p_credit);
        end
        dsc_valid = !reset && dsc_queue.size() != 0 && cycle >= dsc_delay[0] && ($urandom_range(0, 99) < p_credit);
        dsc_data = (dsc_queue.size() != 0) ? dsc_queue[0] : '0;
        if (!reset && !mem_req && !mem_pending && ($urandom_range(0, 999) < p_mem)) begin
            mem_req = 1'b1;
            mem_write = 1'b0;
            mem_addr = 9'($urandom);
            mem_pending = 1'b1;
            mem_wait = 0;
        end
        if (reset) begin
            mem_req = 1'b0;
        end
        if (!reset && ($urandom_range(0, 99999) < p_reset)) begin
            reset = 1'b1;
        end else if (reset && ($urandom_range(0, 3) == 0)) begin
            reset = 1'b0;
        end
    end

    task automatic measure(string name, real min_rate);
        int start_cycle;
        int start_in;
        int start_out;
        real rate_in;
        real rate_out;
        run(2000);
        start_cycle = cycle;
        start_in = beats_in;
        start_out = beats_out;
        run(20000);
        rate_in = real'(beats_in - start_in) / real'(cycle - start_cycle);
        rate_out = real'(beats_out - start_out) / real'(cycle - start_cycle);
        $display("FIGURE %s_beats_per_cycle in %0.3f out %0.3f", name, rate_in, rate_out);
        if (rate_in < min_rate || rate_out < min_rate) begin
            fail($sformatf("%s frames below %0.3f beats per cycle", name, min_rate));
        end
    endtask

    task automatic run(int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    task automatic drain();
        int idle = 0;
        int limit = cycle + 20000;
        tx_stop = 1'b1;
        while (idle < 400 && cycle < limit) begin
            @(posedge clk);
            idle = (expect_frames.size() == 0 && !tx_active) ? idle + 1 : 0;
        end
        if (expect_frames.size() != 0 || tx_active) begin
            fail($sformatf("%0d frames never left", expect_frames.size()));
        end
        tx_stop = 1'b0;
    endtask

    // indirect access while idle
    task automatic indirect(logic write, logic [8:0] addr, logic [127:0] wdata, output logic [127:0] rdata);
        @(posedge clk);
        #1;
        mem_req = 1'b1;
        mem_write = write;
        mem_addr = addr;
        mem_wdata = wdata;
        do begin
            @(posedge clk);
        end while (!mem_done);
        rdata = mem_rdata;
        #1;
        mem_req = 1'b0;
    endtask

    initial begin
        logic [127:0] data;
        logic [127:0] words[8];

        run(10);
        reset = 1'b0;

        // random traffic with random ready patterns
        p_valid = 70;
        p_mready = 60;
        p_dready = 60;
        p_credit = 90;
        p_long = 3;
        run(30000);
        drain();
        $display("random: frames out %0d, dropped %0d, oversize %0d", frames_out, dropped_seen, oversize_seen);

        // the three lead decisions drawn apart, so that a wrong choice shows
        p_credit = 60;
        split_lead = 1'b1;
        run(10000);
        split_lead = 1'b0;
        p_credit = 90;
        drain();
        $display("lead decisions: %0d refusals chosen over a decision that allowed a beat", lead_refused);
        if (lead_refused < 100) begin
            fail("too few lead decisions that differ");
        end

        // resets in mid-traffic, indirect reads during traffic
        p_valid = 80;
        p_reset = 40;
        p_mem = 20;
        run(40000);
        p_reset = 0;
        p_mem = 0;
        drain();
        $display("resets: frames out %0d", frames_out);

        // held output stream: descriptors keep flowing, ingress stops at four slots
        p_valid = 100;
        p_mready = 0;
        p_dready = 100;
        p_long = 0;
        max_len = 200;
        run(3000);
        if (link_expect.size() != 0 || dsc_queue.size() != 0) begin
            fail("descriptor link waited for the output stream");
        end
        if (s_axis_tready) begin
            fail("ingress still ready with every slot full");
        end
        p_mready = 100;
        drain();

        // full rate, 1,500-byte frames
        p_valid = 100;
        p_mready = 100;
        p_dready = 100;
        p_credit = 100;
        p_err = 0;
        p_short = 0;
        min_len = 1500;
        max_len = 1500;
        measure("1500b", 0.95);
        drain();

        // full rate, 64-byte frames
        min_len = 64;
        max_len = 64;
        // 10 Gb/s is four beats every 8.26 cycles
        measure("64b", 4.0 / 8.26);
        drain();
        p_valid = 0;

        // indirect write and read back while idle
        for (int i = 0; i < 8; i++) begin
            words[i] = {$urandom, $urandom, $urandom, $urandom};
            indirect(1'b1, 9'(i * 67), words[i], data);
        end
        for (int i = 0; i < 8; i++) begin
            indirect(1'b0, 9'(i * 67), '0, data);
            if (data != words[i]) begin
                fail($sformatf("indirect line %0d read %h, wrote %h", i * 67, data, words[i]));
            end
        end

        $display("frames out %0d, beats in %0d, beats out %0d", frames_out, beats_in, beats_out);
        if (errors == 0 && frames_out > 200) begin
            $display("TEST PASS");
        end else begin
            $display("TEST FAIL (%0d errors)", errors);
            $error("failed");
        end
        $finish;
    end

endmodule

`timescale 1ns/1ps

module tb_io_top;

    logic clk = 1'b0;
    logic cfg_clk = 1'b0;
    always #4.069 clk = ~clk;
    always #10.0 cfg_clk = ~cfg_clk;

    logic rst_n = 1'b0;
    logic cfg_rst_n = 1'b0;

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
    logic         m_axis_tready = 1'b1;
    wire  [127:0] desc_data;
    wire          desc_valid;
    logic         desc_ready = 1'b1;
    logic [255:0] pb_in_data = '0;
    logic [15:0]  pb_in_ctrl = '0;
    wire  [255:0] pb_out_data;
    wire  [15:0]  pb_out_ctrl;
    logic         cfg_req = 1'b0;
    logic         cfg_write = 1'b0;
    logic [7:0]   cfg_addr = '0;
    logic [31:0]  cfg_wdata = '0;
    wire          cfg_ack;
    wire          cfg_error;
    wire  [31:0]  cfg_rdata;
    wire  [7:0]   scan_out;

    toubkal_hdr dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .cfg_clk       (cfg_clk),
        .cfg_rst_n     (cfg_rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tkeep  (s_axis_tkeep),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .desc_data     (desc_data),
        .desc_valid    (desc_valid),
        .desc_ready    (desc_ready),
        .pb_in_data    (pb_in_data),
        .pb_in_ctrl    (pb_in_ctrl),
        .pb_out_data   (pb_out_data),
        .pb_out_ctrl   (pb_out_ctrl),
        .cfg_req       (cfg_req),
        .cfg_write     (cfg_write),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_ack       (cfg_ack),
        .cfg_error     (cfg_error),
        .cfg_rdata     (cfg_rdata),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    int errors = 0;
    int cycle = 0;

    task automatic fail(string what);
        errors++;
        if (errors < 20) begin
            $display("ERROR cycle %0d: %s", cycle, what);
        end
    endtask

    // crossing bus: exactly two cycles, whatever the resets do
    logic [271:0] pb_history[$];
    int           pb_checked = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        pb_history.push_back({pb_in_ctrl, pb_in_data});
        if (pb_history.size() > 3) begin
            void'(pb_history.pop_front());
        end
        if (pb_history.size() == 3) begin
            if ({pb_out_ctrl, pb_out_data} != pb_history[0]) begin
                fail("crossing bus output is not the input of two cycles before");
            end
            pb_checked++;
        end
        #1;
        pb_in_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        pb_in_ctrl = 16'($urandom);
    end

    // register port master
    task automatic cfg_access(logic write, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
        @(posedge cfg_clk);
        #1;
        cfg_req = 1'b1;
        cfg_write = write;
        cfg_addr = addr;
        cfg_wdata = wdata;
        do begin
            @(posedge cfg_clk);
        end while (!cfg_ack);
        rdata = cfg_rdata;
        if (cfg_error) begin
            fail($sformatf("cfg_error at address %h", addr));
        end
        #1;
        cfg_req = 1'b0;
        @(posedge cfg_clk);
    endtask

    // frames: an IPv4 type, so the walker ends each at its type
    byte unsigned frames[$][$];
    int           sent = 0;
    int           received = 0;
    int           records = 0;
    int           out_bytes = 0;

    task automatic send_frame(int len, logic keep);
        byte unsigned frame[$];
        for (int i = 0; i < len; i++) begin
            frame.push_back(8'($urandom));
        end
        frame[12] = 8'h08;
        frame[13] = 8'h00;
        if (keep) begin
            frames.push_back(frame);
        end
        for (int pos = 0; pos < len; pos += 16) begin
            @(posedge clk);
            #1;
            s_axis_tvalid = 1'b1;
            s_axis_tdata = '0;
            s_axis_tkeep = '0;
            for (int i = 0; i < 16 && pos + i < len; i++) begin
                s_axis_tdata[8*i +: 8] = frame[pos + i];
                s_axis_tkeep[i] = 1'b1;
            end
            s_axis_tlast = (pos + 16 >= len);
            do begin
                @(posedge clk);
            end while (!s_axis_tready);
            #1;
            s_axis_tvalid = 1'b0;
        end
        sent++;
    endtask

    // back-to-back frames, one beat a cycle while s_axis_tready allows
    task automatic stream_frames(int count, int min_len, int max_len);
        byte unsigned beats[$][$];
        logic         lasts[$];
        for (int n = 0; n < count; n++) begin
            byte unsigned frame[$];
            int len = $urandom_range(min_len, max_len);
            for (int i = 0; i < len; i++) begin
                frame.push_back(8'($urandom));
            end
            frame[12] = 8'h08;
            frame[13] = 8'h00;
            frames.push_back(frame);
            for (int pos = 0; pos < len; pos += 16) begin
                byte unsigned beat[$];
                for (int i = 0; i < 16 && pos + i < len; i++) begin
                    beat.push_back(frame[pos + i]);
                end
                beats.push_back(beat);
                lasts.push_back(pos + 16 >= len);
            end
        end
        while (beats.size() != 0) begin
            @(posedge clk);
            if (s_axis_tvalid && s_axis_tready) begin
                void'(beats.pop_front());
                void'(lasts.pop_front());
            end
            #1;
            s_axis_tvalid = (beats.size() != 0);
            s_axis_tdata = '0;
            s_axis_tkeep = '0;
            s_axis_tlast = 1'b0;
            if (beats.size() != 0) begin
                for (int i = 0; i < beats[0].size(); i++) begin
                    s_axis_tdata[8*i +: 8] = beats[0][i];
                    s_axis_tkeep[i] = 1'b1;
                end
                s_axis_tlast = lasts[0];
            end
        end
        sent += count;
    endtask

    always @(posedge clk) begin
        if (desc_valid && desc_ready) begin
            if (!desc_data[127] || !desc_data[114]) begin
                fail($sformatf("expected a non-O-RAN record, got %h", desc_data));
            end else if (desc_data[126:119] != 8'(records)) begin
                fail($sformatf("record tag %0d, expected %0d", desc_data[126:119], records));
            end else if (records < frames.size() && desc_data[102:91] != 12'(frames[records].size())) begin
                fail($sformatf("record bytes %0d, expected %0d", desc_data[102:91], frames[records].size()));
            end
            records++;
        end
        if (m_axis_tvalid && m_axis_tready) begin
            if (received >= frames.size()) begin
                fail("frame out that was never sent");
            end else begin
                for (int i = 0; i < 16; i++) begin
                    if (m_axis_tkeep[i] && m_axis_tdata[8*i +: 8] != frames[received][out_bytes + i]) begin
                        fail($sformatf("frame %0d byte %0d differs", received, out_bytes + i));
                        break;
                    end
                end
                if (m_axis_tuser != {4'd0, 4'b1000, 8'(received)}) begin
                    fail($sformatf("tuser %h on frame %0d", m_axis_tuser, received));
                end
                out_bytes += 16;
                if (m_axis_tlast) begin
                    if (out_bytes < frames[received].size() || out_bytes >= frames[received].size() + 16) begin
                        fail($sformatf("frame %0d ended at %0d bytes", received, out_bytes));
                    end
                    received++;
                    out_bytes = 0;
                end
            end
        end
        #1;
        m_axis_tready = ($urandom_range(0, 3) != 0);
        desc_ready = ($urandom_range(0, 3) != 0);
    end

    initial begin
        logic [31:0] rdata;
        int          timeout;

        repeat (12) @(posedge cfg_clk);
        #1;
        rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        repeat (4) @(posedge cfg_clk);

        cfg_access(1'b0, 8'h00, 32'd0, rdata);
        if (rdata != 32'h54484452) begin
            fail($sformatf("ID reads %h", rdata));
        end
        if (s_axis_tready) begin
            fail("s_axis_tready high while CONTROL.enable is 0");
        end
        cfg_access(1'b1, 8'h01, 32'd1, rdata);

        // the first frame after the reset is discarded
        send_frame(100, 1'b0);
        for (int n = 0; n < 60; n++) begin
            send_frame($urandom_range(60, 400), 1'b1);
        end
        timeout = 0;
        while ((received < frames.size() || records < frames.size()) && timeout < 20000) begin
            @(posedge clk);
            timeout++;
        end
        if (received != frames.size() || records != frames.size()) begin
            fail($sformatf("%0d of %0d frames and %0d records came out", received, frames.size(), records));
        end

        // short frames back to back
        stream_frames(150, 14, 40);
        stream_frames(60, 60, 300);
        timeout = 0;
        while ((received < frames.size() || records < frames.size()) && timeout < 20000) begin
            @(posedge clk);
            timeout++;
        end
        if (received != frames.size() || records != frames.size()) begin
            fail($sformatf("%0d of %0d streamed frames and %0d records came out", received, frames.size(), records));
        end

        cfg_access(1'b0, 8'h08, 32'd0, rdata);
        if (rdata != 32'(frames.size())) begin
            fail($sformatf("FRAMES reads %0d, expected %0d", rdata, frames.size()));
        end

        // a core reset in mid-traffic leaves the crossing bus running
        fork
            send_frame(300, 1'b0);
            begin
                repeat (7) @(posedge clk);
                #1;
                rst_n = 1'b0;
                repeat (10) @(posedge clk);
                #1;
                rst_n = 1'b1;
            end
        join_any
        disable fork;
        s_axis_tvalid = 1'b0;
        repeat (20) @(posedge clk);
        if (s_axis_tready || m_axis_tvalid || desc_valid) begin
            fail("ports not idle after the core reset");
        end

        $display("frames %0d, records %0d, crossing bus cycles checked %0d", received, records, pb_checked);
        if (errors == 0) begin
            $display("TEST PASS");
        end else begin
            $display("TEST FAIL (%0d errors)", errors);
            $error("failed");
        end
        $finish;
    end

endmodule

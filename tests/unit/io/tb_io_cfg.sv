`timescale 1ns/1ps

module tb_io_cfg;

    logic clk = 1'b0;
    logic cfg_clk = 1'b0;
    always #4.069 clk = ~clk;
    always #10.0 cfg_clk = ~cfg_clk;

    logic rst_n = 1'b0;
    logic cfg_rst_n = 1'b0;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;

    logic        cfg_req = 1'b0;
    logic        cfg_write = 1'b0;
    logic [7:0]  cfg_addr = '0;
    logic [31:0] cfg_wdata = '0;
    wire         cfg_ack;
    wire         cfg_error;
    wire [31:0]  cfg_rdata;

    wire reset;
    wire cfg_reset;

    thdr_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .reset     (reset)
    );

    thdr_reset_sync u_cfg_reset (
        .clk       (cfg_clk),
        .rst_n     (cfg_rst_n),
        .test_mode (test_mode),
        .reset     (cfg_reset)
    );

    wire        request;
    wire        request_write;
    wire [7:0]  request_addr;
    wire [31:0] request_wdata;
    wire        response_ack;
    wire        response_error;
    wire [31:0] response_rdata;

    thdr_cfg_request u_cfg_request (
        .cfg_clk        (cfg_clk),
        .cfg_reset      (cfg_reset),
        .cfg_req        (cfg_req),
        .cfg_write      (cfg_write),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .cfg_ack        (cfg_ack),
        .cfg_error      (cfg_error),
        .cfg_rdata      (cfg_rdata),
        .request        (request),
        .request_write  (request_write),
        .request_addr   (request_addr),
        .request_wdata  (request_wdata),
        .response_ack   (response_ack),
        .response_error (response_error),
        .response_rdata (response_rdata)
    );

    wire         cfg_enable;
    wire [15:0]  cfg_tpid0;
    wire [15:0]  cfg_tpid1;
    wire [15:0]  cfg_ecpri_type;
    wire [15:0]  cfg_roe_type;
    wire [31:0]  cfg_seed;
    wire [7:0]   cfg_default_program;
    wire [7:0]   cfg_default_queue;
    logic [4:0]  events = '0;
    wire         flow_mem_req;
    wire         frame_mem_req;
    wire         mem_write;
    wire [1:0]   mem_sel;
    wire [8:0]   mem_addr;
    wire [127:0] mem_wdata;
    logic        flow_mem_done = 1'b0;
    logic [127:0] flow_mem_rdata = '0;
    logic        frame_mem_done = 1'b0;
    logic [127:0] frame_mem_rdata = '0;

    thdr_cfg_core u_cfg_core (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (scan_en),
        .request             (request),
        .request_write       (request_write),
        .request_addr        (request_addr),
        .request_wdata       (request_wdata),
        .response_ack        (response_ack),
        .response_error      (response_error),
        .response_rdata      (response_rdata),
        .cfg_enable          (cfg_enable),
        .cfg_tpid0           (cfg_tpid0),
        .cfg_tpid1           (cfg_tpid1),
        .cfg_ecpri_type      (cfg_ecpri_type),
        .cfg_roe_type        (cfg_roe_type),
        .cfg_seed            (cfg_seed),
        .cfg_default_program (cfg_default_program),
        .cfg_default_queue   (cfg_default_queue),
        .ev_frame            (events[0]),
        .ev_dropped          (events[1]),
        .ev_desc             (events[2]),
        .ev_miss             (events[3]),
        .ev_error            (events[4]),
        .flow_mem_req        (flow_mem_req),
        .frame_mem_req       (frame_mem_req),
        .mem_write           (mem_write),
        .mem_sel             (mem_sel),
        .mem_addr            (mem_addr),
        .mem_wdata           (mem_wdata),
        .flow_mem_done       (flow_mem_done),
        .flow_mem_rdata      (flow_mem_rdata),
        .frame_mem_done      (frame_mem_done),
        .frame_mem_rdata     (frame_mem_rdata)
    );

    int errors = 0;

    task automatic fail(string what);
        errors++;
        if (errors < 30) begin
            $display("ERROR %0t: %s", $time, what);
        end
    endtask

    // memory model: one access at a time, random latency, level request
    logic [127:0] memory [0:3][0:511];
    int           mem_count = 0;
    int           mem_latency = 0;
    logic         mem_active = 1'b0;
    logic         mem_active_frame = 1'b0;
    logic         mem_finishing = 1'b0;
    logic         force_long = 1'b0;

    always @(posedge clk) begin
        flow_mem_done <= 1'b0;
        frame_mem_done <= 1'b0;
        mem_finishing <= 1'b0;
        if (reset) begin
            mem_active <= 1'b0;
        end else if (mem_finishing) begin
            // the request falls at the end of the done cycle
        end else if (!mem_active) begin
            if (flow_mem_req && frame_mem_req) begin
                fail("both memory requests at once");
            end
            if ((flow_mem_req && mem_sel == 2'd3) || (frame_mem_req && mem_sel != 2'd3)) begin
                fail("memory request to the wrong unit");
            end
            if (flow_mem_req || frame_mem_req) begin
                mem_active <= 1'b1;
                mem_active_frame <= frame_mem_req;
                mem_latency <= (force_long || $urandom_range(0, 9) == 0) ? $urandom_range(60, 150) : $urandom_range(1, 8);
            end
        end else if (mem_latency != 0) begin
            mem_latency <= mem_latency - 1;
            if (!(flow_mem_req || frame_mem_req)) begin
                fail("memory request dropped before done");
            end
        end else begin
            logic [127:0] word;
            word = memory[mem_sel][mem_addr];
            if (mem_sel < 2) begin
                word[127:64] = '0;
            end
            if (mem_write) begin
                memory[mem_sel][mem_addr] <= (mem_sel < 2) ? {64'd0, mem_wdata[63:0]} : mem_wdata;
            end
            if (mem_active_frame) begin
                frame_mem_done <= 1'b1;
                frame_mem_rdata <= word;
            end else begin
                flow_mem_done <= 1'b1;
                flow_mem_rdata <= word;
            end
            mem_count <= mem_count + 1;
            mem_active <= 1'b0;
            mem_finishing <= 1'b1;
        end
    end

    // a request must fall in the cycle after its done, or it would start again
    logic done_seen = 1'b0;
    always @(posedge clk) begin
        if (done_seen && (flow_mem_req || frame_mem_req) && !reset) begin
            fail("memory request still high after done");
        end
        done_seen <= flow_mem_done | frame_mem_done;
    end

    // event counters
    int count_events[5];
    logic events_on = 1'b0;
    always @(posedge clk) begin
        if (reset) begin
            for (int i = 0; i < 5; i++) begin
                count_events[i] = 0;
            end
        end else begin
            for (int i = 0; i < 5; i++) begin
                if (events[i]) begin
                    count_events[i]++;
                end
            end
        end
        #1;
        events = events_on ? 5'($urandom) : 5'd0;
    end

    // cfg_ack is a one-cycle pulse, only for a transfer the master has open
    logic master_open = 1'b0;
    logic ack_last = 1'b0;
    always @(posedge cfg_clk) begin
        if (cfg_ack && ack_last) begin
            fail("cfg_ack high for two cycles");
        end
        if (cfg_ack && !master_open) begin
            fail("cfg_ack without an open transfer");
        end
        ack_last <= cfg_ack;
    end

    // register model
    logic [31:0] model [0:255];
    logic        known [0:255];
    logic [31:0] alternative [0:255];
    logic        has_alternative [0:255];

    function automatic logic mapped(logic [7:0] addr);
        return (addr <= 8'h05) || (addr >= 8'h08 && addr <= 8'h0c) || (addr >= 8'h10 && addr <= 8'h15);
    endfunction

    function automatic logic [31:0] write_mask(logic [7:0] addr);
        case (addr)
            8'h01: return 32'h1;
            8'h02, 8'h03, 8'h04, 8'h11, 8'h12, 8'h13, 8'h14: return 32'hffffffff;
            8'h05: return 32'hffff;
            8'h10: return 32'h0007_01ff;
            default: return 32'h0;
        endcase
    endfunction

    task automatic model_reset();
        for (int i = 0; i < 256; i++) begin
            model[i] = 32'd0;
            known[i] = 1'b1;
            has_alternative[i] = 1'b0;
        end
        model[8'h00] = 32'h54484452;
        model[8'h02] = 32'h88a88100;
        model[8'h03] = 32'hfc3daefe;
        for (int i = 8'h08; i <= 8'h0c; i++) begin
            known[i] = 1'b0;
        end
    endtask

    // transfers
    int  transfers = 0;
    int  abandoned = 0;
    int  error_answers = 0;
    logic linger = 1'b0;
    logic core_reset_seen = 1'b0;
    logic cfg_reset_seen = 1'b0;

    always @(posedge clk) begin
        if (reset) begin
            core_reset_seen <= 1'b1;
        end
    end

    always @(posedge cfg_clk) begin
        if (cfg_reset) begin
            cfg_reset_seen <= 1'b1;
        end
    end

    // one transfer; returns 0 when abandoned by a reset of the request side
    task automatic transfer(logic write, logic [7:0] addr, logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output logic done,
                            output logic started);
        int wait_cycles = 0;
        started = 1'b0;
        @(posedge cfg_clk);
        #1;
        cfg_req = 1'b1;
        cfg_write = write;
        cfg_addr = addr;
        cfg_wdata = wdata;
        master_open = 1'b1;
        done = 1'b0;
        forever begin
            @(posedge cfg_clk);
            if (cfg_ack) begin
                rdata = cfg_rdata;
                error = cfg_error;
                done = 1'b1;
                break;
            end
            if (cfg_reset) begin
                break;
            end
            #1;
            if (u_cfg_request.request && u_cfg_request.owner) begin
                started = 1'b1;
            end
            wait_cycles++;
            if (wait_cycles > 1000) begin
                fail($sformatf("no cfg_ack for address %h", addr));
                break;
            end
        end
        #1;
        master_open = 1'b0;
        if (done && linger) begin
            repeat ($urandom_range(1, 4)) @(posedge cfg_clk);
        end
        #1;
        cfg_req = 1'b0;
        transfers++;
        if (!done) begin
            abandoned++;
        end
        repeat ($urandom_range(1, 3)) @(posedge cfg_clk);
    endtask

    // random access checked against the model
    task automatic access(logic write, logic [7:0] addr, logic [31:0] wdata);
        logic [31:0] rdata;
        logic        error;
        logic        done;
        logic        started;
        logic        in_reset;
        core_reset_seen = 1'b0;
        cfg_reset_seen = 1'b0;
        transfer(write, addr, wdata, rdata, error, done, started);
        in_reset = core_reset_seen || reset;
        if (core_reset_seen) begin
            // the core reset cleared every register; this transfer may have landed after it
            model_reset();
            known[addr] = !write;
        end
        // a write cut by the request side's reset takes effect whole or not at all,
        // so the register holds either its old or its new value until it is read
        if (!done) begin
            if (write) begin
                if (known[addr] && !has_alternative[addr] && !core_reset_seen && write_mask(addr) != 0) begin
                    has_alternative[addr] = 1'b1;
                    alternative[addr] = (model[addr] & ~write_mask(addr)) | (wdata & write_mask(addr));
                end else if (write_mask(addr) != 0) begin
                    known[addr] = 1'b0;
                    has_alternative[addr] = 1'b0;
                end
                if (addr == 8'h15) begin
                    for (int i = 8'h11; i <= 8'h14; i++) begin
                        known[i] = 1'b0;
                        has_alternative[i] = 1'b0;
                    end
                end
            end
            return;
        end
        if (error) begin
            error_answers++;
            if (mapped(addr) && !in_reset) begin
                fail($sformatf("cfg_error on mapped address %h outside a core reset", addr));
            end
            if (rdata != 32'd0) begin
                fail("read with cfg_error did not return 0");
            end
            return;
        end
        if (!mapped(addr)) begin
            fail($sformatf("no cfg_error on unmapped address %h", addr));
        end
        if (write) begin
            if (addr == 8'h15 && wdata == 32'd1) begin
                for (int i = 8'h11; i <= 8'h14; i++) begin
                    known[i] = 1'b0;
                end
            end
            if (addr != 8'h15) begin
                model[addr] = (model[addr] & ~write_mask(addr)) | (wdata & write_mask(addr));
                if (write_mask(addr) != 0) begin
                    known[addr] = !core_reset_seen;
                    has_alternative[addr] = 1'b0;
                end
            end
        end else if (known[addr] && !core_reset_seen) begin
            if (has_alternative[addr] && rdata == alternative[addr]) begin
                model[addr] = alternative[addr];
            end else if (rdata != model[addr]) begin
                fail($sformatf("read %h returned %h, expected %h%s", addr, rdata, model[addr],
                               has_alternative[addr] ? $sformatf(" or %h", alternative[addr]) : ""));
            end
            has_alternative[addr] = 1'b0;
        end
    endtask

    logic [7:0] addresses [0:22] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07,
                                    8'h08, 8'h0c, 8'h0d, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14,
                                    8'h15, 8'h16, 8'h20, 8'h80, 8'hff, 8'h0a, 8'h09};

    // resets at random moments, at least the specified eight cycles
    logic reset_traffic = 1'b0;
    initial begin
        forever begin
            #($urandom_range(2000, 9000));
            if (reset_traffic) begin
                if ($urandom_range(0, 2) != 0) begin
                    @(posedge clk);
                    #1;
                    rst_n = 1'b0;
                    repeat ($urandom_range(8, 20)) @(posedge clk);
                    #1;
                    rst_n = 1'b1;
                end
                if ($urandom_range(0, 2) != 0) begin
                    @(posedge cfg_clk);
                    #1;
                    cfg_rst_n = 1'b0;
                    repeat ($urandom_range(8, 12)) @(posedge cfg_clk);
                    #1;
                    cfg_rst_n = 1'b1;
                end
            end
        end
    end

    task automatic check_read(logic [7:0] addr, logic [31:0] want);
        logic [31:0] rdata;
        logic        error;
        logic        done;
        logic        started;
        transfer(1'b0, addr, 32'd0, rdata, error, done, started);
        if (!done || error || rdata != want) begin
            fail($sformatf("read %h: done %0d error %0d data %h, expected %h", addr, done, error, rdata, want));
        end
    endtask

    task automatic check_write(logic [7:0] addr, logic [31:0] wdata);
        logic [31:0] rdata;
        logic        error;
        logic        done;
        logic        started;
        transfer(1'b1, addr, wdata, rdata, error, done, started);
        if (!done || error) begin
            fail($sformatf("write %h: done %0d error %0d", addr, done, error));
        end
    endtask

    initial begin
        logic [127:0] word;
        logic [31:0]  rdata;
        logic         error;
        logic         done;
        logic         started;

        for (int s = 0; s < 4; s++) begin
            for (int i = 0; i < 512; i++) begin
                memory[s][i] = '0;
            end
        end
        model_reset();
        repeat (12) @(posedge cfg_clk);
        #1;
        rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        repeat (4) @(posedge cfg_clk);

        // reset values and unmapped addresses
        check_read(8'h00, 32'h54484452);
        check_read(8'h02, 32'h88a88100);
        check_read(8'h03, 32'hfc3daefe);
        check_read(8'h01, 32'h0);
        check_read(8'h15, 32'h0);
        transfer(1'b0, 8'h06, 32'd0, rdata, error, done, started);
        if (!done || !error || rdata != 0) begin
            fail("unmapped read not answered with cfg_error and 0");
        end
        transfer(1'b1, 8'h40, 32'd5, rdata, error, done, started);
        if (!done || !error) begin
            fail("unmapped write not answered with cfg_error");
        end

        // configuration outputs
        check_write(8'h01, 32'h1);
        check_write(8'h02, 32'h12345678);
        check_write(8'h04, 32'hdeadbeef);
        check_write(8'h05, 32'hffffabcd);
        check_read(8'h05, 32'h0000abcd);
        if (!cfg_enable || cfg_tpid0 != 16'h5678 || cfg_tpid1 != 16'h1234 || cfg_seed != 32'hdeadbeef ||
            cfg_default_program != 8'hcd || cfg_default_queue != 8'hab || cfg_ecpri_type != 16'haefe ||
            cfg_roe_type != 16'hfc3d) begin
            fail("configuration outputs differ from the registers");
        end

        // indirect access to each memory
        for (int m = 0; m < 4; m++) begin
            for (int k = 0; k < 4; k++) begin
                automatic logic [8:0] line = 9'($urandom);
                word = {$urandom, $urandom, $urandom, $urandom};
                check_write(8'h10, {13'd0, 3'(m), 7'd0, line});
                check_write(8'h11, word[31:0]);
                check_write(8'h12, word[63:32]);
                check_write(8'h13, word[95:64]);
                check_write(8'h14, word[127:96]);
                check_write(8'h15, 32'd2);
                if (memory[m][line] != ((m < 2) ? {64'd0, word[63:0]} : word)) begin
                    fail($sformatf("memory %0d line %0d not written", m, line));
                end
                check_write(8'h11, 32'd0);
                check_write(8'h12, 32'd0);
                check_write(8'h13, 32'h5a5a5a5a);
                check_write(8'h14, 32'ha5a5a5a5);
                check_write(8'h15, 32'd1);
                check_read(8'h11, word[31:0]);
                check_read(8'h12, word[63:32]);
                check_read(8'h13, (m < 2) ? 32'h5a5a5a5a : word[95:64]);
                check_read(8'h14, (m < 2) ? 32'ha5a5a5a5 : word[127:96]);
            end
        end
        transfer(1'b1, 8'h10, 32'h0005_0000, rdata, error, done, started);
        transfer(1'b1, 8'h15, 32'd1, rdata, error, done, started);
        if (!done || !error) begin
            fail("MEM_CMD on memory 5 not answered with cfg_error");
        end

        // counters
        check_write(8'h10, 32'd0);
        events_on = 1'b1;
        repeat (300) @(posedge clk);
        events_on = 1'b0;
        repeat (3) @(posedge clk);
        check_read(8'h08, count_events[0]);
        check_read(8'h09, count_events[1]);
        check_read(8'h0a, count_events[2]);
        check_read(8'h0b, count_events[3]);
        check_read(8'h0c, count_events[4]);

        // random accesses with both resets at random moments
        model_reset();
        begin
            // bring the hardware to the model's state
            rst_n = 1'b0;
            repeat (10) @(posedge clk);
            #1;
            rst_n = 1'b1;
            repeat (4) @(posedge cfg_clk);
        end
        $display("memory accesses before the random phase %0d", mem_count);
        reset_traffic = 1'b1;
        linger = 1'b1;
        for (int i = 0; i < 3000; i++) begin
            automatic logic [7:0] addr = addresses[$urandom_range(0, 22)];
            automatic logic write = $urandom_range(0, 1);
            automatic logic [31:0] wdata = $urandom;
            if (addr == 8'h15) begin
                wdata = 32'($urandom_range(0, 2));
            end
            if (addr == 8'h10 && write) begin
                wdata[18] = 1'b0;
            end
            access(write, addr, wdata);
        end
        reset_traffic = 1'b0;
        linger = 1'b0;
        repeat (50) @(posedge cfg_clk);

        // a slow write cut by the request side's reset lands whole or not at all,
        // and the next request is answered for itself once the write has drained
        force_long = 1'b1;
        check_write(8'h10, {13'd0, 3'd2, 7'd0, 9'd77});
        check_write(8'h11, 32'h600dcafe);
        begin
            automatic int mem_before = mem_count;
            fork
                transfer(1'b1, 8'h15, 32'd2, rdata, error, done, started);
                begin
                    repeat (8) @(posedge cfg_clk);
                    #1;
                    cfg_rst_n = 1'b0;
                    repeat (8) @(posedge cfg_clk);
                    #1;
                    cfg_rst_n = 1'b1;
                end
            join
            force_long = 1'b0;
            if (done) begin
                fail("slow write was acknowledged across the reset");
            end
            while (cfg_reset) @(posedge cfg_clk);
            check_read(8'h00, 32'h54484452);
            if (mem_count > mem_before + 1 || (mem_count == mem_before + 1 && memory[2][77][31:0] != 32'h600dcafe)) begin
                fail("write cut by the request side's reset landed more than once or in part");
            end
            $display("write cut by the request side's reset: %0d memory accesses", mem_count - mem_before);
        end

        // after the storm the port still answers exactly
        check_read(8'h00, 32'h54484452);
        check_write(8'h04, 32'h0badf00d);
        check_read(8'h04, 32'h0badf00d);

        // a request in the first cycle after each reset
        @(posedge clk);
        #1;
        rst_n = 1'b0;
        repeat (8) @(posedge clk);
        #1;
        rst_n = 1'b1;
        @(posedge clk);
        @(posedge clk);
        while (reset) @(posedge clk);
        check_read(8'h04, 32'h0);
        @(posedge cfg_clk);
        #1;
        cfg_rst_n = 1'b0;
        repeat (8) @(posedge cfg_clk);
        #1;
        cfg_rst_n = 1'b1;
        while (!cfg_reset) @(posedge cfg_clk);
        while (cfg_reset) @(posedge cfg_clk);
        check_read(8'h00, 32'h54484452);

        $display("transfers %0d, abandoned %0d, error answers %0d, memory accesses %0d",
                 transfers, abandoned, error_answers, mem_count);
        if (errors == 0) begin
            $display("TEST PASS");
        end else begin
            $display("TEST FAIL (%0d errors)", errors);
            $error("failed");
        end
        $finish;
    end

endmodule

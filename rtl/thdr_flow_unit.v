module thdr_flow_unit #(
    parameter SLOTS = 9
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    // configuration
    input  wire [31:0]  cfg_seed,
    input  wire [7:0]   cfg_default_program,
    input  wire [7:0]   cfg_default_queue,

    // key queue
    input  wire         key_valid,
    output wire         key_ready,
    input  wire [1:0]   key_kind,
    input  wire         key_roe,
    input  wire [11:0]  key_vlan,
    input  wire [15:0]  key_flow,
    input  wire [7:0]   key_seq,
    input  wire [15:0]  key_length,
    input  wire [7:0]   key_tag,
    input  wire [5:0]   key_index,
    input  wire         key_good,
    input  wire         key_early,
    input  wire         early_taken,
    input  wire         early_drop,

    // flow results
    output wire         result_valid,
    input  wire         result_ready,
    output wire [1:0]   result_kind,
    output wire [7:0]   result_tag,
    output wire [5:0]   result_index,
    output wire         result_miss,
    output wire         result_seqerr,
    output wire [7:0]   result_queue,
    output wire [127:0] result_line0,
    output wire [127:0] result_line1,
    output wire         result_line1_late,
    output wire [127:0] late_line1,
    output wire [127:0] line1_read,
    output wire [31:0]  result_offset,
    output wire         two_pass_stored,
    output wire         wide_stored,
    output wire         lookup_two_pass,

    // indirect access
    input  wire         mem_req,
    input  wire         mem_write,
    input  wire [1:0]   mem_sel,
    input  wire [8:0]   mem_addr,
    input  wire [127:0] mem_wdata,
    output reg          mem_done,
    output wire [127:0] mem_rdata
);

    localparam [1:0] KEYED = 2'd0;
    localparam [1:0] FRAME_END = 2'd3;

    // flow table index of the queue head
    wire [8:0] head_line;

    thdr_flow_hash u_hash (
        .key   ({key_roe, key_vlan, key_flow}),
        .seed  (cfg_seed[28:0]),
        .index (head_line)
    );

    // lookup stages
    reg         stage1_valid;
    reg  [1:0]  stage1_op;
    reg  [1:0]  stage1_slot;
    reg         stage1_roe;
    reg  [11:0] stage1_vlan;
    reg  [15:0] stage1_flow;
    reg  [7:0]  stage1_seq;
    reg  [15:0] stage1_length;
    reg  [8:0]  stage1_line;

    reg         stage2_valid;
    reg  [1:0]  stage2_op;
    reg  [1:0]  stage2_slot;
    reg         stage2_roe;
    reg  [11:0] stage2_vlan;
    reg  [15:0] stage2_flow;
    reg  [7:0]  stage2_seq;
    reg  [15:0] stage2_length;
    reg  [8:0]  stage2_line;

    reg         stage3_valid;
    reg  [1:0]  stage3_op;
    reg  [1:0]  stage3_slot;
    reg         stage3_roe;
    reg  [7:0]  stage3_seq;
    reg  [15:0] stage3_length;
    reg  [8:0]  stage3_line;
    reg         stage3_hit;
    reg  [7:0]  stage3_queue;

    // program line stages
    reg         stage4_result;
    reg         stage4_keyed;
    reg  [1:0]  stage4_slot;
    reg         stage5_result;
    reg         stage5_keyed;
    reg  [1:0]  stage5_slot;

    // pending RoE stream offset update
    reg         pending_valid;
    reg         pending_hit;
    reg  [8:0]  pending_line;
    reg  [15:0] pending_length;

    // result queue pointers
    reg  [1:0]  allocate_pointer;
    reg  [1:0]  read_pointer;
    reg  [2:0]  outstanding;

    // result entries of an early lookup: held until the beat is taken, voided
    // when it is dropped
    reg  [3:0]  held;
    reg  [3:0]  voided;
    reg         deferred_valid;

    // issue
    wire head_keyed;
    wire head_end;
    wire head_commit;
    wire stage1_keyed;
    wire stage2_keyed;
    wire stage3_keyed;
    wire stage3_commit;
    wire stage3_context;
    wire stage3_result;
    wire credit;

    assign head_keyed = key_kind == KEYED;
    assign head_end = key_kind == FRAME_END;
    assign head_commit = head_end && pending_valid && key_good;
    assign stage1_keyed = stage1_valid && (stage1_op == KEYED);
    assign stage2_keyed = stage2_valid && (stage2_op == KEYED);
    assign stage3_keyed = stage3_valid && (stage3_op == KEYED);
    assign stage3_commit = stage3_valid && (stage3_op == FRAME_END);
    assign stage3_context = stage3_keyed || stage3_commit;
    assign stage3_result = stage3_valid && (stage3_op != FRAME_END);
    assign credit = outstanding != 3'd4;

    // a keyed message needs the program port one cycle after the one before it, and
    // every context user keeps the port free for the write-back three cycles after its read
    // A key can now reach the issue in the cycle in which a held write-back
    // goes to the context port as its beat is taken, and then waits a cycle.
    wire held_write = deferred_valid && early_taken;

    assign key_ready = head_keyed ? (credit && !stage1_keyed && !stage3_context && !held_write)
                     : (!head_end ? credit : (!head_commit || (!stage3_context && !held_write)));

    wire issue;
    wire issue_keyed;
    wire issue_result;
    wire issue_commit;
    wire issue_end;

    assign issue = key_valid && key_ready;
    assign issue_keyed = issue && head_keyed;
    assign issue_result = issue && !head_end;
    assign issue_commit = issue && head_commit;
    assign issue_end = issue && head_end;

    // SRAM pins and captures
    wire        table_enable;
    wire        table_write;
    wire [8:0]  table_address;
    reg         table_read_seen;
    reg  [63:0] table_capture;
    wire [63:0] table_rdata;

    reg         context_enable;
    reg         context_write;
    reg  [8:0]  context_address;
    reg  [63:0] context_wdata;
    reg         context_read_seen;
    reg  [63:0] context_capture;
    wire [63:0] context_rdata;

    wire        program_enable;
    wire        program_write;
    wire [7:0]  program_address;
    reg  [7:0]  program_next;
    reg         program_read_seen;
    reg  [127:0] program_capture;
    wire [127:0] program_rdata;

    // context writes that reach the SRAM after the read of the message in stage 3,
    // compared one stage early so that stage 3 starts from registered selects
    reg  [63:0] older_wdata;
    reg         newest_match;
    reg         older_match;

    // The messages of one frame take one DEFAULT, read as the frame's first
    // keyed message is issued, or issued again after its early lookup was
    // dropped. A keyed message is in stage 2 by the cycle that issues the
    // next one, so the copy serves every message in stage 2.
    reg  [15:0] frame_default;
    reg         default_open;
    reg         default_early;

    wire default_load = issue_keyed && default_open;
    wire default_again = early_drop && (default_early || (default_load && key_early));

    always @(posedge clk) begin
        if (reset) begin
            frame_default <= 16'd0;
            default_open <= 1'b1;
            default_early <= 1'b0;
        end else begin
            if (default_load)
                frame_default <= {cfg_default_queue, cfg_default_program};
            if (issue_end || default_again)
                default_open <= 1'b1;
            else if (issue_keyed)
                default_open <= 1'b0;
            if (early_taken || early_drop)
                default_early <= 1'b0;
            else if (default_load)
                default_early <= key_early;
        end
    end

    // key check in stage 2
    wire        key_match;
    wire        hit;
    wire [7:0]  program_index;

    assign key_match = (table_capture[62] == stage2_roe) && (table_capture[61:50] == stage2_vlan) && (table_capture[49:34] == stage2_flow);
    assign hit = stage2_keyed && table_capture[63] && key_match;
    assign program_index = hit ? table_capture[33:26] : frame_default[7:0];

    // sequence check and context update in stage 3
    wire [63:0] context_now;
    wire        sequence_error;
    wire [31:0] offset_sum;
    wire        context_update;
    wire [63:0] context_new;
    wire [41:0] lookup_result;

    assign context_now = newest_match ? context_wdata : (older_match ? older_wdata : context_capture);

    assign sequence_error = stage3_hit && context_now[63] && (context_now[39:32] != stage3_seq);
    assign offset_sum = context_now[31:0] + {16'd0, stage3_length};
    // an early message keeps its write-back until its beat is taken. Every message
    // ahead of it has written back by then and none behind it has been read.
    wire stage3_held;
    wire stage3_void;
    wire deferred_go;
    wire stage3_update;
    wire stage3_keep;

    assign stage3_held = held[stage3_slot] && !early_taken;
    assign stage3_void = voided[stage3_slot] || (held[stage3_slot] && early_drop);
    assign deferred_go = deferred_valid && early_taken;
    assign stage3_update = (stage3_hit && !stage3_held && !stage3_void) || (stage3_commit && pending_hit);
    assign stage3_keep = stage3_hit && stage3_held && !stage3_void;
    assign context_update = stage3_update || deferred_go;
    assign context_new = stage3_commit ? {context_now[63], 23'd0, context_now[39:32], offset_sum}
                                       : {1'b1, 23'd0, stage3_seq + 8'd1, context_now[31:0]};

    assign lookup_result = {
        stage3_keyed && !stage3_hit,
        sequence_error,
        stage3_queue,
        (stage3_hit && stage3_roe) ? context_now[31:0] : 32'd0
    };

    // indirect access, the datapath goes first
    reg        memory_busy;
    reg  [1:0] memory_read_stage;

    wire memory_start;
    wire memory_table;
    wire memory_context;
    wire memory_program;
    wire memory_launch;

    assign memory_start = mem_req && !memory_busy;
    assign memory_table = memory_start && (mem_sel == 2'd0) && !issue_keyed;
    assign memory_context = memory_start && (mem_sel == 2'd1) && !issue_keyed && !issue_commit && !stage3_context && !deferred_valid;
    assign memory_program = memory_start && (mem_sel == 2'd2) && !stage2_keyed && !stage3_keyed;
    assign memory_launch = memory_table || memory_context || memory_program;

    always @(posedge clk) begin
        if (reset) begin
            memory_busy <= 1'b0;
            memory_read_stage <= 2'd0;
            mem_done <= 1'b0;
        end else begin
            memory_busy <= memory_launch || (memory_busy && mem_req);
            // a table or program read is captured a cycle before a context read, which
            // passes the context's pin register first
            memory_read_stage[0] <= memory_launch && !mem_write;
            memory_read_stage[1] <= memory_read_stage[0] && (mem_sel == 2'd1);
            mem_done <= (memory_launch && mem_write) || (memory_read_stage[0] && (mem_sel != 2'd1)) || memory_read_stage[1];
        end
    end

    assign mem_rdata = (mem_sel == 2'd2) ? program_capture : {64'd0, (mem_sel == 2'd0) ? table_capture : context_capture};

    // flow table
    // the table and program pins have no pin register, so each macro samples in the cycle
    // of its address. Every input of that logic is a clk register with the synchronous
    // reset, so a reset moves no pin inside the macro's hold window
    assign table_enable = issue_keyed || memory_table;
    assign table_write = !issue_keyed && mem_write;
    assign table_address = issue_keyed ? head_line : mem_addr;

    always @(posedge clk) begin
        if (reset) begin
            table_read_seen <= 1'b0;
        end else begin
            table_read_seen <= table_enable && !table_write;
        end
    end

    thdr_sram_512x64 u_flow_table (
        .clk   (clk),
        .enable(table_enable),
        .write (table_write),
        .addr  (table_address),
        .wdata (mem_wdata[63:0]),
        .rdata (table_rdata)
    );

    wire table_capture_clk;

    thdr_clock_gate u_table_capture_gate (
        .clk     (clk),
        .enable  (table_read_seen || reset),
        .scan_en (scan_en),
        .gclk    (table_capture_clk)
    );

    always @(posedge table_capture_clk) begin
        if (reset) begin
            table_capture <= 64'd0;
        end else begin
            table_capture <= table_rdata;
        end
    end

    // flow context
    always @(posedge clk) begin
        if (reset) begin
            context_enable <= 1'b0;
            context_write <= 1'b0;
            context_read_seen <= 1'b0;
            older_wdata <= 64'd0;
            newest_match <= 1'b0;
            older_match <= 1'b0;
        end else begin
            context_enable <= issue_keyed || issue_commit || context_update || memory_context;
            context_write <= context_update || (!issue_keyed && !issue_commit && mem_write);
            context_read_seen <= context_enable && !context_write;
            older_wdata <= context_wdata;
            newest_match <= (stage3_update && (stage3_line == stage2_line)) || (memory_context && mem_write && (mem_addr == stage2_line));
            older_match <= context_enable && context_write && (context_address == stage2_line);
        end
    end

    // the pin register keeps a held write-back until its beat is taken. Nothing else
    // reaches the context port meanwhile: no message is behind the held one, and a
    // register-port access of the context drops it.
    wire context_pins_clk;

    thdr_clock_gate u_context_pins_gate (
        .clk     (clk),
        .enable  (reset || !deferred_valid),
        .scan_en (scan_en),
        .gclk    (context_pins_clk)
    );

    always @(posedge context_pins_clk) begin
        if (reset) begin
            context_address <= 9'd0;
            context_wdata <= 64'd0;
        end else begin
            if (stage3_update || stage3_keep) begin
                context_address <= stage3_line;
            end else if (issue_keyed) begin
                context_address <= head_line;
            end else if (issue_commit) begin
                context_address <= pending_line;
            end else begin
                context_address <= mem_addr;
            end
            context_wdata <= (stage3_update || stage3_keep) ? context_new : mem_wdata[63:0];
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            deferred_valid <= 1'b0;
        end else begin
            if (stage3_keep) begin
                deferred_valid <= 1'b1;
            end else if (early_taken || early_drop) begin
                deferred_valid <= 1'b0;
            end
        end
    end

    thdr_sram_512x64 u_flow_ctx (
        .clk   (clk),
        .enable(context_enable),
        .write (context_write),
        .addr  (context_address),
        .wdata (context_wdata),
        .rdata (context_rdata)
    );

    wire context_capture_clk;

    thdr_clock_gate u_context_capture_gate (
        .clk     (clk),
        .enable  (context_read_seen || reset),
        .scan_en (scan_en),
        .gclk    (context_capture_clk)
    );

    always @(posedge context_capture_clk) begin
        if (reset) begin
            context_capture <= 64'd0;
        end else begin
            context_capture <= context_rdata;
        end
    end

    // format program, both halves of a line at one address
    assign program_enable = stage2_keyed || stage3_keyed || memory_program;
    assign program_write = !stage2_keyed && !stage3_keyed && mem_write;
    assign program_address = stage2_keyed ? program_index : (stage3_keyed ? program_next : mem_addr[7:0]);

    always @(posedge clk) begin
        if (reset) begin
            program_next <= 8'd0;
            program_read_seen <= 1'b0;
        end else begin
            if (stage2_keyed) begin
                program_next <= program_index + 8'd1;
            end
            program_read_seen <= program_enable && !program_write;
        end
    end

    thdr_sram_256x64 u_program0 (
        .clk   (clk),
        .enable(program_enable),
        .write (program_write),
        .addr  (program_address),
        .wdata (mem_wdata[63:0]),
        .rdata (program_rdata[63:0])
    );

    thdr_sram_256x64 u_program1 (
        .clk   (clk),
        .enable(program_enable),
        .write (program_write),
        .addr  (program_address),
        .wdata (mem_wdata[127:64]),
        .rdata (program_rdata[127:64])
    );

    // Below nine extractor slots, one flag a line marks a line that, read as a
    // program's line 0, names more fields than slots and a section rule of a
    // minimum advance below 8 bytes, decoded as the walker does. Sections of
    // 8 bytes or more take their two extractor cycles in no more than the
    // cycle that the ingress prices for each 4 bytes, so only shorter ones
    // need the flag. A flow table entry keeps the flag of the program that it
    // names, taken as the entry is written, so that a lookup gives its pass
    // count from the hashed index in the cycle after its key enters, before
    // the key compare. A miss is walked with DEFAULT, so the count takes DEFAULT's
    // flag as well. Apart from the flags, a second bit a line marks every line
    // of more fields than slots, whatever its advance.
    generate
        if (SLOTS < 9) begin : g_two_pass
            reg  [255:0] two_pass_lines;
            reg  [255:0] wide_lines;
            reg  [511:0] two_pass_entries;
            reg          two_pass_any;
            reg          wide_any;
            reg          two_pass_lookup;
            wire [3:0]   write_fields = ~mem_wdata[0] ? 4'd0 : (mem_wdata[4:1] > 4'd9) ? 4'd9 : mem_wdata[4:1];
            wire         write_wide = (write_fields > SLOTS);
            wire         write_two_pass = write_wide & (mem_wdata[48:43] < 6'd8);
            wire         entry_two_pass = mem_wdata[63] & two_pass_lines[mem_wdata[33:26]];

            always @(posedge clk) begin
                if (reset) begin
                    two_pass_lines <= 256'd0;
                    wide_lines <= 256'd0;
                    two_pass_entries <= 512'd0;
                    two_pass_any <= 1'b0;
                    wide_any <= 1'b0;
                    two_pass_lookup <= 1'b0;
                end else begin
                    if (memory_program && mem_write) begin
                        two_pass_lines[mem_addr[7:0]] <= write_two_pass;
                        wide_lines[mem_addr[7:0]] <= write_wide;
                    end
                    if (memory_table && mem_write)
                        two_pass_entries[mem_addr] <= entry_two_pass;
                    two_pass_any <= |two_pass_lines;
                    wide_any <= |wide_lines;
                    two_pass_lookup <= two_pass_entries[head_line] | two_pass_lines[cfg_default_program];
                end
            end

            assign two_pass_stored = two_pass_any;
            assign wide_stored = wide_any;
            assign lookup_two_pass = two_pass_lookup;
        end else begin : g_one_pass
            assign two_pass_stored = 1'b0;
            assign wide_stored = 1'b0;
            assign lookup_two_pass = 1'b0;
        end
    endgenerate

    wire program_capture_clk;

    thdr_clock_gate u_program_capture_gate (
        .clk     (clk),
        .enable  (program_read_seen || reset),
        .scan_en (scan_en),
        .gclk    (program_capture_clk)
    );

    always @(posedge program_capture_clk) begin
        if (reset) begin
            program_capture <= 128'd0;
        end else begin
            program_capture <= program_rdata;
        end
    end

    // pipeline
    always @(posedge clk) begin
        if (reset) begin
            stage1_valid <= 1'b0;
            stage1_op <= 2'd0;
            stage1_slot <= 2'd0;
            stage1_roe <= 1'b0;
            stage1_vlan <= 12'd0;
            stage1_flow <= 16'd0;
            stage1_seq <= 8'd0;
            stage1_length <= 16'd0;
            stage1_line <= 9'd0;
            stage2_valid <= 1'b0;
            stage2_op <= 2'd0;
            stage2_slot <= 2'd0;
            stage2_roe <= 1'b0;
            stage2_vlan <= 12'd0;
            stage2_flow <= 16'd0;
            stage2_seq <= 8'd0;
            stage2_length <= 16'd0;
            stage2_line <= 9'd0;
            stage3_valid <= 1'b0;
            stage3_op <= 2'd0;
            stage3_slot <= 2'd0;
            stage3_roe <= 1'b0;
            stage3_seq <= 8'd0;
            stage3_length <= 16'd0;
            stage3_line <= 9'd0;
            stage3_hit <= 1'b0;
            stage3_queue <= 8'd0;
            stage4_result <= 1'b0;
            stage4_keyed <= 1'b0;
            stage4_slot <= 2'd0;
            stage5_result <= 1'b0;
            stage5_keyed <= 1'b0;
            stage5_slot <= 2'd0;
        end else begin
            stage1_valid <= issue_result || issue_commit;
            stage1_op <= key_kind;
            stage1_slot <= allocate_pointer;
            stage1_roe <= key_roe;
            stage1_vlan <= key_vlan;
            stage1_flow <= key_flow;
            stage1_seq <= key_seq;
            stage1_length <= pending_length;
            stage1_line <= head_end ? pending_line : head_line;

            stage2_valid <= stage1_valid;
            stage2_op <= stage1_op;
            stage2_slot <= stage1_slot;
            stage2_roe <= stage1_roe;
            stage2_vlan <= stage1_vlan;
            stage2_flow <= stage1_flow;
            stage2_seq <= stage1_seq;
            stage2_length <= stage1_length;
            stage2_line <= stage1_line;

            stage3_valid <= stage2_valid;
            stage3_op <= stage2_op;
            stage3_slot <= stage2_slot;
            stage3_roe <= stage2_roe;
            stage3_seq <= stage2_seq;
            stage3_length <= stage2_length;
            stage3_line <= stage2_line;
            stage3_hit <= hit;
            stage3_queue <= hit ? table_capture[25:18] : frame_default[15:8];

            stage4_result <= stage3_result;
            stage4_keyed <= stage3_keyed;
            stage4_slot <= stage3_slot;
            stage5_result <= stage4_result;
            stage5_keyed <= stage4_keyed;
            stage5_slot <= stage4_slot;
        end
    end

    // pending RoE update, committed or dropped by the frame end
    wire pending_clk;

    thdr_clock_gate u_pending_gate (
        .clk     (clk),
        .enable  (reset || (issue_keyed && key_roe)),
        .scan_en (scan_en),
        .gclk    (pending_clk)
    );

    always @(posedge pending_clk) begin
        if (reset) begin
            pending_line <= 9'd0;
            pending_length <= 16'd0;
        end else begin
            pending_line <= head_line;
            pending_length <= key_length;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            pending_valid <= 1'b0;
            pending_hit <= 1'b0;
        end else begin
            // a dropped early RoE message leaves no offset update behind, since its beat
            // is looked up again once taken and may then carry no message
            if (issue_keyed && key_roe && !(key_early && early_drop)) begin
                pending_valid <= 1'b1;
            end else if (issue_end || early_drop) begin
                pending_valid <= 1'b0;
            end
            if (stage3_keyed && stage3_roe && !stage3_void) begin
                pending_hit <= stage3_hit;
            end
        end
    end

    // result queue, filled in place as the message moves down the pipeline
    wire [3:0] allocate_select;
    wire [3:0] stage3_select;
    wire [3:0] stage4_select;
    wire [3:0] stage5_select;
    wire [3:0] read_select;

    assign allocate_select = 4'b0001 << allocate_pointer;
    assign stage3_select = 4'b0001 << stage3_slot;
    assign stage4_select = 4'b0001 << stage4_slot;
    assign stage5_select = 4'b0001 << stage5_slot;
    assign read_select = 4'b0001 << read_pointer;

    wire [15:0]  ident_next;
    wire [127:0] line0_next;

    assign ident_next = {key_kind, key_tag, key_index};
    assign line0_next = program_capture & {128{stage4_keyed}};

    wire [63:0]  idents;
    wire [167:0] lookups;
    wire [511:0] lines0;
    wire [511:0] lines1;

    reg  [3:0] filled;
    reg  [3:0] line1_loaded;
    reg  [3:0] two_line;

    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : result_entry
            wire ident_clk;
            wire lookup_clk;
            wire line0_clk;
            wire line1_clk;
            reg  [15:0]  ident;
            reg  [41:0]  lookup;
            reg  [127:0] line0;
            reg  [127:0] line1;

            thdr_clock_gate u_ident_gate (
                .clk     (clk),
                .enable  (reset || (issue_result && allocate_select[e])),
                .scan_en (scan_en),
                .gclk    (ident_clk)
            );

            thdr_clock_gate u_lookup_gate (
                .clk     (clk),
                .enable  (reset || (stage3_result && stage3_select[e])),
                .scan_en (scan_en),
                .gclk    (lookup_clk)
            );

            thdr_clock_gate u_line0_gate (
                .clk     (clk),
                .enable  (reset || (stage4_result && stage4_select[e])),
                .scan_en (scan_en),
                .gclk    (line0_clk)
            );

            thdr_clock_gate u_line1_gate (
                .clk     (clk),
                .enable  (reset || (stage5_keyed && stage5_select[e])),
                .scan_en (scan_en),
                .gclk    (line1_clk)
            );

            always @(posedge ident_clk) begin
                if (reset) begin
                    ident <= 16'd0;
                end else begin
                    ident <= ident_next;
                end
            end

            always @(posedge lookup_clk) begin
                if (reset) begin
                    lookup <= 42'd0;
                end else begin
                    lookup <= lookup_result;
                end
            end

            always @(posedge line0_clk) begin
                if (reset) begin
                    line0 <= 128'd0;
                end else begin
                    line0 <= line0_next;
                end
            end

            always @(posedge line1_clk) begin
                if (reset) begin
                    line1 <= 128'd0;
                end else begin
                    line1 <= program_capture;
                end
            end

            assign idents[16*e +: 16] = ident;
            assign lookups[42*e +: 42] = lookup;
            assign lines0[128*e +: 128] = line0;
            assign lines1[128*e +: 128] = line1;
        end
    endgenerate

    // head of the result queue; line 1 comes from the capture register in its last cycle there
    wire         pop;
    wire [15:0]  head_ident;
    wire [41:0]  head_lookup;
    wire [127:0] head_line1;

    // a result leaves with line 0 from the capture register, and line 1 follows
    // there in the next cycle
    wire head_early;
    wire head_two_line;

    wire head_void;

    assign head_early = !filled[read_pointer] && stage4_result && (stage4_slot == read_pointer);
    assign head_two_line = filled[read_pointer] ? two_line[read_pointer] : (stage4_keyed && program_capture[0]);
    assign result_valid = (filled[read_pointer] || head_early) && !held[read_pointer] && !voided[read_pointer];
    // a voided result leaves the queue on its own once it is filled
    assign head_void = filled[read_pointer] && voided[read_pointer];
    assign pop = (result_valid && result_ready) || head_void;

    assign head_ident = idents[16*read_pointer +: 16];
    assign head_lookup = lookups[42*read_pointer +: 42];
    assign head_line1 = line1_loaded[read_pointer] ? lines1[128*read_pointer +: 128] : program_capture;

    assign result_kind = head_ident[15:14];
    assign result_tag = head_ident[13:6];
    assign result_index = head_ident[5:0];
    assign result_miss = head_lookup[41];
    assign result_seqerr = head_lookup[40];
    assign result_queue = head_lookup[39:32];
    assign result_offset = head_lookup[31:0];
    assign result_line0 = filled[read_pointer] ? lines0[128*read_pointer +: 128] : line0_next;
    assign result_line1 = head_line1 & {128{head_two_line}};
    assign result_line1_late = head_early && head_two_line;
    assign late_line1 = program_capture;
    assign line1_read = program_rdata;

    always @(posedge clk) begin
        if (reset) begin
            allocate_pointer <= 2'd0;
            read_pointer <= 2'd0;
            outstanding <= 3'd0;
            filled <= 4'd0;
            line1_loaded <= 4'd0;
            two_line <= 4'd0;
            held <= 4'd0;
            voided <= 4'd0;
        end else begin
            if (early_taken || early_drop) begin
                held <= 4'd0;
            end else if (issue_result && key_early) begin
                held <= allocate_select;
            end
            voided <= (voided & ~({4{pop}} & read_select))
                    | ({4{early_drop}} & (held | ({4{issue_result && key_early}} & allocate_select)));
            if (issue_result) begin
                allocate_pointer <= allocate_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            outstanding <= outstanding + {2'd0, issue_result} - {2'd0, pop};
            filled <= (filled | ({4{stage4_result}} & stage4_select)) & ~({4{pop}} & read_select);
            line1_loaded <= (line1_loaded | ({4{stage5_result}} & stage5_select)) & ~({4{pop}} & read_select)
                          & ~({4{issue_result}} & allocate_select);
            if (stage4_result) begin
                two_line <= (two_line & ~stage4_select) | ({4{stage4_keyed && program_capture[0]}} & stage4_select);
            end
        end
    end

endmodule

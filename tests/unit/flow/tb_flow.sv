module tb_flow;

    localparam [15:0] TPID0 = 16'h8100;
    localparam [15:0] TPID1 = 16'h88a8;
    localparam [15:0] ECPRI_TYPE = 16'haefe;
    localparam [15:0] ROE_TYPE = 16'hfc3d;

    localparam [1:0] KEYED = 2'd0;
    localparam [1:0] UNKEYED = 2'd1;
    localparam [1:0] TRUNCATED = 2'd2;
    localparam [1:0] FRAME_END = 2'd3;

    logic clk = 1'b0;
    logic reset = 1'b1;

    always #4 clk = ~clk;

    // beat bus
    logic         beat_valid = 1'b0;
    logic [127:0] beat_data = '0;
    logic [15:0]  beat_keep = '0;
    logic         beat_first = 1'b0;
    logic         beat_last = 1'b0;
    logic         beat_macerr = 1'b0;
    logic         beat_oversize = 1'b0;
    logic [7:0]   beat_tag = '0;

    // configuration
    logic [31:0]  cfg_seed = 32'h0;
    logic [7:0]   cfg_default_program = 8'd0;
    logic [7:0]   cfg_default_queue = 8'd0;

    // key queue
    wire          key_room;
    wire          key_valid;
    wire          key_ready;
    wire [1:0]    key_kind;
    wire          key_roe;
    wire [11:0]   key_vlan;
    wire [15:0]   key_flow;
    wire [7:0]    key_seq;
    wire [15:0]   key_length;
    wire [7:0]    key_tag;
    wire [5:0]    key_index;
    wire          key_good;

    // key scanner to aligner and walker
    wire          free_known;
    wire [7:0]    free_line;
    wire [39:0]   frame_types;

    // results
    wire          result_valid;
    logic         result_ready = 1'b0;
    wire [1:0]    result_kind;
    wire [7:0]    result_tag;
    wire [5:0]    result_index;
    wire          result_miss;
    wire          result_seqerr;
    wire [7:0]    result_queue;
    wire [127:0]  result_line0;
    wire [127:0]  result_line1;
    wire          result_line1_late;
    wire [127:0]  late_line1;
    wire [127:0]  line1_read;
    wire [31:0]   result_offset;

    // indirect access
    logic         mem_req = 1'b0;
    logic         mem_write = 1'b0;
    logic [1:0]   mem_sel = '0;
    logic [8:0]   mem_addr = '0;
    logic [127:0] mem_wdata = '0;
    wire          mem_done;
    wire [127:0]  mem_rdata;

    // a second flow unit with six extractor slots, reached only through its
    // register port, for the flags of two-pass program lines
    logic         narrow_reset = 1'b1;
    logic         narrow_req = 1'b0;
    logic [8:0]   narrow_addr = '0;
    logic [127:0] narrow_wdata = '0;
    logic [1:0]   narrow_sel = 2'd2;
    logic [7:0]   narrow_default = '0;
    logic         narrow_key_valid = 1'b0;
    logic [11:0]  narrow_key_vlan = '0;
    logic [15:0]  narrow_key_flow = '0;
    wire          narrow_key_ready;
    wire          narrow_done;
    wire          narrow_two_pass;
    wire          narrow_lookup_two_pass;
    wire          nine_two_pass;
    wire          nine_lookup_two_pass;

    thdr_key_scanner u_key_scanner (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (1'b0),
        .beat_valid     (beat_valid),
        .beat_data      (beat_data),
        .beat_keep      (beat_keep),
        .beat_first     (beat_first),
        .beat_last      (beat_last),
        .beat_macerr    (beat_macerr),
        .beat_oversize  (beat_oversize),
        .beat_tag       (beat_tag),
        .cfg_tpid0      (TPID0),
        .cfg_tpid1      (TPID1),
        .cfg_ecpri_type (ECPRI_TYPE),
        .cfg_roe_type   (ROE_TYPE),
        .key_room       (key_room),
        .key_valid      (key_valid),
        .key_ready      (key_ready),
        .key_kind       (key_kind),
        .key_roe        (key_roe),
        .key_vlan       (key_vlan),
        .key_flow       (key_flow),
        .key_seq        (key_seq),
        .key_length     (key_length),
        .key_tag        (key_tag),
        .key_index      (key_index),
        .key_good       (key_good),
        .free_known     (free_known),
        .free_line      (free_line),
        .frame_types    (frame_types)
    );

    thdr_flow_unit u_flow_unit (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (1'b0),
        .cfg_seed            (cfg_seed),
        .cfg_default_program (cfg_default_program),
        .cfg_default_queue   (cfg_default_queue),
        .key_valid           (key_valid),
        .key_ready           (key_ready),
        .key_kind            (key_kind),
        .key_roe             (key_roe),
        .key_vlan            (key_vlan),
        .key_flow            (key_flow),
        .key_seq             (key_seq),
        .key_length          (key_length),
        .key_tag             (key_tag),
        .key_index           (key_index),
        .key_good            (key_good),
        .result_valid        (result_valid),
        .result_ready        (result_ready),
        .result_kind         (result_kind),
        .result_tag          (result_tag),
        .result_index        (result_index),
        .result_miss         (result_miss),
        .result_seqerr       (result_seqerr),
        .result_queue        (result_queue),
        .result_line0        (result_line0),
        .result_line1        (result_line1),
        .result_line1_late   (result_line1_late),
        .late_line1          (late_line1),
        .line1_read          (line1_read),
        .result_offset       (result_offset),
        .two_pass_stored     (nine_two_pass),
        .lookup_two_pass     (nine_lookup_two_pass),
        .mem_req             (mem_req),
        .mem_write           (mem_write),
        .mem_sel             (mem_sel),
        .mem_addr            (mem_addr),
        .mem_wdata           (mem_wdata),
        .mem_done            (mem_done),
        .mem_rdata           (mem_rdata)
    );

    thdr_flow_unit #(
        .SLOTS (6)
    ) u_narrow_unit (
        .clk                 (clk),
        .reset               (narrow_reset),
        .scan_en             (1'b0),
        .cfg_seed            (32'd0),
        .cfg_default_program (narrow_default),
        .cfg_default_queue   (8'd0),
        .key_valid           (narrow_key_valid),
        .key_ready           (narrow_key_ready),
        .key_kind            (2'd0),
        .key_roe             (1'b0),
        .key_vlan            (narrow_key_vlan),
        .key_flow            (narrow_key_flow),
        .key_seq             (8'd0),
        .key_length          (16'd0),
        .key_tag             (8'd0),
        .key_index           (6'd0),
        .key_good            (1'b0),
        .key_early           (1'b0),
        .early_taken         (1'b0),
        .early_drop          (1'b0),
        .result_valid        (),
        .result_ready        (1'b1),
        .result_kind         (),
        .result_tag          (),
        .result_index        (),
        .result_miss         (),
        .result_seqerr       (),
        .result_queue        (),
        .result_line0        (),
        .result_line1        (),
        .result_line1_late   (),
        .late_line1          (),
        .line1_read          (),
        .result_offset       (),
        .two_pass_stored     (narrow_two_pass),
        .lookup_two_pass     (narrow_lookup_two_pass),
        .mem_req             (narrow_req),
        .mem_write           (1'b1),
        .mem_sel             (narrow_sel),
        .mem_addr            (narrow_addr),
        .mem_wdata           (narrow_wdata),
        .mem_done            (narrow_done),
        .mem_rdata           ()
    );

    // reference model state
    typedef struct {
        bit [1:0]  kind;
        bit        roe;
        bit [11:0] vlan;
        bit [15:0] flow;
        bit [7:0]  seq;
        bit [15:0] length;
        bit [7:0]  tag;
        bit [5:0]  index;
        bit        good;
        int        key_beat;
        bit [15:0] fallback;
        bit        moved;
    } key_entry_t;

    typedef struct {
        bit [1:0]   kind;
        bit [7:0]   tag;
        bit [5:0]   index;
        bit         miss;
        bit         seqerr;
        bit [7:0]   queue;
        bit [127:0] line0;
        bit [127:0] line1;
        bit [31:0]  offset;
        bit [7:0]   program_index;
    } result_t;

    typedef struct {
        byte unsigned data[];
        bit           macerr;
        bit           oversize;
    } frame_t;

    typedef struct {
        bit        roe;
        bit [11:0] vlan;
        bit [15:0] flow;
        bit [7:0]  next_seq;
    } flow_t;

    bit [63:0]  table_model [512];
    bit [63:0]  context_model [512];
    bit [127:0] program_model [256];

    bit         pending_valid;
    bit         pending_hit;
    bit [8:0]   pending_line;
    bit [15:0]  pending_length;

    key_entry_t expected_keys [$];

    // DEFAULT as the frame's first keyed message was issued
    bit         default_open = 1'b1;
    bit [15:0]  frame_default = 16'd0;
    int         default_moved = 0;
    result_t    expected_results [$];
    key_entry_t issued [$];
    int         issued_cycle [$];
    frame_t     frames [$];
    frame_t     frame_of_tag [int];
    flow_t      flows [$];

    int cycle = 0;
    int errors = 0;
    bit nine_two_pass_seen = 1'b0;

    always @(posedge clk) begin
        if ((nine_two_pass !== 1'b0) || (nine_lookup_two_pass !== 1'b0))
            nine_two_pass_seen <= 1'b1;
    end

    int checked_keys = 0;
    int checked_results = 0;
    int keyed_results = 0;
    int misses = 0;
    int seqerrs = 0;
    int truncated_results = 0;
    int unkeyed_results = 0;
    int commits = 0;

    // edges from the handshake of the key's beat, which puts it on the bus, to the first
    // edge at which the walker can pop its result
    localparam int RESULT_LATENCY = 6;
    int beat_cycle [int];
    int latency_min = 1000;
    int latency_max = 0;
    int latency_count = 0;
    bit measure_latency = 1'b0;
    bit seen_head = 1'b0;

    // ready pattern of the walker side: percent of cycles with result_ready
    int ready_percent = 100;
    // program lines rewritten during traffic may show either version
    bit [7:0]   flux_line = 8'd0;
    bit         flux_active = 1'b0;
    bit [127:0] flux_first;
    bit [127:0] flux_second;
    int         flux_seen_new = 0;
    int         flux_seen_old = 0;

    bit [7:0]   next_tag = 8'd0;
    bit [7:0]   next_sent_tag = 8'd0;

    function automatic bit [8:0] flow_hash(bit [28:0] key, bit [31:0] seed);
        bit [28:0] a;
        bit [28:0] b;
        bit [28:0] c;
        a = key ^ seed[28:0];
        b = a + (a << 5);
        c = b ^ (b >> 11);
        return c[8:0] ^ c[17:9] ^ c[26:18] ^ {7'd0, c[28:27]};
    endfunction

    function automatic int roundup4(int value);
        return (value + 3) & ~3;
    endfunction

    // message list of a frame, as the walk rules of the specification read it
    function automatic void scan_frame(frame_t f, bit [7:0] tag);
        int length;
        int position;
        int tags;
        int start;
        int index;
        bit [11:0] vlan;
        bit [15:0] frame_type;
        bit ecpri;
        bit roe;
        key_entry_t k;

        length = f.data.size();
        position = 12;
        tags = 0;
        vlan = 0;
        ecpri = 0;
        roe = 0;
        forever begin
            if (position + 1 >= length) begin
                break;
            end
            frame_type = {f.data[position], f.data[position + 1]};
            if (frame_type == TPID0 || frame_type == TPID1) begin
                if (tags == 2) begin
                    break;
                end
                if (tags == 0) begin
                    vlan = {f.data[position + 2][3:0], f.data[position + 3]};
                end
                tags++;
                position += 4;
                continue;
            end
            ecpri = frame_type == ECPRI_TYPE;
            roe = frame_type == ROE_TYPE;
            break;
        end

        index = 0;
        start = position + 2;
        if (ecpri || roe) begin
            forever begin
                k = '{default: '0};
                k.tag = tag;
                k.index = index[5:0];
                k.vlan = vlan;
                k.roe = roe;
                k.good = 0;
                if (start + (roe ? 7 : 6) >= length) begin
                    k.kind = TRUNCATED;
                    k.vlan = 0;
                    k.roe = 0;
                    expected_keys.push_back(k);
                    index++;
                    break;
                end
                k.key_beat = (start + (roe ? 7 : 6)) / 16;
                if (roe) begin
                    k.kind = KEYED;
                    k.flow = {8'h00, f.data[start + 1]};
                    k.seq = f.data[start + 7];
                    k.length = {f.data[start + 2], f.data[start + 3]};
                    expected_keys.push_back(k);
                    index++;
                    break;
                end
                k.kind = (f.data[start + 1] == 0 || f.data[start + 1] == 2) ? KEYED : UNKEYED;
                k.flow = {f.data[start + 4], f.data[start + 5]};
                k.seq = f.data[start + 6];
                expected_keys.push_back(k);
                index++;
                if (!f.data[start][0]) begin
                    break;
                end
                start = start + 4 + roundup4({f.data[start + 2], f.data[start + 3]});
            end
        end

        k = '{default: '0};
        k.kind = FRAME_END;
        k.tag = tag;
        k.index = index[5:0];
        k.good = !(f.macerr || f.oversize);
        expected_keys.push_back(k);
    endfunction

    // flow lookup of one entry, at the cycle in which the flow unit makes its context decision
    function automatic void lookup(key_entry_t k);
        result_t r;
        bit [8:0] line;
        bit [63:0] entry;
        bit [63:0] flow_context;
        bit hit;

        r = '{default: '0};
        r.kind = k.kind;
        r.tag = k.tag;
        r.index = k.index;
        case (k.kind)
            KEYED: begin
                line = flow_hash({k.roe, k.vlan, k.flow}, cfg_seed);
                entry = table_model[line];
                hit = entry[63] && entry[62] == k.roe && entry[61:50] == k.vlan && entry[49:34] == k.flow;
                r.miss = !hit;
                if (hit) begin
                    flow_context = context_model[line];
                    r.seqerr = flow_context[63] && flow_context[39:32] != k.seq;
                    context_model[line] = {1'b1, 23'd0, k.seq + 8'd1, flow_context[31:0]};
                    r.offset = k.roe ? flow_context[31:0] : 32'd0;
                    r.program_index = entry[33:26];
                    r.queue = entry[25:18];
                end else begin
                    r.program_index = k.fallback[7:0];
                    r.queue = k.fallback[15:8];
                    default_moved += k.moved;
                end
                r.line0 = program_model[r.program_index];
                r.line1 = r.line0[0] ? program_model[r.program_index + 8'd1] : 128'd0;
                if (k.roe) begin
                    pending_valid = 1;
                    pending_hit = hit;
                    pending_line = line;
                    pending_length = k.length;
                end
                expected_results.push_back(r);
            end
            UNKEYED, TRUNCATED: begin
                expected_results.push_back(r);
            end
            default: begin
                if (pending_valid && pending_hit && k.good) begin
                    flow_context = context_model[pending_line];
                    context_model[pending_line] = {flow_context[63], 23'd0, flow_context[39:32], flow_context[31:0] + {16'd0, pending_length}};
                    commits++;
                end
                pending_valid = 0;
            end
        endcase
    endfunction

    function automatic void show_frame(bit [7:0] tag);
        string text;
        text = "";
        foreach (frame_of_tag[tag].data[i]) begin
            text = {text, $sformatf("%02x ", frame_of_tag[tag].data[i])};
        end
        $display("frame %0d, %0d bytes: %s", tag, frame_of_tag[tag].data.size(), text);
    endfunction

    // indirect access
    task automatic memory_access(input bit write, input bit [1:0] select, input bit [8:0] address,
                                 input bit [127:0] wdata, output bit [127:0] rdata);
        mem_req <= 1'b1;
        mem_write <= write;
        mem_sel <= select;
        mem_addr <= address;
        mem_wdata <= wdata;
        do begin
            @(posedge clk);
        end while (!mem_done);
        rdata = mem_rdata;
        mem_req <= 1'b0;
        @(posedge clk);
    endtask

    task automatic write_table(input bit [8:0] line, input bit [63:0] value);
        bit [127:0] unused;
        memory_access(1'b1, 2'd0, line, {64'd0, value}, unused);
        table_model[line] = value;
    endtask

    task automatic write_context(input bit [8:0] line, input bit [63:0] value);
        bit [127:0] unused;
        memory_access(1'b1, 2'd1, line, {64'd0, value}, unused);
    endtask

    task automatic write_program(input bit [7:0] line, input bit [127:0] value);
        bit [127:0] unused;
        memory_access(1'b1, 2'd2, {1'b0, line}, value, unused);
        program_model[line] = value;
    endtask

    task automatic check_read(input bit [1:0] select, input bit [8:0] address, input bit [127:0] expected, input string what);
        bit [127:0] value;
        memory_access(1'b0, select, address, 128'd0, value);
        if (value !== expected) begin
            $error("%s %0d read %h, expected %h", what, address, value, expected);
            errors++;
        end
    endtask

    // program line write to the six-slot unit, then its flag two cycles on
    task automatic narrow_write(input bit [7:0] line, input bit two_line, input bit [3:0] count,
                                input bit expected, input string what, input bit [5:0] min_adv = 6'd4);
        bit [127:0] value;
        value = {$urandom, $urandom, $urandom, $urandom};
        value[4:0] = {count, two_line};
        value[48:43] = min_adv;
        narrow_req <= 1'b1;
        narrow_addr <= {1'b0, line};
        narrow_wdata <= value;
        do begin
            @(posedge clk);
        end while (!narrow_done);
        narrow_req <= 1'b0;
        repeat (2) @(posedge clk);
        @(negedge clk);
        if (narrow_two_pass !== expected) begin
            $error("two-pass flag %b after %s at line %0d, expected %b", narrow_two_pass, what, line, expected);
            errors++;
        end
    endtask

    // flow table entry write to the six-slot unit
    task automatic narrow_entry(input bit [11:0] vlan, input bit [15:0] flow, input bit valid, input bit [7:0] line);
        narrow_req <= 1'b1;
        narrow_sel <= 2'd0;
        narrow_addr <= flow_hash({1'b0, vlan, flow}, 32'd0);
        narrow_wdata <= {64'd0, valid, 1'b0, vlan, flow, line, 8'd0, 18'd0};
        do begin
            @(posedge clk);
        end while (!narrow_done);
        narrow_req <= 1'b0;
        narrow_sel <= 2'd2;
        @(posedge clk);
    endtask

    // key issue to the six-slot unit, then its lookup flag a cycle on
    task automatic narrow_lookup(input bit [11:0] vlan, input bit [15:0] flow, input bit expected, input string what);
        narrow_key_vlan <= vlan;
        narrow_key_flow <= flow;
        narrow_key_valid <= 1'b1;
        do begin
            @(negedge clk);
        end while (!narrow_key_ready);
        @(posedge clk);
        narrow_key_valid <= 1'b0;
        @(negedge clk);
        if (narrow_lookup_two_pass !== expected) begin
            $error("lookup flag %b for %s, expected %b", narrow_lookup_two_pass, what, expected);
            errors++;
        end
        repeat (4) @(posedge clk);
    endtask

    // frame building
    function automatic void add_bytes(ref byte unsigned data[$], input int count);
        for (int i = 0; i < count; i++) begin
            data.push_back(byte'($urandom));
        end
    endfunction

    function automatic void add_header(ref byte unsigned data[$], input bit [11:0] vlan, input int tags,
                                       input bit [15:0] frame_type);
        add_bytes(data, 12);
        for (int t = 0; t < tags; t++) begin
            bit [15:0] tpid;
            tpid = ($urandom % 2) ? TPID0 : TPID1;
            data.push_back(tpid[15:8]);
            data.push_back(tpid[7:0]);
            data.push_back({4'($urandom), (t == 0) ? vlan[11:8] : 4'($urandom)});
            data.push_back((t == 0) ? vlan[7:0] : 8'($urandom));
        end
        data.push_back(frame_type[15:8]);
        data.push_back(frame_type[7:0]);
    endfunction

    function automatic void add_ecpri(ref byte unsigned data[$], input bit concatenated, input bit [7:0] message_type,
                                      input int payload_size, input bit [15:0] eaxc, input bit [7:0] seq);
        int pad;
        data.push_back({4'h1, 3'd0, concatenated});
        data.push_back(message_type);
        data.push_back(8'(payload_size >> 8));
        data.push_back(8'(payload_size));
        data.push_back(eaxc[15:8]);
        data.push_back(eaxc[7:0]);
        data.push_back(seq);
        data.push_back(8'h80);
        pad = concatenated ? roundup4(payload_size) : payload_size;
        add_bytes(data, (pad > 4) ? pad - 4 : 0);
    endfunction

    function automatic void queue_frame(byte unsigned data[$], bit macerr, bit oversize);
        frame_t f;
        f.data = new[data.size()];
        foreach (data[i]) begin
            f.data[i] = data[i];
        end
        f.macerr = macerr;
        f.oversize = oversize;
        scan_frame(f, next_tag);
        frame_of_tag[next_tag] = f;
        next_tag++;
        frames.push_back(f);
    endfunction

    function automatic bit [7:0] take_seq(int f);
        bit [7:0] seq;
        seq = flows[f].next_seq;
        if ($urandom % 10 == 0) begin
            seq = 8'($urandom);
        end
        flows[f].next_seq = seq + 8'd1;
        return seq;
    endfunction

    function automatic int pick_flow(bit roe);
        int f;
        do begin
            f = $urandom % flows.size();
        end while (flows[f].roe != roe);
        return f;
    endfunction

    // one random frame
    function automatic void random_frame(int cut_percent);
        byte unsigned data[$];
        int f;
        int tags;
        int choice;
        int messages;
        bit [11:0] vlan;

        choice = $urandom % 100;
        if (choice < 70) begin
            f = pick_flow(1'b0);
            vlan = flows[f].vlan;
            tags = (vlan != 0) ? 1 + ($urandom % 2) : 0;
            if ($urandom % 20 == 0) begin
                tags = 1 + ($urandom % 2);
                vlan = 12'($urandom);
            end
            add_header(data, vlan, tags, ECPRI_TYPE);
            messages = 1 + ($urandom % 4);
            for (int m = 0; m < messages; m++) begin
                int payload;
                bit [7:0] message_type;
                bit [15:0] eaxc;
                bit [7:0] seq;
                int g;
                bit last;
                last = m == messages - 1;
                g = f;
                if (m > 0 && $urandom % 2) begin
                    g = pick_flow(1'b0);
                end
                eaxc = (flows[g].vlan == vlan || $urandom % 4 == 0) ? flows[g].flow : 16'($urandom);
                seq = take_seq(g);
                case ($urandom % 10)
                    0, 1, 2, 3: payload = 4 + ($urandom % 9);
                    4: payload = $urandom % 4;
                    default: payload = 13 + ($urandom % 100);
                endcase
                message_type = ($urandom % 6 == 0) ? 8'(3 + $urandom % 5) : (($urandom % 2) ? 8'd0 : 8'd2);
                add_ecpri(data, !last || ($urandom % 30 == 0), message_type, payload, eaxc, seq);
            end
        end else if (choice < 85) begin
            int payload;
            f = pick_flow(1'b1);
            vlan = flows[f].vlan;
            tags = (vlan != 0) ? 1 + ($urandom % 2) : 0;
            add_header(data, vlan, tags, ROE_TYPE);
            payload = 8 + ($urandom % 120);
            data.push_back(8'h00);
            data.push_back(flows[f].flow[7:0]);
            data.push_back(8'(payload >> 8));
            data.push_back(8'(payload));
            add_bytes(data, 3);
            data.push_back(take_seq(f));
            add_bytes(data, payload);
        end else if (choice < 93) begin
            tags = $urandom % 3;
            add_header(data, 12'($urandom), tags, 16'h88f7);
            add_bytes(data, 40 + $urandom % 40);
        end else begin
            add_header(data, 12'($urandom), 3, ECPRI_TYPE);
            add_bytes(data, 40);
        end

        add_bytes(data, $urandom % 8);
        if ($urandom % 100 < cut_percent) begin
            int keep;
            keep = 1 + ($urandom % data.size());
            while (data.size() > keep) begin
                void'(data.pop_back());
            end
        end
        queue_frame(data, $urandom % 20 == 0, $urandom % 30 == 0);
    endfunction

    // beat driver, holding back like the ingress while key_room is low
    int gap_percent = 0;
    int frame_gap = 0;
    int beat_number = 0;
    bit driving = 1'b0;
    frame_t current;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // the ingress turns key_room into tready and then into a beat, so a beat follows the credit two cycles later
    logic key_room_seen = 1'b0;

    always @(posedge clk) begin
        key_room_seen <= key_room;
    end

    always @(posedge clk) begin
        beat_valid <= 1'b0;
        if (!reset) begin
            if (!driving && frames.size() != 0 && frame_gap == 0) begin
                current = frames.pop_front();
                driving = 1'b1;
                beat_number = 0;
            end
            if (frame_gap > 0) begin
                frame_gap <= frame_gap - 1;
            end
            if (driving && key_room_seen && ($urandom % 100 >= gap_percent)) begin
                int first;
                int count;
                first = 16 * beat_number;
                count = current.data.size() - first;
                if (count > 16) begin
                    count = 16;
                end
                for (int i = 0; i < 16; i++) begin
                    beat_data[8*i +: 8] <= (i < count) ? current.data[first + i] : 8'($urandom);
                    beat_keep[i] <= i < count;
                end
                beat_valid <= 1'b1;
                beat_first <= beat_number == 0;
                beat_last <= first + 16 >= current.data.size();
                beat_macerr <= current.macerr && first + 16 >= current.data.size();
                beat_oversize <= current.oversize && first + 16 >= current.data.size();
                beat_tag <= next_sent_tag;
                beat_cycle[{next_sent_tag, 8'(beat_number)}] = cycle + 1;
                beat_number++;
                if (first + 16 >= current.data.size()) begin
                    driving = 1'b0;
                    next_sent_tag++;
                    frame_gap <= gap_percent > 0 ? $urandom % 4 : 0;
                end
            end
        end
    end

    // type matches and the end of the last message, from the frame's bytes on the bus
    byte unsigned bus_bytes [$];
    int           bus_beat = 0;
    bit [9:0]     types_model [4];
    bit           free_known_model = 1'b0;
    bit [7:0]     free_line_model = 8'd0;
    int           types_checked = 0;
    int           free_checked = 0;

    function automatic int bus_byte(int at);
        return (at < bus_bytes.size()) ? bus_bytes[at] : 0;
    endfunction

    // {RoE, eCPRI, TPID} at a byte, with the bytes past the frame's end read as 0
    function automatic bit [2:0] type_match(int at);
        bit [15:0] value = {8'(bus_byte(at)), 8'(bus_byte(at + 1))};
        return {value == ROE_TYPE, value == ECPRI_TYPE, value == TPID0 || value == TPID1};
    endfunction

    // the first whole message with its C bit clear, or a whole RoE message, in the bytes so far
    function automatic bit last_message(output int start, output int stop);
        int at = 12;
        int tags = 0;
        bit [15:0] frame_type = {8'(bus_byte(at)), 8'(bus_byte(at + 1))};
        while ((frame_type == TPID0 || frame_type == TPID1) && tags < 2) begin
            tags++;
            at += 4;
            frame_type = {8'(bus_byte(at)), 8'(bus_byte(at + 1))};
        end
        at += 2;
        start = at;
        stop = 0;
        if (frame_type == ROE_TYPE) begin
            stop = at + 8 + ((bus_byte(at + 2) << 8) | bus_byte(at + 3));
            return at + 7 < bus_bytes.size();
        end
        if (frame_type != ECPRI_TYPE) begin
            return 0;
        end
        while (at + 6 < bus_bytes.size()) begin
            int size = (bus_byte(at + 2) << 8) | bus_byte(at + 3);
            if ((bus_byte(at) & 1) == 0) begin
                start = at;
                stop = at + 4 + size;
                return 1;
            end
            at += 4 + roundup4(size);
        end
        return 0;
    endfunction

    always @(posedge clk) begin
        if (reset) begin
            foreach (types_model[i]) begin
                types_model[i] = '0;
            end
            free_known_model = 1'b0;
            free_line_model = 8'd0;
            default_open = 1'b1;
        end else begin
            // outputs registered at the last edge; matches are defined once final
            for (int i = 0; i < 4; i++) begin
                bit [9:0] entry;
                entry = frame_types[10*i +: 10];
                if (entry[9] != types_model[i][9] || (entry[9] && entry != types_model[i])) begin
                    $error("frame_types entry %0d %b, expected %b", i, entry, types_model[i]);
                    errors++;
                end
                types_checked += entry[9];
            end
            if (free_known != free_known_model || (free_known && free_line != free_line_model)) begin
                $error("free_known %0b free_line %0d, expected %0b %0d", free_known, free_line, free_known_model, free_line_model);
                errors++;
            end
            free_checked += free_known;

            if (beat_valid) begin
                int start;
                int stop;
                if (beat_first) begin
                    bus_bytes.delete();
                    bus_beat = 0;
                end
                for (int i = 0; i < 16; i++) begin
                    if (beat_keep[i]) begin
                        bus_bytes.push_back(beat_data[8*i +: 8]);
                    end
                end
                if (beat_first || bus_beat == 1) begin
                    types_model[beat_tag[1:0]] = {!beat_first || beat_last, type_match(20), type_match(16), type_match(12)};
                end
                if (beat_first || beat_last) begin
                    free_known_model = 1'b0;
                end else if (!free_known_model && bus_beat <= 6 && last_message(start, stop) && (start + 6) / 16 == bus_beat) begin
                    free_known_model = 1'b1;
                    free_line_model = ((stop + 15) / 16 > 255) ? 8'hff : 8'((stop + 15) / 16);
                end
                bus_beat++;
            end
        end
    end

    // key monitor and lookup model, in the order of the flow unit's decisions
    int key_beat_of [int];

    always @(posedge clk) begin
        if (!reset) begin
            if (mem_done && mem_write && mem_sel == 2'd1) begin
                context_model[mem_addr] = mem_wdata[63:0];
            end
            while (issued.size() != 0 && issued_cycle[0] + 3 <= cycle) begin
                lookup(issued.pop_front());
                void'(issued_cycle.pop_front());
            end
            if (key_valid && key_ready) begin
                key_entry_t expected;
                if (expected_keys.size() == 0) begin
                    $error("unexpected key entry kind %0d tag %0d index %0d", key_kind, key_tag, key_index);
                    errors++;
                end else begin
                    expected = expected_keys.pop_front();
                    checked_keys++;
                    if (key_kind == KEYED) begin
                        key_beat_of[{key_tag, 2'b00, key_index}] = expected.key_beat;
                    end
                    if (key_kind != expected.kind || key_tag != expected.tag || key_index != expected.index
                        || (expected.kind == KEYED && (key_roe != expected.roe || key_vlan != expected.vlan
                            || key_flow != expected.flow || key_seq != expected.seq
                            || (expected.roe && key_length != expected.length)))
                        || (expected.kind == FRAME_END && key_good != expected.good)) begin
                        $error("key entry kind %0d tag %0d index %0d roe %0d vlan %h flow %h seq %h length %0d good %0d, expected kind %0d tag %0d index %0d roe %0d vlan %h flow %h seq %h length %0d good %0d",
                               key_kind, key_tag, key_index, key_roe, key_vlan, key_flow, key_seq, key_length, key_good,
                               expected.kind, expected.tag, expected.index, expected.roe, expected.vlan,
                               expected.flow, expected.seq, expected.length, expected.good);
                        show_frame(key_tag);
                        errors++;
                    end
                    if (expected.kind == FRAME_END) begin
                        default_open = 1'b1;
                    end else if (expected.kind == KEYED && default_open) begin
                        frame_default = {cfg_default_queue, cfg_default_program};
                        default_open = 1'b0;
                    end
                    expected.fallback = frame_default;
                    expected.moved = frame_default != {cfg_default_queue, cfg_default_program};
                    issued.push_back(expected);
                    issued_cycle.push_back(cycle);
                end
            end
        end
    end

    // walker side
    logic         late_check = 1'b0;
    logic [127:0] late_expected;
    logic [7:0]   late_tag;
    logic [5:0]   late_index;
    int           late_results = 0;

    always @(posedge clk) begin
        late_check <= 1'b0;
        if (!reset) begin
            if (late_check && late_line1 != late_expected) begin
                $error("late line 1 of tag %0d index %0d is %h, expected %h", late_tag, late_index, late_line1, late_expected);
                errors++;
            end
            result_ready <= ($urandom % 100) < ready_percent;
            if (result_valid && !seen_head) begin
                seen_head = 1'b1;
                if (measure_latency && result_kind == KEYED && key_beat_of.exists({result_tag, 2'b00, result_index})) begin
                    int latency;
                    latency = cycle + 1 - beat_cycle[{result_tag, 8'(key_beat_of[{result_tag, 2'b00, result_index}])}];
                    latency_count++;
                    if (latency < latency_min) latency_min = latency;
                    if (latency > latency_max) latency_max = latency;
                end
            end
            if (result_valid && result_ready) begin
                result_t expected;
                seen_head = 1'b0;
                if (expected_results.size() == 0) begin
                    $error("unexpected result kind %0d tag %0d index %0d", result_kind, result_tag, result_index);
                    errors++;
                end else begin
                    bit lines_ok;
                    expected = expected_results.pop_front();
                    checked_results++;
                    // a late line 1 is read at the macro outputs, and on late_line1 a cycle later
                    if (result_line1_late) begin
                        lines_ok = result_line0 == expected.line0 && expected.line0[0] && line1_read == expected.line1;
                        late_results++;
                        late_check <= 1'b1;
                        late_expected <= expected.line1;
                        late_tag <= result_tag;
                        late_index <= result_index;
                    end else begin
                        lines_ok = result_line0 == expected.line0 && result_line1 == expected.line1;
                    end
                    if (flux_active && expected.kind == KEYED && expected.program_index == flux_line) begin
                        lines_ok = result_line1 == 128'd0 && (result_line0 == flux_first || result_line0 == flux_second);
                        if (result_line0 == flux_first) begin
                            flux_seen_old++;
                        end else begin
                            flux_seen_new++;
                        end
                    end
                    if (result_kind != expected.kind || result_tag != expected.tag || result_index != expected.index
                        || result_miss != expected.miss || result_seqerr != expected.seqerr || !lines_ok
                        || result_offset != expected.offset
                        || (expected.kind == KEYED && result_queue != expected.queue)) begin
                        $error("result kind %0d tag %0d index %0d miss %0d seqerr %0d queue %h offset %h, expected kind %0d tag %0d index %0d miss %0d seqerr %0d queue %h offset %h lines %0d",
                               result_kind, result_tag, result_index, result_miss, result_seqerr, result_queue, result_offset,
                               expected.kind, expected.tag, expected.index, expected.miss, expected.seqerr,
                               expected.queue, expected.offset, lines_ok);
                        errors++;
                    end
                    case (expected.kind)
                        KEYED: begin
                            keyed_results++;
                            misses += expected.miss;
                            seqerrs += expected.seqerr;
                        end
                        UNKEYED: unkeyed_results++;
                        default: truncated_results++;
                    endcase
                end
            end
        end
    end

    task automatic wait_idle();
        int quiet;
        quiet = 0;
        while (quiet < 40) begin
            @(posedge clk);
            if (frames.size() == 0 && !driving && !key_valid && !result_valid && issued.size() == 0) begin
                quiet++;
            end else begin
                quiet = 0;
            end
        end
    endtask

    task automatic check_contexts();
        for (int i = 0; i < 512; i++) begin
            check_read(2'd1, 9'(i), {64'd0, context_model[i]}, "context");
        end
    endtask

    task automatic install_flows(int count, int roe_percent);
        flow_t f;
        flows.delete();
        for (int i = 0; i < count; i++) begin
            bit [8:0] line;
            f.roe = ($urandom % 100) < roe_percent;
            f.vlan = ($urandom % 3 == 0) ? 12'd0 : 12'($urandom);
            f.flow = f.roe ? {8'h00, 8'($urandom)} : 16'($urandom);
            f.next_seq = 8'($urandom);
            flows.push_back(f);
            line = flow_hash({f.roe, f.vlan, f.flow}, cfg_seed);
            if (!table_model[line][63] && ($urandom % 8 != 0)) begin
                write_table(line, {1'b1, f.roe, f.vlan, f.flow, 8'($urandom), 8'($urandom), 18'd0});
            end
        end
    endtask

    task automatic clear_tables();
        for (int i = 0; i < 512; i++) begin
            write_table(9'(i), 64'd0);
        end
    endtask

    initial begin
        int seed;
        bit [127:0] value;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        $display("seed %0d", seed);

        cfg_seed = $urandom;
        cfg_default_program = 8'($urandom);
        cfg_default_queue = 8'($urandom);
        reset <= 1'b1;
        repeat (8) @(posedge clk);
        if (key_room || key_valid || result_valid || mem_done) begin
            $error("credit or valid raised in reset");
            errors++;
        end
        reset <= 1'b0;
        repeat (2) @(posedge clk);
        if (key_valid || result_valid || !key_room) begin
            $error("queues not empty or no room after reset");
            errors++;
        end

        // two-pass line flags at six slots: two lines and more than six
        // fields, a count above nine read as nine
        $display("phase: two-pass line flags");
        narrow_reset <= 1'b0;
        repeat (2) @(posedge clk);
        narrow_write(8'd17, 1'b1, 4'd6, 1'b0, "a line of six fields");
        narrow_write(8'd17, 1'b1, 4'd7, 1'b1, "a line of seven fields");
        narrow_write(8'd90, 1'b1, 4'd15, 1'b1, "a second line, count 15");
        narrow_write(8'd17, 1'b0, 4'd9, 1'b1, "a one-line program over the first");
        narrow_write(8'd90, 1'b1, 4'd0, 1'b0, "a line of no fields over the second");
        narrow_write(8'd200, 1'b1, 4'd9, 1'b0, "nine fields, 8-byte sections", 6'd8);
        narrow_write(8'd200, 1'b1, 4'd9, 1'b0, "nine fields, 63-byte sections", 6'd63);
        narrow_write(8'd200, 1'b1, 4'd9, 1'b1, "nine fields, 7-byte sections", 6'd7);
        narrow_write(8'd200, 1'b1, 4'd4, 1'b0, "four fields over them", 6'd4);
        narrow_write(8'd255, 1'b1, 4'd9, 1'b1, "a line of nine fields");

        // lookup flags: the entry's program, taken at the entry write, or DEFAULT's
        if ((flow_hash({1'b0, 12'd7, 16'h0a01}, 32'd0) == flow_hash({1'b0, 12'd7, 16'h0a02}, 32'd0))
            || (flow_hash({1'b0, 12'd7, 16'h0a03}, 32'd0) == flow_hash({1'b0, 12'd7, 16'h0a01}, 32'd0))
            || (flow_hash({1'b0, 12'd7, 16'h0a03}, 32'd0) == flow_hash({1'b0, 12'd7, 16'h0a02}, 32'd0))) begin
            $error("lookup flag keys share a flow table line");
            errors++;
        end
        narrow_default <= 8'd90;
        narrow_write(8'd40, 1'b1, 4'd7, 1'b1, "a line of seven fields at 40");
        narrow_entry(12'd7, 16'h0a01, 1'b1, 8'd40);
        narrow_entry(12'd7, 16'h0a02, 1'b1, 8'd17);
        narrow_lookup(12'd7, 16'h0a01, 1'b1, "an entry of a two-pass program");
        narrow_lookup(12'd7, 16'h0a02, 1'b0, "an entry of a one-line program");
        narrow_lookup(12'd7, 16'h0a03, 1'b0, "a line without an entry, DEFAULT one-pass");
        narrow_default <= 8'd255;
        narrow_lookup(12'd7, 16'h0a02, 1'b1, "an entry of a one-line program, DEFAULT two-pass");
        narrow_lookup(12'd7, 16'h0a03, 1'b1, "a line without an entry, DEFAULT two-pass");
        narrow_default <= 8'd90;
        narrow_entry(12'd7, 16'h0a01, 1'b0, 8'd40);
        narrow_lookup(12'd7, 16'h0a01, 1'b0, "an invalid entry naming a two-pass program");
        narrow_entry(12'd7, 16'h0a02, 1'b1, 8'd40);
        narrow_lookup(12'd7, 16'h0a02, 1'b1, "an entry moved to a two-pass program");
        narrow_write(8'd40, 1'b1, 4'd5, 1'b1, "a line of five fields over 40, 255 still set");
        narrow_lookup(12'd7, 16'h0a02, 1'b1, "an entry written before its program was rewritten");
        narrow_entry(12'd7, 16'h0a02, 1'b1, 8'd40);
        narrow_lookup(12'd7, 16'h0a02, 1'b0, "the entry written again");
        narrow_reset <= 1'b1;
        repeat (2) @(posedge clk);
        @(negedge clk);
        if ((narrow_two_pass !== 1'b0) || (narrow_lookup_two_pass !== 1'b0)) begin
            $error("two-pass flags %b %b in reset", narrow_two_pass, narrow_lookup_two_pass);
            errors++;
        end

        // memories
        for (int i = 0; i < 256; i++) begin
            write_program(8'(i), {$urandom, $urandom, $urandom, $urandom});
        end
        for (int i = 0; i < 512; i++) begin
            write_table(9'(i), 64'd0);
            value = {64'd0, ($urandom % 2) ? {1'b1, 23'd0, 8'($urandom), $urandom} : 64'd0};
            write_context(9'(i), value[63:0]);
            context_model[i] = value[63:0];
        end
        for (int i = 0; i < 32; i++) begin
            int line;
            line = $urandom % 256;
            check_read(2'd2, 9'(line), program_model[line], "program");
            line = $urandom % 512;
            check_read(2'd1, 9'(line), {64'd0, context_model[line]}, "context");
        end
        install_flows(40, 25);
        for (int i = 0; i < 512; i++) begin
            check_read(2'd0, 9'(i), {64'd0, table_model[i]}, "flow table");
        end

        // latency of lone messages
        $display("phase: latency");
        measure_latency = 1'b1;
        ready_percent = 100;
        for (int i = 0; i < 40; i++) begin
            byte unsigned data[$];
            int f;
            int tags;
            f = pick_flow(i % 4 == 3);
            tags = i % 3;
            if (flows[f].roe) begin
                add_header(data, flows[f].vlan, tags, ROE_TYPE);
                data.push_back(8'h00);
                data.push_back(flows[f].flow[7:0]);
                data.push_back(8'h00);
                data.push_back(8'd40);
                add_bytes(data, 3);
                data.push_back(take_seq(f));
                add_bytes(data, 40);
            end else begin
                add_header(data, flows[f].vlan, tags, ECPRI_TYPE);
                add_ecpri(data, 1'b0, 8'd2, 40, flows[f].flow, take_seq(f));
            end
            queue_frame(data, 1'b0, 1'b0);
            wait_idle();
        end
        measure_latency = 1'b0;
        $display("FIGURE flow_result_latency_min %0d", latency_min);
        $display("FIGURE flow_result_latency_max %0d", latency_max);
        if (latency_count != 40) begin
            $error("latency measured on %0d messages, expected 40", latency_count);
            errors++;
        end
        if (latency_max > RESULT_LATENCY) begin
            $error("lone message result after %0d cycles, expected at most %0d", latency_max, RESULT_LATENCY);
            errors++;
        end

        // random traffic at full rate with a slow walker
        $display("phase: random traffic");
        ready_percent = 60;
        gap_percent = 0;
        for (int i = 0; i < 600; i++) begin
            random_frame(10);
        end
        wait_idle();
        check_contexts();

        // random traffic with gaps and an eager walker
        $display("phase: random traffic with gaps");
        ready_percent = 100;
        gap_percent = 30;
        for (int i = 0; i < 600; i++) begin
            random_frame(10);
        end
        wait_idle();
        check_contexts();

        // random bytes after the type: any chain of concatenated messages, cut anywhere
        $display("phase: random message bytes");
        gap_percent = 10;
        ready_percent = 70;
        for (int i = 0; i < 300; i++) begin
            byte unsigned data[$];
            add_header(data, 12'($urandom), $urandom % 3, ($urandom % 4 == 0) ? ROE_TYPE : ECPRI_TYPE);
            for (int b = 0; b < 16 + $urandom % 200; b++) begin
                case ($urandom % 4)
                    0: data.push_back(8'($urandom % 2));
                    1: data.push_back(8'($urandom % 9));
                    default: data.push_back(8'($urandom));
                endcase
            end
            queue_frame(data, $urandom % 10 == 0, 1'b0);
        end
        wait_idle();
        check_contexts();

        // short concatenated messages of one flow, back to back
        $display("phase: one flow, back to back");
        gap_percent = 0;
        for (int i = 0; i < 100; i++) begin
            byte unsigned data[$];
            int f;
            int count;
            f = pick_flow(1'b0);
            add_header(data, flows[f].vlan, (flows[f].vlan != 0) ? 1 : 0, ECPRI_TYPE);
            count = 1 + $urandom % 6;
            for (int m = 0; m < count; m++) begin
                add_ecpri(data, m != count - 1, 8'd0, 4 + $urandom % 2, flows[f].flow, take_seq(f));
            end
            queue_frame(data, 1'b0, 1'b0);
        end
        wait_idle();
        check_contexts();

        // dense messages, up to four starts in a beat, against a slow walker
        $display("phase: dense messages");
        ready_percent = 5;
        gap_percent = 0;
        for (int i = 0; i < 60; i++) begin
            byte unsigned data[$];
            int f;
            int count;
            f = pick_flow(1'b0);
            add_header(data, flows[f].vlan, (flows[f].vlan != 0) ? 1 + $urandom % 2 : 0, ECPRI_TYPE);
            count = 2 + $urandom % 12;
            for (int m = 0; m < count; m++) begin
                if ($urandom % 2) begin
                    int payload;
                    payload = $urandom % 4;
                    data.push_back({7'd8, m != count - 1});
                    data.push_back(8'd5);
                    data.push_back(8'd0);
                    data.push_back(8'(payload));
                    if (payload != 0) begin
                        add_bytes(data, 4);
                    end
                end else begin
                    add_ecpri(data, m != count - 1, 8'd0, 4 + $urandom % 5, flows[f].flow, take_seq(f));
                end
            end
            add_bytes(data, $urandom % 4);
            queue_frame(data, 1'b0, 1'b0);
        end
        wait_idle();
        check_contexts();
        ready_percent = 100;

        // context writes during traffic; no older write-back may undo them
        $display("phase: context writes during traffic");
        ready_percent = 80;
        for (int i = 0; i < 400; i++) begin
            random_frame(5);
        end
        for (int i = 0; i < 200; i++) begin
            int f;
            bit [8:0] line;
            f = $urandom % flows.size();
            line = flow_hash({flows[f].roe, flows[f].vlan, flows[f].flow}, cfg_seed);
            write_context(line, {($urandom % 2) ? 1'b1 : 1'b0, 23'd0, 8'($urandom), $urandom});
            repeat ($urandom % 6) @(posedge clk);
        end
        wait_idle();
        check_contexts();

        // table and program reads during traffic wait for free ports and return the line read
        $display("phase: table and program reads during traffic");
        ready_percent = 90;
        for (int i = 0; i < 300; i++) begin
            random_frame(5);
        end
        for (int i = 0; i < 300; i++) begin
            int line;
            if (i % 2) begin
                line = $urandom % 256;
                check_read(2'd2, 9'(line), program_model[line], "program");
            end else begin
                int f;
                f = i % flows.size();
                line = (i % 4 == 0) ? flow_hash({flows[f].roe, flows[f].vlan, flows[f].flow}, cfg_seed) : $urandom % 512;
                check_read(2'd0, 9'(line), {64'd0, table_model[line]}, "flow table");
            end
            repeat ($urandom % 3) @(posedge clk);
        end
        wait_idle();
        check_contexts();

        // program line rewritten during traffic, both halves at once
        $display("phase: program rewrite during traffic");
        begin
            int f;
            bit [8:0] line;
            bit [127:0] first;
            bit [127:0] second;
            f = pick_flow(1'b0);
            line = flow_hash({flows[f].roe, flows[f].vlan, flows[f].flow}, cfg_seed);
            write_table(line, {1'b1, flows[f].roe, flows[f].vlan, flows[f].flow, 8'd200, 8'd7, 18'd0});
            first = {$urandom, $urandom, $urandom, $urandom};
            second = ~first;
            first[0] = 1'b0;
            second[0] = 1'b0;
            write_program(8'd200, first);
            flux_line = 8'd200;
            flux_first = first;
            flux_second = second;
            flux_active = 1'b1;
            ready_percent = 100;
            for (int i = 0; i < 200; i++) begin
                byte unsigned data[$];
                add_header(data, flows[f].vlan, (flows[f].vlan != 0) ? 1 : 0, ECPRI_TYPE);
                add_ecpri(data, 1'b1, 8'd0, 4, flows[f].flow, take_seq(f));
                add_ecpri(data, 1'b0, 8'd2, 4, flows[f].flow, take_seq(f));
                queue_frame(data, 1'b0, 1'b0);
            end
            for (int i = 0; i < 150; i++) begin
                write_program(8'd200, (i % 2) ? first : second);
                repeat ($urandom % 4) @(posedge clk);
            end
            wait_idle();
            flux_active = 1'b0;
            $display("program rewrite: %0d results read the first version, %0d the second", flux_seen_old, flux_seen_new);
        end

        // DEFAULT rewritten in traffic, away from the program line rewritten above
        $display("phase: default rewrite during traffic");
        begin
            bit [15:0] saved;
            int moved_before;
            saved = {cfg_default_queue, cfg_default_program};
            moved_before = default_moved;
            ready_percent = 70;
            for (int i = 0; i < 300; i++) begin
                random_frame(5);
            end
            while (frames.size() != 0 || driving) begin
                @(negedge clk);
                cfg_default_program = 8'($urandom % 190);
                cfg_default_queue = 8'($urandom);
                repeat ($urandom % 6) @(negedge clk);
            end
            wait_idle();
            @(negedge clk);
            {cfg_default_queue, cfg_default_program} = saved;
            $display("default rewrite: %0d misses took a DEFAULT that had changed since their frame read it", default_moved - moved_before);
            if (default_moved == moved_before) begin
                $error("no miss saw DEFAULT change within its frame");
                errors++;
            end
        end

        // collision under one seed, both flows installed under another
        $display("phase: hash seed");
        begin
            bit [28:0] key_a;
            bit [28:0] key_b;
            bit [31:0] seed_a;
            bit [31:0] seed_b;
            int found;
            found = 0;
            seed_a = $urandom;
            key_a = {1'b0, 12'd5, 16'($urandom)};
            while (!found) begin
                key_b = {1'b0, 12'd5, 16'($urandom)};
                if (key_b != key_a && flow_hash(key_a, seed_a) == flow_hash(key_b, seed_a)) begin
                    found = 1;
                end
            end
            do begin
                seed_b = $urandom;
            end while (flow_hash(key_a, seed_b) == flow_hash(key_b, seed_b));
            for (int pass = 0; pass < 2; pass++) begin
                int misses_before;
                misses_before = misses;
                clear_tables();
                cfg_seed = pass ? seed_b : seed_a;
                write_table(flow_hash(key_a, cfg_seed), {1'b1, key_a, 8'd1, 8'd11, 18'd0});
                if (pass) begin
                    write_table(flow_hash(key_b, cfg_seed), {1'b1, key_b, 8'd2, 8'd22, 18'd0});
                end
                for (int i = 0; i < 4; i++) begin
                    byte unsigned data[$];
                    add_header(data, 12'd5, 1, ECPRI_TYPE);
                    add_ecpri(data, 1'b1, 8'd0, 8, key_a[15:0], 8'(i));
                    add_ecpri(data, 1'b0, 8'd0, 8, key_b[15:0], 8'(i));
                    queue_frame(data, 1'b0, 1'b0);
                end
                wait_idle();
                if (misses - misses_before != (pass ? 0 : 4)) begin
                    $error("seed pass %0d: %0d misses", pass, misses - misses_before);
                    errors++;
                end
            end
        end

        // core reset in mid-traffic, then traffic again
        $display("phase: reset in traffic");
        clear_tables();
        install_flows(40, 25);
        ready_percent = 70;
        for (int i = 0; i < 60; i++) begin
            random_frame(5);
        end
        repeat (150 + $urandom % 50) @(posedge clk);
        reset <= 1'b1;
        frames.delete();
        driving = 1'b0;
        repeat (8) @(posedge clk);
        expected_keys.delete();
        expected_results.delete();
        issued.delete();
        issued_cycle.delete();
        pending_valid = 0;
        next_tag = 8'd0;
        next_sent_tag = 8'd0;
        reset <= 1'b0;
        @(posedge clk);
        if (key_valid || result_valid) begin
            $error("queues not empty after reset");
            errors++;
        end
        for (int i = 0; i < 512; i++) begin
            memory_access(1'b0, 2'd1, 9'(i), 128'd0, value);
            context_model[i] = value[63:0];
        end
        for (int i = 0; i < 200; i++) begin
            random_frame(5);
        end
        wait_idle();
        check_contexts();

        if (expected_keys.size() != 0 || expected_results.size() != 0) begin
            $error("%0d key entries and %0d results never came", expected_keys.size(), expected_results.size());
            errors++;
        end
        $display("type entries checked final in %0d cycles, last message end known in %0d", types_checked, free_checked);
        if (types_checked == 0 || free_checked == 0) begin
            $error("frame types or the last message's end never checked");
            errors++;
        end
        $display("keys %0d, results %0d (keyed %0d, misses %0d, sequence errors %0d, unkeyed %0d, truncated %0d, late line 1 %0d), offset commits %0d",
                 checked_keys, checked_results, keyed_results, misses, seqerrs, unkeyed_results, truncated_results, late_results, commits);
        if (nine_two_pass_seen) begin
            $error("two-pass flag raised with nine slots");
            errors++;
        end
        if (errors == 0) begin
            $display("TEST PASS");
        end else begin
            $display("TEST FAIL (%0d errors)", errors);
            $error("failed");
        end
        $finish;
    end

endmodule

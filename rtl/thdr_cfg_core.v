module thdr_cfg_core (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         request,
    input  wire         request_write,
    input  wire [7:0]   request_addr,
    input  wire [31:0]  request_wdata,
    output reg          response_ack,
    output reg          response_error,
    output reg  [31:0]  response_rdata,

    output wire         cfg_enable,
    output wire         cfg_store,
    output wire [15:0]  cfg_tpid0,
    output wire [15:0]  cfg_tpid1,
    output wire [15:0]  cfg_ecpri_type,
    output wire [15:0]  cfg_roe_type,
    output wire [31:0]  cfg_seed,
    output wire [7:0]   cfg_default_program,
    output wire [7:0]   cfg_default_queue,

    input  wire         ev_frame,
    input  wire         ev_dropped,
    input  wire         ev_desc,
    input  wire         ev_miss,
    input  wire         ev_error,

    output reg          flow_mem_req,
    output reg          frame_mem_req,
    output reg          mem_write,
    output wire [1:0]   mem_sel,
    output wire [8:0]   mem_addr,
    output wire [127:0] mem_wdata,
    input  wire         flow_mem_done,
    input  wire [127:0] flow_mem_rdata,
    input  wire         frame_mem_done,
    input  wire [127:0] frame_mem_rdata
);

    localparam ADDR_ID          = 8'h00;
    localparam ADDR_CONTROL     = 8'h01;
    localparam ADDR_TPID        = 8'h02;
    localparam ADDR_ETHERTYPE   = 8'h03;
    localparam ADDR_HASH_SEED   = 8'h04;
    localparam ADDR_DEFAULT     = 8'h05;
    localparam ADDR_FRAMES      = 8'h08;
    localparam ADDR_DROPPED     = 8'h09;
    localparam ADDR_DESCRIPTORS = 8'h0a;
    localparam ADDR_MISSES      = 8'h0b;
    localparam ADDR_ERRORS      = 8'h0c;
    localparam ADDR_MEM_ADDR    = 8'h10;
    localparam ADDR_MEM_DATA0   = 8'h11;
    localparam ADDR_MEM_DATA1   = 8'h12;
    localparam ADDR_MEM_DATA2   = 8'h13;
    localparam ADDR_MEM_DATA3   = 8'h14;
    localparam ADDR_MEM_CMD     = 8'h15;

    // request synchronizer
    wire req_sync;

    thdr_sync #(.WIDTH(1)) u_req_sync (
        .clk (clk),
        .d   (request),
        .q   (req_sync)
    );

    // captured request
    reg        busy;
    reg        mem_wait;
    reg        access_write;
    reg [7:0]  access_addr;
    reg [31:0] access_wdata;

    wire start = req_sync & ~response_ack & ~busy & ~reset;

    always @(posedge clk) begin
        if (reset) begin
            access_write <= 1'b0;
            access_addr  <= 8'd0;
            access_wdata <= 32'd0;
        end else if (start) begin
            access_write <= request_write;
            access_addr  <= request_addr;
            access_wdata <= request_wdata;
        end
    end

    // decode
    reg mapped;

    always @(*) begin
        case (access_addr)
            ADDR_ID,
            ADDR_CONTROL,
            ADDR_TPID,
            ADDR_ETHERTYPE,
            ADDR_HASH_SEED,
            ADDR_DEFAULT,
            ADDR_FRAMES,
            ADDR_DROPPED,
            ADDR_DESCRIPTORS,
            ADDR_MISSES,
            ADDR_ERRORS,
            ADDR_MEM_ADDR,
            ADDR_MEM_DATA0,
            ADDR_MEM_DATA1,
            ADDR_MEM_DATA2,
            ADDR_MEM_DATA3,
            ADDR_MEM_CMD: mapped = 1'b1;
            default:      mapped = 1'b0;
        endcase
    end

    wire decode = busy & ~mem_wait;
    wire store  = decode & access_write;

    assign cfg_store = store;

    // configuration registers, one gated bank each
    reg         control_enable;
    reg  [31:0] tpid;
    reg  [31:0] ethertype;
    reg  [31:0] hash_seed;
    reg  [15:0] default_word;
    reg  [11:0] mem_addr_word;
    wire [127:0] staging;

    wire tpid_clk;
    wire ethertype_clk;
    wire hash_seed_clk;
    wire default_clk;
    wire mem_addr_clk;

    thdr_clock_gate u_tpid_gate (
        .clk     (clk),
        .enable  (reset | (store & (access_addr == ADDR_TPID))),
        .scan_en (scan_en),
        .gclk    (tpid_clk)
    );

    thdr_clock_gate u_ethertype_gate (
        .clk     (clk),
        .enable  (reset | (store & (access_addr == ADDR_ETHERTYPE))),
        .scan_en (scan_en),
        .gclk    (ethertype_clk)
    );

    thdr_clock_gate u_hash_seed_gate (
        .clk     (clk),
        .enable  (reset | (store & (access_addr == ADDR_HASH_SEED))),
        .scan_en (scan_en),
        .gclk    (hash_seed_clk)
    );

    thdr_clock_gate u_default_gate (
        .clk     (clk),
        .enable  (reset | (store & (access_addr == ADDR_DEFAULT))),
        .scan_en (scan_en),
        .gclk    (default_clk)
    );

    thdr_clock_gate u_mem_addr_gate (
        .clk     (clk),
        .enable  (reset | (store & (access_addr == ADDR_MEM_ADDR))),
        .scan_en (scan_en),
        .gclk    (mem_addr_clk)
    );

    always @(posedge clk) begin
        if (reset) begin
            control_enable <= 1'b0;
        end else if (store & (access_addr == ADDR_CONTROL)) begin
            control_enable <= access_wdata[0];
        end
    end

    always @(posedge tpid_clk) begin
        if (reset) begin
            tpid <= 32'h88a88100;
        end else begin
            tpid <= access_wdata;
        end
    end

    always @(posedge ethertype_clk) begin
        if (reset) begin
            ethertype <= 32'hfc3daefe;
        end else begin
            ethertype <= access_wdata;
        end
    end

    always @(posedge hash_seed_clk) begin
        if (reset) begin
            hash_seed <= 32'd0;
        end else begin
            hash_seed <= access_wdata;
        end
    end

    always @(posedge default_clk) begin
        if (reset) begin
            default_word <= 16'd0;
        end else begin
            default_word <= access_wdata[15:0];
        end
    end

    always @(posedge mem_addr_clk) begin
        if (reset) begin
            mem_addr_word <= 12'd0;
        end else begin
            mem_addr_word <= {access_wdata[18:16], access_wdata[8:0]};
        end
    end

    assign cfg_enable          = control_enable;
    assign cfg_tpid0           = tpid[15:0];
    assign cfg_tpid1           = tpid[31:16];
    assign cfg_ecpri_type      = ethertype[15:0];
    assign cfg_roe_type        = ethertype[31:16];
    assign cfg_seed            = hash_seed;
    assign cfg_default_program = default_word[7:0];
    assign cfg_default_queue   = default_word[15:8];

    // indirect access
    wire [2:0]   memory    = mem_addr_word[11:9];
    wire         command   = store & (access_addr == ADDR_MEM_CMD);
    wire         cmd_read  = command & (access_wdata == 32'd1);
    wire         cmd_write = command & (access_wdata == 32'd2);
    wire         cmd_valid = ~memory[2];
    wire         mem_go    = (cmd_read | cmd_write) & cmd_valid;
    wire         mem_done  = flow_mem_done | frame_mem_done;
    wire [127:0] mem_rdata = frame_mem_req ? frame_mem_rdata : flow_mem_rdata;
    wire         wide      = memory[1];
    wire         load      = mem_wait & mem_done & ~mem_write;

    assign mem_sel   = memory[1:0];
    assign mem_addr  = mem_addr_word[8:0];
    assign mem_wdata = staging;

    // staging register
    genvar word;
    generate
        for (word = 0; word < 4; word = word + 1) begin : g_staging
            wire       staging_clk;
            reg [31:0] data;
            wire       staging_store = store & (access_addr == ADDR_MEM_DATA0 + word);
            wire       staging_load  = load & (wide | (word < 2));

            thdr_clock_gate u_gate (
                .clk     (clk),
                .enable  (reset | staging_store | staging_load),
                .scan_en (scan_en),
                .gclk    (staging_clk)
            );

            always @(posedge staging_clk) begin
                if (reset) begin
                    data <= 32'd0;
                end else if (mem_wait) begin
                    data <= mem_rdata[32*word+31:32*word];
                end else begin
                    data <= access_wdata;
                end
            end

            assign staging[32*word+31:32*word] = data;
        end
    endgenerate

    // event counters
    reg [31:0] frames;
    reg [31:0] dropped;
    reg [31:0] descriptors;
    reg [31:0] misses;
    reg [31:0] errors;

    always @(posedge clk) begin
        if (reset) begin
            frames      <= 32'd0;
            dropped     <= 32'd0;
            descriptors <= 32'd0;
            misses      <= 32'd0;
            errors      <= 32'd0;
        end else begin
            frames      <= frames + {31'd0, ev_frame};
            dropped     <= dropped + {31'd0, ev_dropped};
            descriptors <= descriptors + {31'd0, ev_desc};
            misses      <= misses + {31'd0, ev_miss};
            errors      <= errors + {31'd0, ev_error};
        end
    end

    // read data
    reg [31:0] read_data;

    always @(*) begin
        case (access_addr)
            ADDR_ID:          read_data = 32'h54484452;
            ADDR_CONTROL:     read_data = {31'd0, control_enable};
            ADDR_TPID:        read_data = tpid;
            ADDR_ETHERTYPE:   read_data = ethertype;
            ADDR_HASH_SEED:   read_data = hash_seed;
            ADDR_DEFAULT:     read_data = {16'd0, default_word};
            ADDR_FRAMES:      read_data = frames;
            ADDR_DROPPED:     read_data = dropped;
            ADDR_DESCRIPTORS: read_data = descriptors;
            ADDR_MISSES:      read_data = misses;
            ADDR_ERRORS:      read_data = errors;
            ADDR_MEM_ADDR:    read_data = {13'd0, mem_addr_word[11:9], 7'd0, mem_addr_word[8:0]};
            ADDR_MEM_DATA0:   read_data = staging[31:0];
            ADDR_MEM_DATA1:   read_data = staging[63:32];
            ADDR_MEM_DATA2:   read_data = staging[95:64];
            ADDR_MEM_DATA3:   read_data = staging[127:96];
            default:          read_data = 32'd0;
        endcase
    end

    // access sequence
    wire finish_access = decode & ~mem_go;
    wire finish_memory = mem_wait & mem_done;

    always @(posedge clk) begin
        if (reset) begin
            busy          <= 1'b0;
            mem_wait      <= 1'b0;
            flow_mem_req  <= 1'b0;
            frame_mem_req <= 1'b0;
            mem_write     <= 1'b0;
        end else begin
            if (start) begin
                busy <= 1'b1;
            end
            if (decode & mem_go) begin
                mem_wait      <= 1'b1;
                flow_mem_req  <= (memory[1:0] != 2'd3);
                frame_mem_req <= (memory[1:0] == 2'd3);
                mem_write     <= cmd_write;
            end
            if (finish_access | finish_memory) begin
                busy          <= 1'b0;
                mem_wait      <= 1'b0;
                flow_mem_req  <= 1'b0;
                frame_mem_req <= 1'b0;
            end
        end
    end

    // a request that falls while its access runs was cut by the register port's
    // reset, so the access ends unanswered and the next request is served for itself
    reg cut_short;

    always @(posedge clk) begin
        if (reset | start) begin
            cut_short <= 1'b0;
        end else if (busy & ~req_sync) begin
            cut_short <= 1'b1;
        end
    end

    // acknowledge
    // the reset leaves the acknowledge and its data alone while the request is
    // high, because the request side samples them, and a request met in reset
    // is answered at once with an error
    always @(posedge clk) begin
        if (req_sync) begin
            if (~response_ack) begin
                if (reset) begin
                    response_ack   <= 1'b1;
                    response_error <= 1'b1;
                    response_rdata <= 32'd0;
                end else if (finish_access & ~cut_short) begin
                    response_ack   <= 1'b1;
                    response_error <= ~mapped | ((cmd_read | cmd_write) & ~cmd_valid);
                    response_rdata <= (access_write | ~mapped) ? 32'd0 : read_data;
                end else if (finish_memory & ~cut_short) begin
                    response_ack   <= 1'b1;
                    response_error <= 1'b0;
                    response_rdata <= 32'd0;
                end
            end
        end else begin
            response_ack <= 1'b0;
            if (reset) begin
                response_error <= 1'b0;
                response_rdata <= 32'd0;
            end
        end
    end

endmodule

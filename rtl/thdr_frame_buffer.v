module thdr_frame_buffer (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         beat_valid,
    input  wire [127:0] beat_data,
    input  wire [1:0]   beat_slot,
    input  wire [6:0]   beat_line,

    input  wire         read_valid,
    input  wire [8:0]   read_addr,
    output reg          capture_valid,
    output reg  [127:0] capture_data,

    input  wire         mem_req,
    input  wire         mem_write,
    input  wire [8:0]   mem_addr,
    input  wire [127:0] mem_wdata,
    output reg          mem_done,
    output wire [127:0] mem_rdata
);

    // indirect access takes a port only in a cycle the datapath leaves free
    reg  mem_busy;
    wire write_grant = mem_req & mem_write & ~mem_busy & ~beat_valid;
    wire read_grant  = mem_req & ~mem_write & ~mem_busy & ~read_valid;

    // port A registers
    reg         a_enable;
    reg [8:0]   a_addr;
    reg [127:0] a_wdata;
    reg         write_pending;

    always @(posedge clk) begin
        if (reset) begin
            a_enable      <= 1'b0;
            a_addr        <= 9'd0;
            a_wdata       <= 128'd0;
            write_pending <= 1'b0;
        end else begin
            a_enable      <= beat_valid | write_grant;
            a_addr        <= beat_valid ? {beat_slot, beat_line} : mem_addr;
            a_wdata       <= beat_valid ? beat_data : mem_wdata;
            write_pending <= write_grant;
        end
    end

    // port B registers
    reg       b_enable;
    reg [8:0] b_addr;
    reg       b_indirect;
    reg       read_pending;
    reg       read_indirect;

    always @(posedge clk) begin
        if (reset) begin
            b_enable      <= 1'b0;
            b_addr        <= 9'd0;
            b_indirect    <= 1'b0;
            read_pending  <= 1'b0;
            read_indirect <= 1'b0;
        end else begin
            b_enable      <= read_valid | read_grant;
            b_addr        <= read_valid ? read_addr : mem_addr;
            b_indirect    <= read_grant;
            read_pending  <= b_enable;
            read_indirect <= b_indirect;
        end
    end

    // lanes
    wire [127:0] b_rdata;

    thdr_sram_2p_512x32 u_lane0 (
        .clk      (clk),
        .a_enable (a_enable),
        .a_write  (1'b1),
        .a_addr   (a_addr),
        .a_wdata  (a_wdata[31:0]),
        .a_rdata  (),
        .b_enable (b_enable),
        .b_write  (1'b0),
        .b_addr   (b_addr),
        .b_wdata  (32'd0),
        .b_rdata  (b_rdata[31:0])
    );

    thdr_sram_2p_512x32 u_lane1 (
        .clk      (clk),
        .a_enable (a_enable),
        .a_write  (1'b1),
        .a_addr   (a_addr),
        .a_wdata  (a_wdata[63:32]),
        .a_rdata  (),
        .b_enable (b_enable),
        .b_write  (1'b0),
        .b_addr   (b_addr),
        .b_wdata  (32'd0),
        .b_rdata  (b_rdata[63:32])
    );

    thdr_sram_2p_512x32 u_lane2 (
        .clk      (clk),
        .a_enable (a_enable),
        .a_write  (1'b1),
        .a_addr   (a_addr),
        .a_wdata  (a_wdata[95:64]),
        .a_rdata  (),
        .b_enable (b_enable),
        .b_write  (1'b0),
        .b_addr   (b_addr),
        .b_wdata  (32'd0),
        .b_rdata  (b_rdata[95:64])
    );

    thdr_sram_2p_512x32 u_lane3 (
        .clk      (clk),
        .a_enable (a_enable),
        .a_write  (1'b1),
        .a_addr   (a_addr),
        .a_wdata  (a_wdata[127:96]),
        .a_rdata  (),
        .b_enable (b_enable),
        .b_write  (1'b0),
        .b_addr   (b_addr),
        .b_wdata  (32'd0),
        .b_rdata  (b_rdata[127:96])
    );

    // capture, clocked only after a read so that nothing but the register follows the macro
    wire capture_clk;

    thdr_clock_gate u_capture_gate (
        .clk     (clk),
        .enable  (read_pending | reset),
        .scan_en (scan_en),
        .gclk    (capture_clk)
    );

    always @(posedge capture_clk) begin
        if (reset) begin
            capture_data <= 128'd0;
        end else begin
            capture_data <= b_rdata;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            capture_valid <= 1'b0;
            mem_done      <= 1'b0;
            mem_busy      <= 1'b0;
        end else begin
            capture_valid <= read_pending & ~read_indirect;
            mem_done      <= (read_pending & read_indirect) | write_pending;
            if (mem_done) begin
                mem_busy <= 1'b0;
            end else if (write_grant | read_grant) begin
                mem_busy <= 1'b1;
            end
        end
    end

    assign mem_rdata = capture_data;

endmodule

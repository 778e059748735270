module thdr_frames_out (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         beat_valid,
    input  wire         beat_last,
    input  wire [15:0]  beat_keep,
    input  wire [1:0]   beat_slot,
    input  wire [6:0]   beat_line,

    input  wire         eof_taken,
    input  wire         eof_dropped,
    input  wire [11:0]  eof_tuser,

    output wire         read_valid,
    output wire [8:0]   read_addr,
    input  wire         capture_valid,
    input  wire [127:0] capture_data,

    output reg          slot_release,

    output wire [127:0] m_axis_tdata,
    output wire [15:0]  m_axis_tkeep,
    output wire         m_axis_tlast,
    output wire [15:0]  m_axis_tuser,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready
);

    integer i;

    // slot table
    reg [3:0]  written;
    reg [3:0]  taken;
    reg [3:0]  dropped;
    reg [6:0]  last_line [0:3];
    reg [15:0] last_keep [0:3];
    reg [11:0] status    [0:3];
    reg [1:0]  record_slot;

    // slot read
    reg  [1:0] read_slot;
    reg  [6:0] read_line;
    reg  [2:0] pending;

    wire slot_ready = written[read_slot] & taken[read_slot];
    wire slot_drop  = slot_ready & dropped[read_slot];
    wire read_last  = (read_line == last_line[read_slot]);

    assign read_valid = slot_ready & ~dropped[read_slot] & (pending != 3'd4);
    assign read_addr  = {read_slot, read_line};

    wire release_now = slot_drop | (read_valid & read_last);

    always @(posedge clk) begin
        if (reset) begin
            written      <= 4'd0;
            taken        <= 4'd0;
            dropped      <= 4'd0;
            record_slot  <= 2'd0;
            read_slot    <= 2'd0;
            read_line    <= 7'd0;
            slot_release <= 1'b0;
            for (i = 0; i < 4; i = i + 1) begin
                last_line[i] <= 7'd0;
                last_keep[i] <= 16'd0;
                status[i]    <= 12'd0;
            end
        end else begin
            slot_release <= release_now;

            if (beat_valid & beat_last) begin
                written[beat_slot]   <= 1'b1;
                last_line[beat_slot] <= beat_line;
                last_keep[beat_slot] <= beat_keep;
            end

            if (eof_taken) begin
                taken[record_slot]   <= 1'b1;
                dropped[record_slot] <= eof_dropped;
                status[record_slot]  <= eof_tuser;
                record_slot          <= record_slot + 2'd1;
            end

            if (release_now) begin
                written[read_slot] <= 1'b0;
                taken[read_slot]   <= 1'b0;
                read_slot          <= read_slot + 2'd1;
                read_line          <= 7'd0;
            end else if (read_valid) begin
                read_line <= read_line + 7'd1;
            end
        end
    end

    // beat attributes beside the sram read
    // three stages: port B register, macro, capture register
    reg [28:0] side1;
    reg [28:0] side2;
    reg [28:0] side3;

    wire [15:0] read_keep = read_last ? last_keep[read_slot] : 16'hffff;

    always @(posedge clk) begin
        if (reset) begin
            side1 <= 29'd0;
            side2 <= 29'd0;
            side3 <= 29'd0;
        end else begin
            side1 <= {status[read_slot], read_last, read_keep};
            side2 <= side1;
            side3 <= side2;
        end
    end

    wire [156:0] capture_beat = {side3, capture_data};

    // skid fifo
    // room for every read in flight is reserved at issue, so the capture
    // register never stalls, and a beat skips the empty fifo when the output loads
    wire [156:0] entry [0:3];
    reg  [1:0]   write_ptr;
    reg  [1:0]   read_ptr;
    reg  [2:0]   count;

    reg          out_valid;
    reg  [156:0] out_beat;

    wire fifo_empty = (count == 3'd0);
    wire out_load   = ~out_valid | m_axis_tready;
    wire push       = capture_valid & ~(out_load & fifo_empty);
    wire pop        = out_load & ~fifo_empty;
    wire leave      = out_load & (~fifo_empty | capture_valid);

    wire [156:0] next_beat = fifo_empty ? capture_beat : entry[read_ptr];

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : g_entry
            wire        entry_clk;
            reg [156:0] beat;

            thdr_clock_gate u_gate (
                .clk     (clk),
                .enable  (reset | (capture_valid & (write_ptr == n))),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (reset) begin
                    beat <= 157'd0;
                end else begin
                    beat <= capture_beat;
                end
            end

            assign entry[n] = beat;
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            write_ptr <= 2'd0;
            read_ptr  <= 2'd0;
            count     <= 3'd0;
            pending   <= 3'd0;
        end else begin
            if (push) begin
                write_ptr <= write_ptr + 2'd1;
            end
            if (pop) begin
                read_ptr <= read_ptr + 2'd1;
            end
            count   <= count + {2'b00, push} - {2'b00, pop};
            pending <= pending + {2'b00, read_valid} - {2'b00, leave};
        end
    end

    // output register
    always @(posedge clk) begin
        if (reset) begin
            out_valid <= 1'b0;
            out_beat  <= 157'd0;
        end else if (out_load) begin
            out_valid <= ~fifo_empty | capture_valid;
            out_beat  <= next_beat;
        end
    end

    assign m_axis_tvalid = out_valid;
    assign m_axis_tdata  = out_beat[127:0];
    assign m_axis_tkeep  = out_beat[143:128];
    assign m_axis_tlast  = out_beat[144];
    assign m_axis_tuser  = {4'd0, out_beat[156:145]};

endmodule

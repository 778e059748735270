module thdr_desc_fifo #(
    parameter SLOTS = 9
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         dsc_valid,
    input  wire [127:0] dsc_data,
    input  wire         dsc_late,
    output wire         dsc_ready,

    input  wire         late_taken,
    input  wire         late_word_done,
    input  wire [23:0]  late_word,
    output wire         late_busy,

    output wire [127:0] desc_data,
    output wire         desc_valid,
    input  wire         desc_ready,

    output reg          eof_taken,
    output reg          eof_dropped,
    output reg  [11:0]  eof_tuser,
    output reg          ev_desc,
    output reg          ev_dropped
);

    reg [2:0] write_ptr;
    reg [2:0] read_ptr;
    reg [3:0] count;

    wire fifo_empty = (count == 4'd0);
    wire write      = dsc_valid & dsc_ready;

    assign dsc_ready = ~count[3];

    // entries, one gated bank each
    wire [127:0] entry [0:7];
    wire [7:0]   entry_late;

    genvar n;
    generate
        for (n = 0; n < 8; n = n + 1) begin : g_entry
            wire        entry_clk;
            reg [127:0] data;

            thdr_clock_gate u_gate (
                .clk     (clk),
                .enable  (reset | (write & (write_ptr == n))),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (reset) begin
                    data <= 128'd0;
                end else begin
                    data <= dsc_data;
                end
            end

            assign entry[n] = data;

            if (SLOTS < 9) begin : g_flag
                reg late;

                always @(posedge entry_clk) begin
                    if (reset)
                        late <= 1'b0;
                    else
                        late <= dsc_late;
                end

                assign entry_late[n] = late;
            end else begin : g_flag_off
                assign entry_late[n] = 1'b0;
            end
        end
    endgenerate

    // output register, loaded straight from the extractor when the fifo is empty
    reg         out_valid;
    reg [127:0] out_data;

    // a descriptor without its timing word waits at the head for the word
    wire [127:0] head_data = fifo_empty ? dsc_data : entry[read_ptr];
    wire         head_blocked;
    wire [127:0] head_out;

    wire out_load = ~out_valid | desc_ready;
    wire out_take = out_load & ~head_blocked;
    wire bypass   = out_take & fifo_empty;
    wire push     = write & ~bypass;
    wire pop      = out_take & ~fifo_empty;

    always @(posedge clk) begin
        if (reset) begin
            write_ptr <= 3'd0;
            read_ptr  <= 3'd0;
            count     <= 4'd0;
        end else begin
            if (push) begin
                write_ptr <= write_ptr + 3'd1;
            end
            if (pop) begin
                read_ptr <= read_ptr + 3'd1;
            end
            count <= count + {3'd0, push} - {3'd0, pop};
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            out_valid <= 1'b0;
            out_data  <= 128'd0;
        end else if (out_load) begin
            out_valid <= (~fifo_empty | dsc_valid) & ~head_blocked;
            out_data  <= head_out;
        end
    end

    // late word, held until the last descriptor that needs it has left
    generate
        if (SLOTS < 9) begin : g_late
            reg  [3:0]  late_count;
            reg         late_ready;
            reg  [23:0] late_held;
            wire        head_late = fifo_empty ? dsc_late : entry_late[read_ptr];
            wire        late_out = out_take & head_late & (~fifo_empty | dsc_valid);
            wire [3:0]  late_next = late_count + {3'd0, late_taken} - {3'd0, late_out};
            wire        word_load = late_word_done & ~late_ready;
            wire        word_clk;

            always @(posedge clk) begin
                if (reset) begin
                    late_count <= 4'd0;
                    late_ready <= 1'b0;
                end else begin
                    late_count <= late_next;
                    late_ready <= (late_next != 4'd0) & (late_ready | late_word_done);
                end
            end

            thdr_clock_gate u_word_gate (
                .clk     (clk),
                .enable  (word_load | reset),
                .scan_en (scan_en),
                .gclk    (word_clk)
            );

            always @(posedge word_clk) begin
                if (reset)
                    late_held <= 24'd0;
                else
                    late_held <= late_word;
            end

            assign head_blocked = head_late & ~late_ready;
            assign head_out = {head_data[127:85], head_late ? late_held : head_data[84:61], head_data[60:0]};
            assign late_busy = late_ready;
        end else begin : g_late_off
            assign head_blocked = 1'b0;
            assign head_out = head_data;
            assign late_busy = 1'b0;
        end
    endgenerate

    assign desc_valid = out_valid;
    assign desc_data  = out_data;

    // link events
    wire taken = out_valid & desc_ready;

    always @(posedge clk) begin
        if (reset) begin
            eof_taken   <= 1'b0;
            eof_dropped <= 1'b0;
            eof_tuser   <= 12'd0;
            ev_desc     <= 1'b0;
            ev_dropped  <= 1'b0;
        end else begin
            eof_taken   <= taken & out_data[127];
            eof_dropped <= out_data[111];
            eof_tuser   <= {out_data[114], out_data[116], out_data[117], out_data[118], out_data[126:119]};
            ev_desc     <= taken & ~out_data[127];
            ev_dropped  <= taken & out_data[127] & out_data[111];
        end
    end

endmodule

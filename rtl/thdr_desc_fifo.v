module thdr_desc_fifo (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         dsc_valid,
    input  wire [127:0] dsc_data,
    output wire         dsc_ready,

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
        end
    endgenerate

    // output register, loaded straight from the extractor when the fifo is empty
    reg         out_valid;
    reg [127:0] out_data;

    wire out_load = ~out_valid | desc_ready;
    wire bypass   = out_load & fifo_empty;
    wire push     = write & ~bypass;
    wire pop      = out_load & ~fifo_empty;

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
            out_valid <= ~fifo_empty | dsc_valid;
            out_data  <= fifo_empty ? dsc_data : entry[read_ptr];
        end
    end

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

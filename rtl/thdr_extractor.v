module thdr_extractor #(
    parameter SLOTS = 8
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    // sections and records from the walker
    input  wire         sec_valid,
    output wire         sec_ready,
    output wire         sec_long,
    output wire         sec_busy,
    input  wire         sec_eof,
    input  wire [255:0] sec_window,
    input  wire [127:0] sec_line1,
    input  wire [3:0]   sec_count,
    input  wire [127:0] sec_fixed,
    input  wire         sec_late,

    // descriptors to the descriptor FIFO
    output reg          dsc_valid,
    output reg  [127:0] dsc_data,
    output wire         dsc_late,
    output wire         late_taken,
    input  wire         dsc_ready
);

    localparam [3:0] SLOT_COUNT = SLOTS[3:0];

    integer i;
    integer s;

    // field offsets from the widths, summed as a tree
    wire [3:0] width [0:7];
    wire [4:0] pair01 = {1'b0, width[0]} + {1'b0, width[1]};
    wire [4:0] pair23 = {1'b0, width[2]} + {1'b0, width[3]};
    wire [4:0] pair45 = {1'b0, width[4]} + {1'b0, width[5]};
    wire [4:0] pair67 = {1'b0, width[6]} + {1'b0, width[7]};
    wire [5:0] quad03 = {1'b0, pair01} + {1'b0, pair23};
    wire [5:0] quad47 = {1'b0, pair45} + {1'b0, pair67};
    wire [6:0] place [0:8];
    genvar w;

    generate
        for (w = 0; w < 8; w = w + 1) begin : g_width
            assign width[w] = sec_line1[13*w+9 +: 4];
        end
    endgenerate

    assign place[0] = 7'd0;
    assign place[1] = {3'd0, width[0]};
    assign place[2] = {2'd0, pair01};
    assign place[3] = {2'd0, pair01} + {3'd0, width[2]};
    assign place[4] = {1'b0, quad03};
    assign place[5] = {1'b0, quad03} + {3'd0, width[4]};
    assign place[6] = {1'b0, quad03} + {2'd0, pair45};
    assign place[7] = {1'b0, quad03} + {2'd0, pair45} + {3'd0, width[6]};
    assign place[8] = {1'b0, quad03} + {1'b0, quad47};

    // slot selections
    reg         second;
    wire        two_pass = (SLOTS < 9) & (sec_count > SLOT_COUNT) & ~sec_eof;
    wire [3:0]  first_field = second ? SLOT_COUNT : 4'd0;

    reg  [14:0] slot_value [0:SLOTS-1];
    reg  [6:0]  slot_place [0:SLOTS-1];
    reg  [3:0]  field_index;
    reg  [12:0] selection;
    reg  [23:0] word;
    reg  [23:0] shifted;
    reg  [279:0] window_bytes;
    reg  [279:0] field_bytes;
    reg  [6:0]  field_place;
    reg         used;

    always @(*) begin
        window_bytes = {24'd0, sec_window};
        for (s = 0; s < SLOTS; s = s + 1) begin
            field_index = first_field + s[3:0];
            // the walker may load its record while a second pass is still due
            used = (field_index < sec_count) & (field_index < 4'd9) & (second | ~sec_eof);
            // each slot has two fields, its own and the one a second pass brings
            if (~second) begin
                selection = sec_line1[13*s +: 13];
                field_place = place[s];
            end else if (s + SLOTS < 9) begin
                selection = sec_line1[13*(s+SLOTS) +: 13];
                field_place = place[s+SLOTS];
            end else begin
                selection = 13'd0;
                field_place = 7'd0;
            end
            field_bytes = window_bytes >> {selection[4:0], 3'd0};
            word = {field_bytes[7:0], field_bytes[15:8], field_bytes[23:16]};
            shifted = word >> selection[8:5];
            for (i = 0; i < 15; i = i + 1)
                slot_value[s][i] = shifted[i] & (i < selection[12:9]) & used;
            slot_place[s] = field_place;
        end
    end

    // fields of this pass in place, fields that start past bit 60 shift out whole
    reg [60:0]  placed;
    reg [60:0]  moved;

    always @(*) begin
        placed = 61'd0;
        for (s = 0; s < SLOTS; s = s + 1) begin
            moved = {46'd0, slot_value[s]} << slot_place[s];
            placed = placed | moved;
        end
    end

    // extract stage
    reg         extract_valid;
    reg  [66:0] extract_head;
    reg  [60:0] extract_fields;

    wire        pack_free = ~dsc_valid | dsc_ready;
    wire        pack = extract_valid & pack_free;
    wire        extract_free = ~extract_valid | pack;
    wire        extract_load = sec_valid & sec_ready;

    // A two-pass section is taken with its first pass. Its second pass reads the
    // walker's window and program registers again in the cycle of the pack, so
    // the walker keeps them until then and no other item is taken meanwhile.
    assign sec_ready = extract_free & ~second;
    assign sec_long = two_pass;
    assign sec_busy = second & ~pack;

    wire extract_clk;

    thdr_clock_gate u_extract_gate (
        .clk     (clk),
        .enable  (extract_load | reset),
        .scan_en (scan_en),
        .gclk    (extract_clk)
    );

    always @(posedge clk) begin
        if (reset) begin
            second <= 1'b0;
            extract_valid <= 1'b0;
        end else begin
            if (extract_load) begin
                extract_valid <= 1'b1;
                second <= two_pass;
            end else if (pack) begin
                extract_valid <= 1'b0;
                second <= 1'b0;
            end
        end
    end

    always @(posedge extract_clk) begin
        if (reset) begin
            extract_head <= 67'd0;
            extract_fields <= 61'd0;
        end else begin
            extract_head <= sec_fixed[127:61];
            extract_fields <= placed;
        end
    end

    // pack stage, the second pass goes straight into the descriptor
    wire pack_clk;

    thdr_clock_gate u_pack_gate (
        .clk     (clk),
        .enable  (pack | reset),
        .scan_en (scan_en),
        .gclk    (pack_clk)
    );

    always @(posedge clk) begin
        if (reset)
            dsc_valid <= 1'b0;
        else if (pack)
            dsc_valid <= 1'b1;
        else if (dsc_ready)
            dsc_valid <= 1'b0;
    end

    always @(posedge pack_clk) begin
        if (reset)
            dsc_data <= 128'd0;
        else
            dsc_data <= {extract_head, extract_fields | (placed & {61{second}})};
    end

    // descriptors still without their timing word
    assign late_taken = extract_load & sec_late;

    generate
        if (SLOTS < 9) begin : g_late
            reg extract_late;
            reg pack_late;

            always @(posedge extract_clk) begin
                if (reset)
                    extract_late <= 1'b0;
                else
                    extract_late <= sec_late;
            end

            always @(posedge pack_clk) begin
                if (reset)
                    pack_late <= 1'b0;
                else
                    pack_late <= extract_late;
            end

            assign dsc_late = pack_late;
        end else begin : g_late_off
            assign dsc_late = 1'b0;
        end
    endgenerate

endmodule

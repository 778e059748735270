module thdr_ingress (
    input  wire         clk,
    input  wire         reset,

    input  wire [127:0] s_axis_tdata,
    input  wire [15:0]  s_axis_tkeep,
    input  wire         s_axis_tlast,
    input  wire         s_axis_tuser,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,

    input  wire         cfg_enable,
    input  wire         aligner_room,
    input  wire         lead_ok,
    input  wire         lead_ok_last,
    input  wire         lead_ok_taken,
    input  wire         key_room,
    input  wire         slot_release,

    output wire         beat_valid,
    output wire [127:0] beat_data,
    output wire [15:0]  beat_keep,
    output wire         beat_first,
    output wire         beat_last,
    output wire         beat_macerr,
    output wire         beat_oversize,
    output wire [7:0]   beat_tag,
    output wire [1:0]   beat_slot,
    output wire [6:0]   beat_line,
    output wire         take_last,
    output wire         beat_waiting,

    output reg          ev_frame
);

    // pin registers
    reg         in_valid;
    reg [127:0] in_data;
    reg [15:0]  in_keep;
    reg         in_last;
    reg         in_user;
    reg         in_wait;
    reg         ready;

    always @(posedge clk) begin
        if (reset) begin
            in_valid <= 1'b0;
            in_data  <= 128'd0;
            in_keep  <= 16'd0;
            in_last  <= 1'b0;
            in_user  <= 1'b0;
            in_wait  <= 1'b0;
        end else begin
            in_valid <= s_axis_tvalid & ready;
            in_wait  <= s_axis_tvalid & ~ready;
            in_data  <= s_axis_tdata;
            in_keep  <= s_axis_tkeep;
            in_last  <= s_axis_tlast;
            in_user  <= s_axis_tuser;
        end
    end

    // frame state
    reg       discard;
    reg       at_start;
    reg [1:0] slot;
    reg [7:0] tag;
    reg [6:0] line;
    reg [2:0] free_slots;

    wire line_full = (line == 7'd127);
    wire cut       = line_full & ~in_last;
    wire frame_end = beat_valid & beat_last;
    wire allocate  = beat_valid & at_start;

    assign beat_valid    = in_valid & ~discard;
    // the source holds a beat until it is taken, so the pin register shows it while it waits
    assign beat_waiting  = in_wait & ~discard;
    assign beat_data     = in_data;
    assign beat_keep     = in_keep;
    assign beat_first    = at_start;
    assign beat_last     = in_last | line_full;
    assign beat_macerr   = in_user & in_last;
    assign beat_oversize = cut;
    assign beat_tag      = tag;
    assign beat_slot     = slot;
    assign beat_line     = line;

    reg discard_next;
    reg at_start_next;

    always @(*) begin
        discard_next  = discard;
        at_start_next = at_start;
        if (in_valid) begin
            if (discard) begin
                discard_next  = ~in_last;
                at_start_next = in_last;
            end else begin
                discard_next  = cut;
                at_start_next = in_last;
            end
        end
    end

    wire [2:0] free_next = free_slots - {2'b00, allocate} + {2'b00, slot_release};

    // slot check for beats not yet seen
    // the beat on the pins opens a frame if the registered beat closed one, and
    // the next beat may open one whenever a beat is on the pins, so both count
    wire pin_opens  = ready & at_start_next;
    wire next_opens = ready | at_start_next;
    wire slot_ok    = pin_opens  ? (free_next > 3'd1) :
                      next_opens ? (free_next != 3'd0) :
                      1'b1;

    // a beat taken at the pins, and whether it is a last one, only select the
    // aligner's decision
    wire take = ready & s_axis_tvalid;
    wire ready_base = cfg_enable & aligner_room & key_room & slot_ok;
    wire ready_next = ready_base & lead_ok;
    wire ready_last = ready_base & lead_ok_last;
    wire ready_taken = ready_base & lead_ok_taken;

    always @(posedge clk) begin
        if (reset) begin
            discard    <= 1'b1;
            at_start   <= 1'b0;
            slot       <= 2'd0;
            tag        <= 8'd0;
            line       <= 7'd0;
            free_slots <= 3'd4;
            ready      <= 1'b0;
            ev_frame   <= 1'b0;
        end else begin
            discard    <= discard_next;
            at_start   <= at_start_next;
            free_slots <= free_next;
            ready      <= ~take ? ready_next : s_axis_tlast ? ready_last : ready_taken;
            ev_frame   <= allocate;
            if (beat_valid) begin
                line <= frame_end ? 7'd0 : line + 7'd1;
            end
            if (frame_end) begin
                slot <= slot + 2'd1;
                tag  <= tag + 8'd1;
            end
        end
    end

    assign s_axis_tready = ready;
    assign take_last = ready & s_axis_tvalid & s_axis_tlast;

endmodule

module thdr_crossing_bus (
    input  wire         clk,
    input  wire [255:0] pb_in_data,
    input  wire [15:0]  pb_in_ctrl,
    output wire [255:0] pb_out_data,
    output wire [15:0]  pb_out_ctrl
);

    // no reset, so the bus keeps its two-cycle latency through a core reset
    reg [255:0] stage1_data;
    reg [15:0]  stage1_ctrl;
    reg [255:0] stage2_data;
    reg [15:0]  stage2_ctrl;

    always @(posedge clk) begin
        stage1_data <= pb_in_data;
        stage1_ctrl <= pb_in_ctrl;
        stage2_data <= stage1_data;
        stage2_ctrl <= stage1_ctrl;
    end

    assign pb_out_data = stage2_data;
    assign pb_out_ctrl = stage2_ctrl;

endmodule

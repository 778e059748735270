// behavioural model of the kit's latch clock gate for the unit bench
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    reg enable;

    /* verilator lint_off LATCH */
    always @(*) begin
        if (!CLK)
            enable = GATE | SCE;
    end
    /* verilator lint_on LATCH */

    assign GCLK = CLK & enable;

endmodule

// simulation model of the kit's clock gate: the enable is latched while the clock is low
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    reg enable_latched;

    always @(negedge CLK) begin
        enable_latched <= GATE | SCE;
    end

    assign GCLK = CLK & enable_latched;

endmodule

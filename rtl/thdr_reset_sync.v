module thdr_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire reset
);

    wire rst_n_sync;

    // assertion is synchronized too, so a reset never lands inside an sram hold window
    thdr_sync #(.WIDTH(1)) u_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (rst_n_sync)
    );

    assign reset = test_mode ? ~rst_n : ~rst_n_sync;

endmodule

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

    // the select stays one net, so that synthesis folds rst_n into no other
    // logic and the test-mode reset path keeps its own gate
    (* keep *) wire reset_select = test_mode ? ~rst_n : ~rst_n_sync;
    assign reset = reset_select;

endmodule

module thdr_flow_hash (
    input  wire [28:0] key,
    input  wire [28:0] seed,
    output wire [8:0]  index
);

    wire [28:0] mixed;
    wire [28:0] spread;
    wire [28:0] folded;

    assign mixed = key ^ seed;

    // a + (a << 5) leaves the low five bits unchanged
    assign spread[4:0] = mixed[4:0];
    assign spread[28:5] = mixed[28:5] + mixed[23:0];

    assign folded = spread ^ {11'd0, spread[28:11]};

    assign index = folded[8:0] ^ folded[17:9] ^ folded[26:18] ^ {7'd0, folded[28:27]};

endmodule

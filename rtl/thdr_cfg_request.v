module thdr_cfg_request (
    input  wire        cfg_clk,
    input  wire        cfg_reset,

    input  wire        cfg_req,
    input  wire        cfg_write,
    input  wire [7:0]  cfg_addr,
    input  wire [31:0] cfg_wdata,
    output reg         cfg_ack,
    output reg         cfg_error,
    output reg  [31:0] cfg_rdata,

    output reg         request,
    output reg         request_write,
    output reg  [7:0]  request_addr,
    output reg  [31:0] request_wdata,
    input  wire        response_ack,
    input  wire        response_error,
    input  wire [31:0] response_rdata
);

    wire ack_sync;

    thdr_sync #(.WIDTH(1)) u_ack_sync (
        .clk (cfg_clk),
        .d   (response_ack),
        .q   (ack_sync)
    );

    reg req_pin;
    reg owner;
    reg hold;

    // a new transfer waits until the earlier one has drained, also after a reset
    wire idle   = ~hold & ~owner & ~ack_sync & ~cfg_reset;
    wire finish = request & ack_sync;

    // handshake and held request
    // the request clears with this side's reset, so no unknown power-up value
    // reaches the core once both resets have ended. address, write and data
    // take no reset and stay stable, and the core latches them as an access
    // starts, so a transfer cut by this reset completes whole or not at all
    always @(posedge cfg_clk) begin
        if (cfg_reset) begin
            request <= 1'b0;
        end else if (request) begin
            if (ack_sync) begin
                request <= 1'b0;
            end
        end else if (req_pin & idle) begin
            request <= 1'b1;
        end
    end

    always @(posedge cfg_clk) begin
        if (~request & req_pin & idle) begin
            request_write <= cfg_write;
            request_addr  <= cfg_addr;
            request_wdata <= cfg_wdata;
        end
    end

    always @(posedge cfg_clk) begin
        if (cfg_reset) begin
            req_pin   <= 1'b0;
            owner     <= 1'b0;
            hold      <= 1'b0;
            cfg_ack   <= 1'b0;
            cfg_error <= 1'b0;
            cfg_rdata <= 32'd0;
        end else begin
            req_pin <= cfg_req;
            cfg_ack <= finish & owner;
            if (~req_pin) begin
                hold <= 1'b0;
            end
            if (request) begin
                if (ack_sync & owner) begin
                    owner     <= 1'b0;
                    hold      <= 1'b1;
                    cfg_error <= response_error;
                    cfg_rdata <= response_rdata;
                end
            end else if (req_pin & idle) begin
                owner <= 1'b1;
            end
        end
    end

endmodule

// fails: reset x
// a stand-in for the block whose cfg_error register takes no reset, so it stays unknown
// after the reset until the first register-port access
module toubkal_hdr (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         cfg_clk,
    input  wire         cfg_rst_n,
    input  wire [127:0] s_axis_tdata,
    input  wire [15:0]  s_axis_tkeep,
    input  wire         s_axis_tlast,
    input  wire         s_axis_tuser,
    input  wire         s_axis_tvalid,
    output reg          s_axis_tready,
    output wire [127:0] m_axis_tdata,
    output wire [15:0]  m_axis_tkeep,
    output reg          m_axis_tlast,
    output wire [15:0]  m_axis_tuser,
    output reg          m_axis_tvalid,
    input  wire         m_axis_tready,
    output wire [127:0] desc_data,
    output reg          desc_valid,
    input  wire         desc_ready,
    input  wire [255:0] pb_in_data,
    input  wire [15:0]  pb_in_ctrl,
    output wire [255:0] pb_out_data,
    output wire [15:0]  pb_out_ctrl,
    input  wire         cfg_req,
    input  wire         cfg_write,
    input  wire [7:0]   cfg_addr,
    input  wire [31:0]  cfg_wdata,
    output reg          cfg_ack,
    output reg          cfg_error,
    output wire [31:0]  cfg_rdata,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    assign m_axis_tdata = 128'd0;
    assign m_axis_tkeep = 16'd0;
    assign m_axis_tuser = 16'd0;
    assign desc_data = 128'd0;
    assign pb_out_data = pb_in_data;
    assign pb_out_ctrl = pb_in_ctrl;
    assign cfg_rdata = 32'd0;
    assign scan_out = scan_in;

    always @(posedge clk) begin
        s_axis_tready <= rst_n;
        m_axis_tvalid <= 1'b0;
        m_axis_tlast <= 1'b0;
        desc_valid <= 1'b0;
    end

    always @(posedge cfg_clk) begin
        cfg_ack <= cfg_rst_n & cfg_req;
        if (cfg_req) begin
            cfg_error <= cfg_write;
        end
    end

endmodule

module toubkal_hdr #(
    parameter SLOTS = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         cfg_clk,
    input  wire         cfg_rst_n,

    // ingress
    input  wire [127:0] s_axis_tdata,
    input  wire [15:0]  s_axis_tkeep,
    input  wire         s_axis_tlast,
    input  wire         s_axis_tuser,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,

    // frames out
    output wire [127:0] m_axis_tdata,
    output wire [15:0]  m_axis_tkeep,
    output wire         m_axis_tlast,
    output wire [15:0]  m_axis_tuser,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,

    // descriptors
    output wire [127:0] desc_data,
    output wire         desc_valid,
    input  wire         desc_ready,

    // crossing bus
    input  wire [255:0] pb_in_data,
    input  wire [15:0]  pb_in_ctrl,
    output wire [255:0] pb_out_data,
    output wire [15:0]  pb_out_ctrl,

    // register port
    input  wire         cfg_req,
    input  wire         cfg_write,
    input  wire [7:0]   cfg_addr,
    input  wire [31:0]  cfg_wdata,
    output wire         cfg_ack,
    output wire         cfg_error,
    output wire [31:0]  cfg_rdata,

    // test
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

endmodule

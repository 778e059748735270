module toubkal_hdr #(
    parameter SLOTS = 9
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

    // resets
    wire reset;
    wire cfg_reset;

    thdr_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .reset     (reset)
    );

    thdr_reset_sync u_cfg_reset (
        .clk       (cfg_clk),
        .rst_n     (cfg_rst_n),
        .test_mode (test_mode),
        .reset     (cfg_reset)
    );

    // scan chains are stitched after synthesis
    assign scan_out = 8'd0;

    // configuration
    wire         cfg_enable;
    wire         cfg_store;
    wire [15:0]  cfg_tpid0;
    wire [15:0]  cfg_tpid1;
    wire [15:0]  cfg_ecpri_type;
    wire [15:0]  cfg_roe_type;
    wire [31:0]  cfg_seed;
    wire [7:0]   cfg_default_program;
    wire [7:0]   cfg_default_queue;

    // beat bus
    wire         beat_valid;
    wire [127:0] beat_data;
    wire [15:0]  beat_keep;
    wire         beat_first;
    wire         beat_last;
    wire         beat_macerr;
    wire         beat_oversize;
    wire [7:0]   beat_tag;
    wire [1:0]   beat_slot;
    wire [6:0]   beat_line;
    wire         take_last;
    wire         beat_waiting;

    // credits
    wire         aligner_room;
    wire         lead_ok;
    wire         lead_ok_last;
    wire         lead_ok_taken;
    wire         key_room;
    wire         slot_release;

    // events
    wire         ev_frame;
    wire         ev_dropped;
    wire         ev_desc;
    wire         ev_miss;
    wire         ev_error;

    thdr_ingress u_ingress (
        .clk           (clk),
        .reset         (reset),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tkeep  (s_axis_tkeep),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .cfg_enable    (cfg_enable),
        .aligner_room  (aligner_room),
        .lead_ok       (lead_ok),
        .lead_ok_last  (lead_ok_last),
        .lead_ok_taken (lead_ok_taken),
        .key_room      (key_room),
        .slot_release  (slot_release),
        .beat_valid    (beat_valid),
        .beat_data     (beat_data),
        .beat_keep     (beat_keep),
        .beat_first    (beat_first),
        .beat_last     (beat_last),
        .beat_macerr   (beat_macerr),
        .beat_oversize (beat_oversize),
        .beat_tag      (beat_tag),
        .beat_slot     (beat_slot),
        .beat_line     (beat_line),
        .take_last     (take_last),
        .beat_waiting  (beat_waiting),
        .ev_frame      (ev_frame)
    );

    // aligner to walker
    wire [1:0]    walk_pop;
    wire          walk_next_frame;
    wire [3:0]    walk_shift;
    wire          walk_lead_work;
    wire [7:0]    walk_lead_limit;
    wire [12:0]   walk_lead_left;
    wire [7:0]    walk_behind;
    wire [3:0]    walk_lead_shift;
    wire          walk_skip_lead;
    wire [23:0]   walk_skip_word;
    wire [3:0]    walk_skip_low;
    wire [2:0]    walk_skip_scale;
    wire          walk_needs_bytes;
    wire          walk_end_wait;
    wire          walk_ending;
    wire          walk_at_end;
    wire          next_two_tags;
    wire          walk_closing;
    wire          walk_near;
    wire          walk_wide;
    wire          early_lookup;
    wire          early_drop;
    wire          early_hold;
    wire          early_stop;
    wire          waiting_key;
    wire          beat_keyed;
    wire          keyed_issue;
    wire [4:0]    step_estimate;
    wire          free_known;
    wire [7:0]    free_line;
    wire [4:0]    key_steps;
    wire          key_behind;
    wire [5:0]    key_place;
    wire          two_pass_stored;
    wire          wide_stored;
    wire          lookup_two_pass;
    wire          front_known;
    wire          front_keyed;
    wire [5:0]    front_last;
    wire [4:0]    front_wide;
    wire [4:0]    front_wide3;
    wire [1:0]    front_tail;
    wire [2:0]    align_head;
    wire [7:0]    align_current;
    wire [1023:0] align_entries;
    wire [255:0]  align_window;
    wire [383:0]  align_bytes;
    wire [2:0]    align_valid;
    wire [2:0]    align_last;
    wire [14:0]   align_count;
    wire [2:0]    align_macerr;
    wire [2:0]    align_oversize;
    wire [23:0]   align_tag;

    thdr_aligner #(
        .SLOTS (SLOTS)
    ) u_aligner (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .beat_valid      (beat_valid),
        .beat_data       (beat_data),
        .beat_keep       (beat_keep),
        .beat_first      (beat_first),
        .beat_last       (beat_last),
        .beat_macerr     (beat_macerr),
        .beat_oversize   (beat_oversize),
        .beat_tag        (beat_tag),
        .take_last       (take_last),
        .ingress_ready   (s_axis_tready),
        .aligner_room    (aligner_room),
        .lead_ok         (lead_ok),
        .lead_ok_last    (lead_ok_last),
        .lead_ok_taken   (lead_ok_taken),
        .walk_pop        (walk_pop),
        .walk_next_frame (walk_next_frame),
        .walk_shift      (walk_shift),
        .walk_lead_work  (walk_lead_work),
        .walk_lead_limit (walk_lead_limit),
        .walk_lead_left  (walk_lead_left),
        .walk_behind     (walk_behind),
        .walk_lead_shift (walk_lead_shift),
        .walk_skip_lead  (walk_skip_lead),
        .walk_skip_word  (walk_skip_word),
        .walk_skip_low   (walk_skip_low),
        .walk_skip_scale (walk_skip_scale),
        .walk_needs_bytes (walk_needs_bytes),
        .walk_end_wait   (walk_end_wait),
        .walk_ending     (walk_ending),
        .walk_at_end     (walk_at_end),
        .next_two_tags   (next_two_tags),
        .walk_closing    (walk_closing),
        .walk_near       (walk_near),
        .walk_wide       (walk_wide),
        .early_lookup    (early_lookup),
        .early_drop      (early_drop),
        .early_hold      (early_hold),
        .early_stop      (early_stop),
        .beat_waiting    (beat_waiting),
        .waiting_key     (waiting_key),
        .beat_keyed      (beat_keyed),
        .keyed_issue     (keyed_issue),
        .step_estimate   (step_estimate),
        .beat_line       (beat_line),
        .free_known      (free_known),
        .free_line       (free_line),
        .key_steps       (key_steps),
        .key_behind      (key_behind),
        .key_place       (key_place),
        .key_index       (key_index),
        .two_pass_stored (two_pass_stored),
        .wide_stored     (wide_stored),
        .lookup_two_pass (lookup_two_pass),
        .front_known     (front_known),
        .front_keyed     (front_keyed),
        .front_last      (front_last),
        .front_wide      (front_wide),
        .front_wide3     (front_wide3),
        .front_tail      (front_tail),
        .align_head      (align_head),
        .align_current   (align_current),
        .align_entries   (align_entries),
        .align_window    (align_window),
        .align_bytes     (align_bytes),
        .align_valid     (align_valid),
        .align_last      (align_last),
        .align_count     (align_count),
        .align_macerr    (align_macerr),
        .align_oversize  (align_oversize),
        .align_tag       (align_tag)
    );

    // key queue
    wire        key_valid;
    wire        key_ready;
    wire [1:0]  key_kind;
    wire        key_roe;
    wire [11:0] key_vlan;
    wire [15:0] key_flow;
    wire [7:0]  key_seq;
    wire [15:0] key_length;
    wire [7:0]  key_tag;
    wire [5:0]  key_index;
    wire        key_good;
    wire        key_early;
    wire        early_taken;
    wire        beat_taking;
    wire [39:0] frame_types;

    thdr_key_scanner #(
        .SLOTS (SLOTS)
    ) u_key_scanner (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .beat_valid     (beat_valid),
        .beat_data      (beat_data),
        .beat_keep      (beat_keep),
        .beat_first     (beat_first),
        .beat_last      (beat_last),
        .beat_macerr    (beat_macerr),
        .beat_oversize  (beat_oversize),
        .beat_tag       (beat_tag),
        .beat_waiting   (beat_waiting),
        .early_stop     (early_stop),
        .beat_taking    (beat_taking),
        .cfg_store      (cfg_store),
        .cfg_tpid0      (cfg_tpid0),
        .cfg_tpid1      (cfg_tpid1),
        .cfg_ecpri_type (cfg_ecpri_type),
        .cfg_roe_type   (cfg_roe_type),
        .key_room       (key_room),
        .key_valid      (key_valid),
        .key_ready      (key_ready),
        .key_kind       (key_kind),
        .key_roe        (key_roe),
        .key_vlan       (key_vlan),
        .key_flow       (key_flow),
        .key_seq        (key_seq),
        .key_length     (key_length),
        .key_tag        (key_tag),
        .key_index      (key_index),
        .key_good       (key_good),
        .key_early      (key_early),
        .early_taken    (early_taken),
        .early_lookup   (early_lookup),
        .waiting_key    (waiting_key),
        .early_drop     (early_drop),
        .early_hold     (early_hold),
        .beat_keyed     (beat_keyed),
        .keyed_issue    (keyed_issue),
        .step_estimate  (step_estimate),
        .free_known     (free_known),
        .free_line      (free_line),
        .key_steps      (key_steps),
        .key_behind     (key_behind),
        .key_place      (key_place),
        .two_tags       (next_two_tags),
        .front_known    (front_known),
        .front_keyed    (front_keyed),
        .front_last     (front_last),
        .front_wide     (front_wide),
        .front_wide3    (front_wide3),
        .front_tail     (front_tail),
        .frame_types    (frame_types)
    );

    // flow results
    wire         result_valid;
    wire         result_ready;
    wire [1:0]   result_kind;
    wire [7:0]   result_tag;
    wire [5:0]   result_index;
    wire         result_miss;
    wire         result_seqerr;
    wire [7:0]   result_queue;
    wire [127:0] result_line0;
    wire [127:0] result_line1;
    wire         result_line1_late;
    wire [127:0] late_line1;
    wire [127:0] line1_read;
    wire [31:0]  result_offset;

    // indirect access
    wire         flow_mem_req;
    wire         frame_mem_req;
    wire         mem_write;
    wire [1:0]   mem_sel;
    wire [8:0]   mem_addr;
    wire [127:0] mem_wdata;
    wire         flow_mem_done;
    wire [127:0] flow_mem_rdata;
    wire         frame_mem_done;
    wire [127:0] frame_mem_rdata;

    // a waiting beat's early lookup stops on any write that could change its outcome,
    // and on a flow context read, which needs the context's pin register
    assign early_stop = !cfg_enable || cfg_store || (flow_mem_req && (mem_write || (mem_sel == 2'd1)));
    assign beat_taking = beat_waiting && s_axis_tready;

    thdr_flow_unit #(
        .SLOTS (SLOTS)
    ) u_flow_unit (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (scan_en),
        .cfg_seed            (cfg_seed),
        .cfg_default_program (cfg_default_program),
        .cfg_default_queue   (cfg_default_queue),
        .key_valid           (key_valid),
        .key_ready           (key_ready),
        .key_kind            (key_kind),
        .key_roe             (key_roe),
        .key_vlan            (key_vlan),
        .key_flow            (key_flow),
        .key_seq             (key_seq),
        .key_length          (key_length),
        .key_tag             (key_tag),
        .key_index           (key_index),
        .key_good            (key_good),
        .key_early           (key_early),
        .early_taken         (early_taken),
        .early_drop          (early_drop),
        .result_valid        (result_valid),
        .result_ready        (result_ready),
        .result_kind         (result_kind),
        .result_tag          (result_tag),
        .result_index        (result_index),
        .result_miss         (result_miss),
        .result_seqerr       (result_seqerr),
        .result_queue        (result_queue),
        .result_line0        (result_line0),
        .result_line1        (result_line1),
        .result_line1_late   (result_line1_late),
        .late_line1          (late_line1),
        .line1_read          (line1_read),
        .result_offset       (result_offset),
        .two_pass_stored     (two_pass_stored),
        .wide_stored         (wide_stored),
        .lookup_two_pass     (lookup_two_pass),
        .mem_req             (flow_mem_req),
        .mem_write           (mem_write),
        .mem_sel             (mem_sel),
        .mem_addr            (mem_addr),
        .mem_wdata           (mem_wdata),
        .mem_done            (flow_mem_done),
        .mem_rdata           (flow_mem_rdata)
    );

    // walker to extractor
    wire         sec_valid;
    wire         sec_ready;
    wire         sec_long;
    wire         sec_busy;
    wire         sec_eof;
    wire [255:0] sec_window;
    wire [127:0] sec_line1;
    wire [3:0]   sec_count;
    wire [127:0] sec_fixed;
    wire         sec_late;
    wire         late_word_done;
    wire [23:0]  late_word;
    wire         late_busy;

    thdr_walker #(
        .SLOTS (SLOTS)
    ) u_walker (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .frame_types     (frame_types),
        .align_head      (align_head),
        .align_current   (align_current),
        .align_entries   (align_entries),
        .align_window    (align_window),
        .align_bytes     (align_bytes),
        .align_valid     (align_valid),
        .align_last      (align_last),
        .align_count     (align_count),
        .align_macerr    (align_macerr),
        .align_oversize  (align_oversize),
        .align_tag       (align_tag),
        .walk_pop        (walk_pop),
        .walk_next_frame (walk_next_frame),
        .walk_shift      (walk_shift),
        .walk_lead_work  (walk_lead_work),
        .walk_lead_limit (walk_lead_limit),
        .walk_lead_left  (walk_lead_left),
        .walk_behind     (walk_behind),
        .walk_lead_shift (walk_lead_shift),
        .walk_skip_lead  (walk_skip_lead),
        .walk_skip_word  (walk_skip_word),
        .walk_skip_low   (walk_skip_low),
        .walk_skip_scale (walk_skip_scale),
        .walk_needs_bytes (walk_needs_bytes),
        .walk_end_wait   (walk_end_wait),
        .walk_ending     (walk_ending),
        .walk_at_end     (walk_at_end),
        .walk_closing    (walk_closing),
        .walk_near       (walk_near),
        .walk_wide       (walk_wide),
        .result_valid    (result_valid),
        .result_ready    (result_ready),
        .result_kind     (result_kind),
        .result_tag      (result_tag),
        .result_index    (result_index),
        .result_miss     (result_miss),
        .result_seqerr   (result_seqerr),
        .result_queue    (result_queue),
        .result_line0    (result_line0),
        .result_line1    (result_line1),
        .result_line1_late (result_line1_late),
        .late_line1      (late_line1),
        .line1_read      (line1_read),
        .result_offset   (result_offset),
        .sec_valid       (sec_valid),
        .sec_ready       (sec_ready),
        .sec_long        (sec_long),
        .sec_busy        (sec_busy),
        .sec_eof         (sec_eof),
        .sec_window      (sec_window),
        .sec_line1       (sec_line1),
        .sec_count       (sec_count),
        .sec_fixed       (sec_fixed),
        .sec_late        (sec_late),
        .late_word_done  (late_word_done),
        .late_word       (late_word),
        .late_busy       (late_busy),
        .ev_miss         (ev_miss),
        .ev_error        (ev_error)
    );

    // extractor to descriptor fifo
    wire         dsc_valid;
    wire [127:0] dsc_data;
    wire         dsc_ready;
    wire         dsc_late;
    wire         late_taken;

    thdr_extractor #(
        .SLOTS (SLOTS)
    ) u_extractor (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .sec_valid  (sec_valid),
        .sec_ready  (sec_ready),
        .sec_long   (sec_long),
        .sec_busy   (sec_busy),
        .sec_eof    (sec_eof),
        .sec_window (sec_window),
        .sec_line1  (sec_line1),
        .sec_count  (sec_count),
        .sec_fixed  (sec_fixed),
        .sec_late   (sec_late),
        .dsc_valid  (dsc_valid),
        .dsc_data   (dsc_data),
        .dsc_late   (dsc_late),
        .late_taken (late_taken),
        .dsc_ready  (dsc_ready)
    );

    // descriptor link
    wire        eof_taken;
    wire        eof_dropped;
    wire [11:0] eof_tuser;

    thdr_desc_fifo #(
        .SLOTS (SLOTS)
    ) u_desc_fifo (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .dsc_valid      (dsc_valid),
        .dsc_data       (dsc_data),
        .dsc_late       (dsc_late),
        .dsc_ready      (dsc_ready),
        .late_taken     (late_taken),
        .late_word_done (late_word_done),
        .late_word      (late_word),
        .late_busy      (late_busy),
        .desc_data      (desc_data),
        .desc_valid     (desc_valid),
        .desc_ready     (desc_ready),
        .eof_taken      (eof_taken),
        .eof_dropped    (eof_dropped),
        .eof_tuser      (eof_tuser),
        .ev_desc        (ev_desc),
        .ev_dropped     (ev_dropped)
    );

    // frame buffer and frames out
    wire         read_valid;
    wire [8:0]   read_addr;
    wire         capture_valid;
    wire [127:0] capture_data;

    thdr_frame_buffer u_frame_buffer (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .beat_valid    (beat_valid),
        .beat_data     (beat_data),
        .beat_slot     (beat_slot),
        .beat_line     (beat_line),
        .read_valid    (read_valid),
        .read_addr     (read_addr),
        .capture_valid (capture_valid),
        .capture_data  (capture_data),
        .mem_req       (frame_mem_req),
        .mem_write     (mem_write),
        .mem_addr      (mem_addr),
        .mem_wdata     (mem_wdata),
        .mem_done      (frame_mem_done),
        .mem_rdata     (frame_mem_rdata)
    );

    thdr_frames_out u_frames_out (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .beat_valid    (beat_valid),
        .beat_last     (beat_last),
        .beat_keep     (beat_keep),
        .beat_slot     (beat_slot),
        .beat_line     (beat_line),
        .eof_taken     (eof_taken),
        .eof_dropped   (eof_dropped),
        .eof_tuser     (eof_tuser),
        .read_valid    (read_valid),
        .read_addr     (read_addr),
        .capture_valid (capture_valid),
        .capture_data  (capture_data),
        .slot_release  (slot_release),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready)
    );

    thdr_crossing_bus u_crossing_bus (
        .clk         (clk),
        .pb_in_data  (pb_in_data),
        .pb_in_ctrl  (pb_in_ctrl),
        .pb_out_data (pb_out_data),
        .pb_out_ctrl (pb_out_ctrl)
    );

    // register port
    wire        request;
    wire        request_write;
    wire [7:0]  request_addr;
    wire [31:0] request_wdata;
    wire        response_ack;
    wire        response_error;
    wire [31:0] response_rdata;

    thdr_cfg_request u_cfg_request (
        .cfg_clk        (cfg_clk),
        .cfg_reset      (cfg_reset),
        .cfg_req        (cfg_req),
        .cfg_write      (cfg_write),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .cfg_ack        (cfg_ack),
        .cfg_error      (cfg_error),
        .cfg_rdata      (cfg_rdata),
        .request        (request),
        .request_write  (request_write),
        .request_addr   (request_addr),
        .request_wdata  (request_wdata),
        .response_ack   (response_ack),
        .response_error (response_error),
        .response_rdata (response_rdata)
    );

    thdr_cfg_core u_cfg_core (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (scan_en),
        .request             (request),
        .request_write       (request_write),
        .request_addr        (request_addr),
        .request_wdata       (request_wdata),
        .response_ack        (response_ack),
        .response_error      (response_error),
        .response_rdata      (response_rdata),
        .cfg_enable          (cfg_enable),
        .cfg_store           (cfg_store),
        .cfg_tpid0           (cfg_tpid0),
        .cfg_tpid1           (cfg_tpid1),
        .cfg_ecpri_type      (cfg_ecpri_type),
        .cfg_roe_type        (cfg_roe_type),
        .cfg_seed            (cfg_seed),
        .cfg_default_program (cfg_default_program),
        .cfg_default_queue   (cfg_default_queue),
        .ev_frame            (ev_frame),
        .ev_dropped          (ev_dropped),
        .ev_desc             (ev_desc),
        .ev_miss             (ev_miss),
        .ev_error            (ev_error),
        .flow_mem_req        (flow_mem_req),
        .frame_mem_req       (frame_mem_req),
        .mem_write           (mem_write),
        .mem_sel             (mem_sel),
        .mem_addr            (mem_addr),
        .mem_wdata           (mem_wdata),
        .flow_mem_done       (flow_mem_done),
        .flow_mem_rdata      (flow_mem_rdata),
        .frame_mem_done      (frame_mem_done),
        .frame_mem_rdata     (frame_mem_rdata)
    );

endmodule

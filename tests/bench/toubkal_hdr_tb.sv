`timescale 1ns/1ps

module toubkal_hdr_tb #(parameter int SLOTS = 9);
  import thdr_model_pkg::*;
  import thdr_stimulus_pkg::*;

  // ports
  logic clk = 0;
  logic rst_n = 0;
  logic cfg_clk = 0;
  logic cfg_rst_n = 0;
  logic [127:0] s_axis_tdata = '0;
  logic [15:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 0;
  logic s_axis_tuser = 0;
  logic s_axis_tvalid = 0;
  wire s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire [15:0] m_axis_tkeep;
  wire m_axis_tlast;
  wire [15:0] m_axis_tuser;
  wire m_axis_tvalid;
  logic m_axis_tready = 0;
  wire [127:0] desc_data;
  wire desc_valid;
  logic desc_ready = 0;
  logic [255:0] pb_in_data = '0;
  logic [15:0] pb_in_ctrl = '0;
  wire [255:0] pb_out_data;
  wire [15:0] pb_out_ctrl;
  logic cfg_req = 0;
  logic cfg_write = 0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire cfg_error;
  wire [31:0] cfg_rdata;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  toubkal_hdr dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .desc_data(desc_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .pb_in_data(pb_in_data),
    .pb_in_ctrl(pb_in_ctrl),
    .pb_out_data(pb_out_data),
    .pb_out_ctrl(pb_out_ctrl),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_error(cfg_error),
    .cfg_rdata(cfg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  typedef class bench_procedures;

  // run settings and shared state
  string test_name;
  int seed = 0;
  int first_seed = 0;
  int seeds = 1;
  real clk_period;
  real cfg_period;
  longint watchdog_cycles = 0;
  thdr_model model;
  bench_procedures bench;
  thdr_generator gen;
  thdr_random rng;
  thdr_random bus_rng;
  thdr_random ready_rng;
  thdr_random drive_rng;
  thdr_random frame_rng;
  int error_count = 0;
  int error_limit = 0;
  bit finished = 0;
  longint cyc = 0;

  // clocks and time base
  initial begin
    clk = 0;
    cfg_clk = 0;
    rst_n = 0;
    cfg_rst_n = 0;
    s_axis_tvalid = 0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 0;
    s_axis_tuser = 0;
    m_axis_tready = 1;
    desc_ready = 1;
    pb_in_data = '0;
    pb_in_ctrl = '0;
    cfg_req = 0;
    cfg_write = 0;
    cfg_addr = '0;
    cfg_wdata = '0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    cyc = 0;
    error_count = 0;
    finished = 0;
    clk_period = 8.138;
    cfg_period = 20.0;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    // +seeds=N runs the test N times in one simulation, from seed to seed + N - 1
    first_seed = seed;
    seeds = 1;
    void'($value$plusargs("seeds=%d", seeds));
    void'($value$plusargs("period_ns=%f", clk_period));
    error_limit = 25;
    void'($value$plusargs("error_limit=%d", error_limit));
    model = new();
    rng = new(64'(seed) * 64'd7919 + 64'd17);
    bus_rng = new(64'(seed) + 64'd1000003);
    frame_rng = new(64'(seed) * 64'd104729 + 64'd3);
    gen = new(frame_rng, model);
    bench = new();
    ready_rng = new(64'(seed) + 64'd2000003);
    drive_rng = new(64'(seed) + 64'd3000017);
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(3.217);
        forever #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
      end
    join_none
  end

  always @(posedge clk)
    cyc <= cyc + 1;

  // watchdog, longer below nine slots for the slower two-pass frames
  initial begin
    watchdog_cycles = SLOTS < 9 ? 1000000 : 400000;
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    #1;
    wait (cyc >= watchdog_cycles);
    bench.fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
    bench.finish_run();
  end

  // reset tracking: a domain's outputs hold their reset values from the
  // fourth edge after its pin falls to the third edge after it rises

  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_reset_taken = 0;
  bit core_window = 0;
  longint core_low_last = 0;
  longint core_high_last = 0;
  longint core_fall_cyc = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      if (core_low_edges == 0)
        core_fall_cyc = cyc;
      core_low_edges++;
      core_high_edges = 0;
      core_low_last = cyc;
      if (core_low_edges >= 3)
        core_reset_taken = 1;
    end else begin
      core_low_edges = 0;
      core_high_edges++;
      core_high_last = cyc;
    end
    core_window = core_low_edges >= 4 || (core_reset_taken && rst_n === 1'b1 && core_high_edges <= 3);
  end

  int cfg_low_edges = 0;
  int cfg_high_edges = 0;
  bit cfg_reset_taken = 0;
  bit cfg_window = 0;

  always @(posedge cfg_clk) begin
    if (cfg_rst_n !== 1'b1) begin
      cfg_low_edges++;
      cfg_high_edges = 0;
      if (cfg_low_edges >= 3)
        cfg_reset_taken = 1;
    end else begin
      cfg_low_edges = 0;
      cfg_high_edges++;
    end
    cfg_window = cfg_low_edges >= 4 || (cfg_reset_taken && cfg_rst_n === 1'b1 && cfg_high_edges <= 3);
  end

  // crossing bus: random words every cycle, out exactly two cycles later

  logic [271:0] bus_seen [0:1];
  int bus_edges = 0;
  longint bus_checked = 0;

  always @(posedge clk) begin
    logic [271:0] word;
    if (bus_edges >= 3 && {pb_out_ctrl, pb_out_data} !== bus_seen[1])
      bench.fail($sformatf("crossing bus: pb_out %h, expected %h", {pb_out_ctrl, pb_out_data}, bus_seen[1]));
    if (bus_edges >= 3)
      bus_checked++;
    bus_seen[1] <= bus_seen[0];
    bus_seen[0] <= {pb_in_ctrl, pb_in_data};
    for (int i = 0; i < 9; i++)
      word[32 * i +: 32] = bus_rng.next();
    {pb_in_ctrl, pb_in_data} <= word;
    bus_edges++;
  end

  // ingress driver

  tx_frame tx_queue[$];
  bit trigger_armed = 0;
  string trigger_name;
  int trigger_beat = 0;
  bit trigger_hit = 0;
  tx_frame tx_current;
  int tx_beat = 0;
  int tx_wait = 0;
  int tx_sent = 0;
  int tx_beat_waited = 0;

  always @(posedge clk) begin
    bit taken;
    taken = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
    if (taken && trigger_armed && tx_current.name == trigger_name && tx_beat == trigger_beat) begin
      trigger_hit = 1;
      trigger_armed = 0;
    end
    if (taken) begin
      tx_beat++;
      tx_beat_waited = 0;
      if (tx_beat >= bench.beats_of(tx_current.data.size())) begin
        tx_current = null;
        tx_beat = 0;
        tx_sent++;
      end
    end
    if (s_axis_tvalid !== 1'b1 || taken) begin
      s_axis_tvalid <= 0;
      s_axis_tuser <= 1'(drive_rng.next());
      if (tx_current == null && tx_queue.size() > 0) begin
        tx_current = tx_queue.pop_front();
        tx_beat = 0;
        tx_wait = tx_current.gap_before;
      end
      if (tx_current != null) begin
        if (tx_wait > 0) begin
          tx_wait--;
        end else if (tx_beat == 0 && cyc < tx_current.not_before) begin
        end else if (tx_beat > 0 && tx_beat < tx_current.beat_wait.size()
                     && tx_beat_waited < tx_current.beat_wait[tx_beat]) begin
          tx_beat_waited++;
        end else if (tx_beat > 0 && tx_current.beat_gap_percent > 0 && drive_rng.chance(tx_current.beat_gap_percent)) begin
        end else begin
          logic [127:0] data;
          logic [15:0] keep;
          int base;
          int length;
          base = 16 * tx_beat;
          length = tx_current.data.size();
          for (int i = 0; i < 16; i++) begin
            if (base + i < length) begin
              data[8 * i +: 8] = tx_current.data[base + i];
              keep[i] = 1;
            end else begin
              data[8 * i +: 8] = 8'(drive_rng.next());
              keep[i] = 0;
            end
          end
          s_axis_tvalid <= 1;
          s_axis_tdata <= data;
          s_axis_tkeep <= keep;
          s_axis_tlast <= base + 16 >= length;
          s_axis_tuser <= base + 16 >= length ? tx_current.macerr : 1'(drive_rng.next());
        end
      end
    end
  end

  // ready drivers

  int desc_ready_percent = 0;
  int out_ready_percent = 0;
  bit desc_hold = 0;
  bit out_hold = 0;
  bit ready_alternate = 0;

  initial begin
    desc_ready_percent = 100;
    out_ready_percent = 100;
    desc_hold = 0;
    out_hold = 0;
    ready_alternate = 0;
  end

  always @(posedge clk) begin
    if (ready_alternate) begin
      desc_ready <= !desc_hold && !desc_ready;
      m_axis_tready <= !out_hold && desc_ready;
    end else begin
      desc_ready <= !desc_hold && (desc_ready_percent >= 100 || ready_rng.chance(desc_ready_percent));
      m_axis_tready <= !out_hold && (out_ready_percent >= 100 || ready_rng.chance(out_ready_percent));
    end
  end

  // monitors and checks against the model

  class out_frame;
    byte unsigned data[$];
    bit [15:0] tuser;
    longint eof_cyc;
  endclass

  thdr_frame in_frames[$];
  thdr_frame in_current;
  thdr_frame recent[$];
  longint recent_cyc[$];
  bit in_discard = 0;
  bit [127:0] got_records[$];
  longint got_first[$];
  out_frame out_expected[$];
  int out_beat = 0;
  int frames_in = 0;
  int frames_evaluated = 0;
  int frames_with_alternatives = 0;
  int frames_on_new_values = 0;
  int frames_out = 0;
  int records_seen = 0;
  longint last_activity = 0;

  bit desc_wait = 0;
  bit [127:0] desc_held = '0;
  longint desc_first = 0;
  bit out_wait = 0;
  logic [127:0] out_held_data = '0;
  logic [15:0] out_held_keep = '0;
  logic out_held_last = 0;
  logic [15:0] out_held_user = '0;

  bit latency_check = 0;
  int latency_over = 0;
  int latency_over_max = 0;
  int latency_max = 0;
  int latency_case_max = 0;
  int latency_count = 0;
  int latency_checked = 0;
  int latency_run_max = 0;
  int latency_valid_run_max = 0;
  longint ingress_valid_first = -1;
  // records and latencies of the last frame evaluated, a latency and the
  // beat that starts its count for each section descriptor with a header end
  // (-1 where it has none)
  int frame_latency[$];
  int frame_beat[$];
  bit [127:0] frame_records[$];

  // ingress handshakes of the first and last beats of each frame, while set
  bit ingress_log = 0;
  longint log_first[$];
  longint log_last[$];

  // enable state for the s_axis_tready check
  localparam int ENABLE_OFF = 0;
  localparam int ENABLE_ON = 1;
  localparam int ENABLE_CHANGING = 2;
  int enable_state = 0;
  longint enable_since = 0;

  initial begin
    in_discard = 0;
    latency_check = 0;
    latency_max = 0;
    latency_case_max = 0;
    enable_state = ENABLE_OFF;
    enable_since = 0;
  end

  always @(posedge clk) begin
    if (finished) begin
    end else if (core_reset_taken && rst_n === 1'b1 && core_high_edges == 1) begin
      bench.core_flush();
    end else begin
      // ingress
      if (core_window && s_axis_tready !== 1'b0)
        bench.fail("s_axis_tready not low in core reset");
      if (enable_state == ENABLE_OFF && cyc > enable_since + 4 && s_axis_tready === 1'b1)
        bench.fail("s_axis_tready high while CONTROL.enable is 0");

      // first cycle in which the present beat was offered
      if (s_axis_tvalid !== 1'b1)
        ingress_valid_first = -1;
      else if (ingress_valid_first < 0)
        ingress_valid_first = cyc;
      // a beat taken after rst_n falls, before the synchronized reset, is
      // taken, so its frame is lost with the reset like any other
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
        last_activity = cyc;
        if (in_discard) begin
          if (s_axis_tlast)
            in_discard = 0;
        end else begin
          thdr_frame f;
          int kept;
          if (in_current == null) begin
            f = new();
            f.tag = model.next_tag;
            f.slot = model.next_slot;
            f.first_cyc = cyc;
            model.next_tag = (model.next_tag + 1) & 255;
            model.next_slot = (model.next_slot + 1) & 3;
            model.frames++;
            frames_in++;
            in_frames.push_back(f);
            in_current = f;
            if (ingress_log)
              log_first.push_back(cyc);
          end
          f = in_current;
          kept = 0;
          for (int i = 0; i < 16; i++)
            kept += s_axis_tkeep[i];
          if (f.length < FRAME_MAX) begin
            model.store_beat(f.slot, f.length / 16, s_axis_tdata, s_axis_tkeep);
            for (int i = 0; i < kept; i++)
              f.data.push_back(s_axis_tdata[8 * i +: 8]);
            f.beat_cyc.push_back(cyc);
            f.beat_valid_cyc.push_back(ingress_valid_first);
          end
          f.length += kept;
          if (f.length > FRAME_MAX && !f.oversize) begin
            f.oversize = 1;
            f.complete = 1;
          end
          if (s_axis_tlast === 1'b1) begin
            f.macerr = s_axis_tuser;
            f.complete = 1;
            in_current = null;
            if (ingress_log)
              log_last.push_back(cyc);
          end
        end
      end
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1)
        ingress_valid_first = -1;

      // descriptor link
      if (core_window && desc_valid !== 1'b0)
        bench.fail("desc_valid not low in core reset");
      if (desc_wait && rst_n === 1'b1 && (desc_valid !== 1'b1 || desc_data !== desc_held))
        bench.fail("descriptor changed or withdrawn before desc_ready");
      if (desc_valid === 1'b1 && rst_n === 1'b1) begin
        if (!desc_wait)
          desc_first = cyc;
        if (desc_ready === 1'b1) begin
          desc_wait = 0;
          records_seen++;
          last_activity = cyc;
          got_records.push_back(desc_data);
          got_first.push_back(desc_first);
          if (desc_data[127])
            bench.finish_frame();
          else if (got_records.size() > 600) begin
            bench.fail("more than 600 section descriptors without an end-of-frame record");
            got_records.delete();
            got_first.delete();
          end
        end else begin
          desc_wait = 1;
          desc_held = desc_data;
        end
      end else begin
        desc_wait = 0;
      end

      // output stream
      if (core_window && m_axis_tvalid !== 1'b0)
        bench.fail("m_axis_tvalid not low in core reset");
      if (out_wait && rst_n === 1'b1 && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== out_held_data
          || m_axis_tkeep !== out_held_keep || m_axis_tlast !== out_held_last || m_axis_tuser !== out_held_user))
        bench.fail("output beat changed or withdrawn before m_axis_tready");
      if (m_axis_tvalid === 1'b1 && rst_n === 1'b1) begin
        if (m_axis_tready === 1'b1) begin
          out_wait = 0;
          last_activity = cyc;
          if (out_expected.size() == 0) begin
            bench.fail("output beat with no frame whose end-of-frame record was taken");
          end else begin
            out_frame o;
            int length;
            int base;
            bit last;
            logic [15:0] keep;
            o = out_expected[0];
            length = o.data.size();
            base = 16 * out_beat;
            last = base + 16 >= length;
            if (out_beat == 0 && o.eof_cyc >= cyc)
              bench.fail($sformatf("frame tag %0d left in the cycle of its end-of-frame record", o.tuser[7:0]));
            for (int i = 0; i < 16; i++)
              keep[i] = base + i < length;
            if (m_axis_tkeep !== keep)
              bench.fail($sformatf("tag %0d beat %0d: m_axis_tkeep %h, expected %h", o.tuser[7:0], out_beat, m_axis_tkeep, keep));
            for (int i = 0; i < 16; i++)
              if (base + i < length && m_axis_tdata[8 * i +: 8] !== o.data[base + i]) begin
                bench.fail($sformatf("tag %0d beat %0d byte %0d: %h, expected %h", o.tuser[7:0], out_beat, i,
                               m_axis_tdata[8 * i +: 8], o.data[base + i]));
                break;
              end
            if (m_axis_tlast !== last)
              bench.fail($sformatf("tag %0d beat %0d: m_axis_tlast %0d, expected %0d", o.tuser[7:0], out_beat, m_axis_tlast, last));
            if (m_axis_tuser !== o.tuser)
              bench.fail($sformatf("tag %0d beat %0d: m_axis_tuser %h, expected %h", o.tuser[7:0], out_beat, m_axis_tuser, o.tuser));
            out_beat++;
            if (last || m_axis_tlast === 1'b1) begin
              void'(out_expected.pop_front());
              out_beat = 0;
              frames_out++;
            end
          end
        end else begin
          out_wait = 1;
          out_held_data = m_axis_tdata;
          out_held_keep = m_axis_tkeep;
          out_held_last = m_axis_tlast;
          out_held_user = m_axis_tuser;
        end
      end else begin
        out_wait = 0;
      end
    end
  end

  // register port master

  bit cfg_outstanding = 0;
  bit cfg_ack_last = 0;
  int cfg_transfers = 0;

  always @(posedge cfg_clk) begin
    if (!finished) begin
      if (cfg_ack === 1'b1 && cfg_rst_n === 1'b1) begin
        if (cfg_ack_last)
          bench.fail("cfg_ack high for more than one cycle");
        if (!cfg_outstanding)
          bench.fail("cfg_ack with no request outstanding");
      end
      if (cfg_window && cfg_ack !== 1'b0)
        bench.fail("cfg_ack not low in register-port reset");
      cfg_ack_last = cfg_ack === 1'b1;
    end
  end

  localparam int XFER_DONE = 0;
  localparam int XFER_ABORTED = 1;
  localparam int XFER_TIMEOUT = 2;

  // one process carries out every transfer, so that its code exists once
  typedef struct {
    bit write;
    bit [7:0] addr;
    bit [31:0] data;
    bit check;
    bit at_edge;
  } cfg_request_t;

  cfg_request_t cfg_requests[$];
  int cfg_issued = 0;
  int cfg_completed = 0;
  bit [31:0] cfg_result_data[int];
  bit cfg_result_error[int];
  int cfg_result_status[int];

  initial begin
    #1;
    forever begin
      cfg_request_t request;
      bit [31:0] rdata;
      bit error_flag;
      int status;
      wait (cfg_requests.size() > 0);
      request = cfg_requests.pop_front();
      bench.cfg_transfer(request.write, request.addr, request.data, rdata, error_flag, status, request.check,
                   request.at_edge);
      cfg_completed++;
      cfg_result_data[cfg_completed] = rdata;
      cfg_result_error[cfg_completed] = error_flag;
      cfg_result_status[cfg_completed] = status;
    end
  end

  // resets

  // configuration

  // frame generators

  // test helpers

  // walker steps of a generated frame
  localparam int STEP_ETHERNET = 0;
  localparam int STEP_TAG = 1;
  localparam int STEP_MESSAGE = 2;
  localparam int STEP_APPLICATION = 3;
  localparam int STEP_SECTION = 4;
  localparam int STEP_WIDE_SECTION = 5;
  localparam int STEP_EXTENSION = 6;
  localparam int STEP_SKIP = 7;
  localparam int EXTRACTOR_SLOTS = SLOTS;

  int case_errors = 0;

  // workload: back-to-back 64-byte frames

  // latency: worst cases, each with the descriptor FIFO empty

  // mixed traffic

  // backpressure

  // register port

  // resets

  // review cases

  // bench procedures: one class, so that each exists once in the compiled bench
  class bench_procedures;

    // errors
    function void fail(string message);
      error_count++;
      $display("ERROR %0.3f ns, cycle %0d: %s", $realtime, cyc, message);
      if (error_count >= error_limit)
        finish_run();
    endfunction

    function void finish_run();
      if (finished)
        return;
      finished = 1;
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
        $error("%0d errors in run %s", error_count, test_name);
      end
      $finish;
    endfunction

    // the next seed of a +seeds run: the generators start again as in a run
    // of that seed, and software turns the block off before it changes the
    // hash seed and rewrites the tables (configure sets CONTROL.enable again)
    task reseed(int next);
      drain();
      reg_write(REG_CONTROL, 0);
      wait_cycles(20);
      seed = next;
      $display("run %s: seed %0d", test_name, seed);
      rng = new(64'(seed) * 64'd7919 + 64'd17);
      bus_rng = new(64'(seed) + 64'd1000003);
      frame_rng = new(64'(seed) * 64'd104729 + 64'd3);
      gen = new(frame_rng, model);
      ready_rng = new(64'(seed) + 64'd2000003);
      drive_rng = new(64'(seed) + 64'd3000017);
      desc_ready_percent = 100;
      out_ready_percent = 100;
    endtask

    function int beats_of(int length);
      return (length + 15) / 16;
    endfunction

    function bit tx_idle();
      return tx_current == null && tx_queue.size() == 0;
    endfunction

    function void send(byte unsigned data[$], bit macerr = 0, int gap = 0, int beat_gap = 0,
                                 string name = "");
      tx_frame t;
      t = new();
      t.data = data;
      t.macerr = macerr;
      t.gap_before = gap;
      t.beat_gap_percent = beat_gap;
      t.name = name;
      tx_queue.push_back(t);
    endfunction

    function string hex_record(bit [127:0] r);
      return $sformatf("%032h", r);
    endfunction

    function void describe_mismatch(thdr_frame f, thdr_path p);
      $display("  frame tag %0d, %0d bytes, macerr %0d, oversize %0d, first beat at cycle %0d",
               f.tag, f.length, f.macerr, f.oversize, f.first_cyc);
      $display("  expected %0d records, got %0d", p.records.size(), got_records.size());
      for (int i = 0; i < p.records.size() || i < got_records.size(); i++) begin
        string expected;
        string got;
        string mark;
        expected = i < p.records.size() ? hex_record(p.records[i].value) : "-";
        got = i < got_records.size() ? hex_record(got_records[i]) : "-";
        mark = "";
        if (i < p.records.size() && i < got_records.size()
            && ((got_records[i] ^ p.records[i].value) & p.records[i].care) != 0)
          mark = $sformatf("  differs in %032h", (got_records[i] ^ p.records[i].value) & p.records[i].care);
        $display("  record %0d expected %s got %s%s", i, expected, got, mark);
      end
      foreach (p.touched[i]) begin
        int id;
        id = p.touched[i];
        if (model.item_write_request[id] >= 0 && model.item_write_request[id] + 2000 > f.first_cyc)
          $display("  line %0d of the model was written through the register port, requested at cycle %0d, %s",
                   id, model.item_write_request[id], model.item_write_ack[id] >= 0
                   ? $sformatf("acknowledged at cycle %0d", model.item_write_ack[id]) : "not yet acknowledged");
        else if (model.item_write_ack[id] >= 0 && model.item_write_ack[id] + 2000 > f.first_cyc)
          $display("  line %0d of the model was written through the register port, acknowledged at cycle %0d",
                   id, model.item_write_ack[id]);
      end
      if (f.length <= 256) begin
        string text;
        text = "";
        for (int i = 0; i < f.data.size(); i++)
          text = {text, $sformatf("%02h", f.data[i])};
        $display("  bytes %s", text);
      end
    endfunction

    // all records of a frame are in: evaluate the model and compare
    function void finish_frame();
      thdr_frame f;
      thdr_path paths[$];
      thdr_path matching[$];
      thdr_path chosen;
      bit differs;
      if (in_frames.size() == 0) begin
        fail($sformatf("end-of-frame record %s with no frame in flight", hex_record(got_records[got_records.size() - 1])));
        got_records.delete();
        got_first.delete();
        return;
      end
      f = in_frames[0];
      if (!f.complete)
        fail($sformatf("end-of-frame record for tag %0d before the frame's last beat", f.tag));
      void'(in_frames.pop_front());
      model.evaluate(f, paths);
      foreach (paths[i]) begin
        if (paths[i].ambiguous) begin
          fail($sformatf("bench: frame tag %0d falls where the specification leaves the outcome open (%s)",
                         f.tag, paths[i].reason));
          got_records.delete();
          got_first.delete();
          return;
        end
        if (model.path_matches(paths[i], got_records))
          matching.push_back(paths[i]);
      end
      differs = matching.size() == 0;
      if (differs) begin
        fail($sformatf("records of frame tag %0d differ from the model", f.tag));
        describe_mismatch(f, paths[0]);
        chosen = paths[0];
        matching.push_back(chosen);
      end else begin
        chosen = matching[0];
        foreach (matching[i])
          if (matching[i].new_count < chosen.new_count)
            chosen = matching[i];
      end
      model.commit(chosen, matching);
      // a frame that differs is counted as the block counted it, so that
      // the counter checks after it show only their own errors
      if (differs)
        model.descriptors += got_records.size() - 1 - chosen.descriptors;
      if (paths.size() > 1)
        frames_with_alternatives++;
      if (chosen.new_count > 0)
        frames_on_new_values++;
      if (chosen.error_free && !chosen.walk_error && got_records[got_records.size() - 1][118])
        model.errors++;
      frames_evaluated++;

      // latency from the beat that completes each section header
      frame_latency.delete();
      frame_beat.delete();
      for (int i = 0; i + 1 < chosen.records.size() && i < got_first.size(); i++) begin
        int beat;
        int latency;
        frame_latency.push_back(-1);
        frame_beat.push_back(-1);
        if (chosen.records[i].header_end < 0)
          continue;
        beat = chosen.records[i].header_end / 16;
        if (beat >= f.beat_cyc.size())
          continue;
        latency = int'(got_first[i] - f.beat_cyc[beat]);
        frame_latency[i] = latency;
        frame_beat[i] = beat;
        latency_count++;
        if (latency_check) begin
          int offered;
          offered = int'(got_first[i] - f.beat_valid_cyc[beat]);
          latency_checked++;
          if (latency > latency_run_max)
            latency_run_max = latency;
          if (offered > latency_valid_run_max)
            latency_valid_run_max = offered;
          if (latency > latency_max)
            latency_max = latency;
          if (latency > latency_case_max)
            latency_case_max = latency;
          if (latency > 14) begin
            latency_over++;
            if (latency > latency_over_max)
              latency_over_max = latency;
            if (latency_over <= 5)
              $display("latency: descriptor %0d of tag %0d left %0d cycles after its section header's beat (cycle %0d)",
                       i, f.tag, latency, got_first[i]);
          end
        end
      end

      if (!chosen.dropped) begin
        out_frame o;
        bit [127:0] eof;
        o = new();
        o.data = f.data;
        eof = got_records[got_records.size() - 1];
        o.tuser = chosen.tuser;
        o.tuser[9] = eof[117];
        o.tuser[10] = eof[116];
        o.tuser[8] = eof[118];
        o.tuser[11] = eof[114];
        o.eof_cyc = cyc;
        out_expected.push_back(o);
      end
      recent.push_back(f);
      recent_cyc.push_back(cyc);
      if (recent.size() > 8) begin
        void'(recent.pop_front());
        void'(recent_cyc.pop_front());
      end
      frame_records = got_records;
      got_records.delete();
      got_first.delete();
    endfunction

    // a core reset loses every frame in flight
    function void core_flush();
      foreach (in_frames[i])
        model.lose_frame(in_frames[i]);
      foreach (recent[i])
        if (recent_cyc[i] + 64 > core_fall_cyc)
          model.lose_frame(recent[i]);
      in_frames.delete();
      in_current = null;
      got_records.delete();
      got_first.delete();
      out_expected.delete();
      out_beat = 0;
      desc_wait = 0;
      out_wait = 0;
      model.core_reset();
      in_discard = 1;
      enable_state = ENABLE_OFF;
      enable_since = cyc;
    endfunction

    function bit traffic_quiet();
      return tx_idle() && in_frames.size() == 0 && in_current == null && out_expected.size() == 0
             && got_records.size() == 0 && cyc > last_activity + 40 && s_axis_tvalid !== 1'b1;
    endfunction

    // wait for every frame to leave
    task drain(int limit = 200000);
      longint start;
      start = cyc;
      while (!traffic_quiet()) begin
        @(posedge clk);
        if (cyc > start + limit) begin
          fail($sformatf("traffic did not drain: %0d frames queued, %0d awaiting records, %0d awaiting output",
                         tx_queue.size() + (tx_current != null), in_frames.size(), out_expected.size()));
          return;
        end
      end
    endtask

    task cfg_transfer(input bit write, input bit [7:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit error_flag, output int status,
                              input bit check = 1, input bit at_edge = 0);
      bit [31:0] expected;
      bit [31:0] care;
      bit [31:0] alt_value;
      bit alt;
      bit [127:0] mem_addr;
      bit [127:0] staging;
      bit [127:0] staging_known;
      longint req_cyc;
      longint ack_cyc;
      bit may_error;
      bit must_error;
      int waited;

      if (!at_edge)
        @(posedge cfg_clk);
      while (!at_edge && (cfg_rst_n !== 1'b1 || cfg_high_edges < 2))
        @(posedge cfg_clk);
      model.expect_read(addr, traffic_quiet(), expected, care, alt_value, alt);
      mem_addr = model.item_value[ITEM_MEM_ADDR];
      staging = model.item_value[ITEM_STAGING];
      staging_known = model.item_known[ITEM_STAGING];
      if (model.item_alt[ITEM_STAGING])
        staging_known = 0;
      if (write && addr == REG_CONTROL) begin
        enable_state = ENABLE_CHANGING;
        enable_since = cyc;
      end
      if (write && check && addr == REG_MEM_CMD && wdata == 2)
        model.request_write(mem_addr, staging, cyc);
      cfg_req <= 1;
      cfg_write <= write;
      cfg_addr <= addr;
      cfg_wdata <= wdata;
      cfg_outstanding <= 1;
      req_cyc = cyc;
      waited = 0;
      status = XFER_DONE;
      forever begin
        @(posedge cfg_clk);
        if (cfg_rst_n !== 1'b1) begin
          cfg_req <= 0;
          cfg_outstanding <= 0;
          status = XFER_ABORTED;
          if (write && check)
            model.apply_write(addr, wdata, mem_addr, staging, staging_known, NEVER, 0);
          rdata = 0;
          error_flag = 0;
          return;
        end
        if (cfg_ack === 1'b1)
          break;
        waited++;
        if (waited > 4000) begin
          fail($sformatf("register port: no cfg_ack for %s of 0x%02h", write ? "write" : "read", addr));
          cfg_req <= 0;
          cfg_outstanding <= 0;
          status = XFER_TIMEOUT;
          rdata = 0;
          error_flag = 0;
          return;
        end
      end
      rdata = cfg_rdata;
      error_flag = cfg_error;
      ack_cyc = cyc;
      cfg_req <= 0;
      cfg_outstanding <= 0;
      cfg_transfers++;
      if (!check)
        return;

      // a request raised before the core's reset ends, or overlapped by a
      // core reset, may be answered with cfg_error; one raised and answered
      // while the pin stays low must be
      may_error = core_low_last + 2 >= req_cyc;
      must_error = core_high_last + 12 < req_cyc && rst_n !== 1'b1;
      if (!model.mapped(addr)) begin
        if (error_flag !== 1'b1)
          fail($sformatf("no cfg_error for unmapped address 0x%02h", addr));
        if (rdata !== 0)
          fail($sformatf("read of unmapped address 0x%02h returned %h", addr, rdata));
        return;
      end
      if (error_flag === 1'b1) begin
        if (!may_error)
          fail($sformatf("cfg_error for %s of 0x%02h", write ? "write" : "read", addr));
        if (rdata !== 0)
          fail($sformatf("read of 0x%02h with cfg_error returned %h", addr, rdata));
        if (write)
          model.apply_write(addr, wdata, mem_addr, staging, staging_known, ack_cyc, 0);
      end else begin
        if (must_error)
          fail($sformatf("no cfg_error for 0x%02h while the core is in reset", addr));
        if (!write) begin
          if (((rdata ^ expected) & care) != 0 && !(alt && rdata == alt_value))
            fail($sformatf("read of 0x%02h returned %h, expected %h (care %h)%s", addr, rdata, expected, care,
                           alt ? $sformatf(" or %h", alt_value) : ""));
        end else begin
          model.apply_write(addr, wdata, mem_addr, staging, staging_known, ack_cyc,
                            !may_error || (addr == REG_MEM_CMD && wdata == 2));
        end
      end
      if (write && addr == REG_CONTROL && !may_error) begin
        enable_state = wdata[0] ? ENABLE_ON : ENABLE_OFF;
        enable_since = cyc;
      end
    endtask

    task cfg_access(input bit write, input bit [7:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit error_flag, output int status,
                              input bit check = 1, input bit at_edge = 0);
      cfg_request_t request;
      int id;
      request.write = write;
      request.addr = addr;
      request.data = wdata;
      request.check = check;
      request.at_edge = at_edge;
      cfg_issued++;
      id = cfg_issued;
      cfg_requests.push_back(request);
      wait (cfg_completed >= id);
      rdata = cfg_result_data[id];
      error_flag = cfg_result_error[id];
      status = cfg_result_status[id];
      cfg_result_data.delete(id);
      cfg_result_error.delete(id);
      cfg_result_status.delete(id);
    endtask

    task reg_write(bit [7:0] addr, bit [31:0] data);
      bit [31:0] rdata;
      bit error_flag;
      int status;
      cfg_access(1, addr, data, rdata, error_flag, status);
    endtask

    task reg_read(bit [7:0] addr, output bit [31:0] data);
      bit error_flag;
      int status;
      cfg_access(0, addr, 0, data, error_flag, status);
    endtask

    task reg_check(bit [7:0] addr);
      bit [31:0] data;
      reg_read(addr, data);
    endtask

    // indirect access
    task mem_write(int memory, int line, bit [127:0] value);
      reg_write(REG_MEM_ADDR, {13'b0, 3'(memory), 7'b0, 9'(line)});
      reg_write(8'h11, value[31:0]);
      reg_write(8'h12, value[63:32]);
      if (memory >= MEM_PROGRAM) begin
        reg_write(8'h13, value[95:64]);
        reg_write(8'h14, value[127:96]);
      end
      reg_write(REG_MEM_CMD, 2);
    endtask

    task mem_read(int memory, int line, output bit [127:0] value, input bit check = 1);
      bit [31:0] word;
      bit [127:0] mask;
      int id;
      string why;
      value = 0;
      reg_write(REG_MEM_ADDR, {13'b0, 3'(memory), 7'b0, 9'(line)});
      reg_write(REG_MEM_CMD, 1);
      for (int w = 0; w < (memory >= MEM_PROGRAM ? 4 : 2); w++) begin
        reg_read(8'(8'h11 + w), word);
        value[32 * w +: 32] = word;
      end
      if (!check)
        return;
      mask = memory >= MEM_PROGRAM ? ALL : {64'b0, 64'hFFFF_FFFF_FFFF_FFFF};
      id = model.memory_item({13'b0, 3'(memory), 7'b0, 9'(line)});
      if (!model.check_line(id, value, mask, why))
        fail($sformatf("memory %0d line 0x%03h read %032h, %s", memory, line, value, why));
    endtask

    task mem_check(int memory, int line);
      bit [127:0] value;
      mem_read(memory, line, value);
    endtask

    task core_reset_pulse(int cycles);
      @(posedge clk);
      rst_n <= 0;
      repeat (cycles) @(posedge clk);
      rst_n <= 1;
      repeat (2) @(posedge clk);
    endtask

    task cfg_reset_pulse(int cycles);
      @(posedge cfg_clk);
      cfg_rst_n <= 0;
      repeat (cycles) @(posedge cfg_clk);
      cfg_rst_n <= 1;
      repeat (2) @(posedge cfg_clk);
    endtask

    // both pins low together, as at power-up
    task power_up();
      rst_n = 0;
      cfg_rst_n = 0;
      repeat (10) @(posedge cfg_clk);
      @(posedge clk);
      rst_n <= 1;
      @(posedge cfg_clk);
      cfg_rst_n <= 1;
      repeat (3) @(posedge cfg_clk);
      repeat (3) @(posedge clk);
    endtask

    task write_config_registers();
      reg_write(REG_TPID, TPID_RESET);
      reg_write(REG_ETHERTYPE, ETHERTYPE_RESET);
      reg_write(REG_HASH_SEED, gen.hash_seed);
      reg_write(REG_DEFAULT, {16'b0, 8'd0, 8'(PROG_DEFAULT)});
    endtask

    task install_flow(flow_def f, bit with_context = 1);
      int index;
      index = gen.index_of(f);
      mem_write(MEM_FLOW_TABLE, index, 128'(flow_entry(1, f.roe, f.vlan, f.flow, 8'(f.program_index), f.queue)));
      if (with_context)
        mem_write(MEM_FLOW_CONTEXT, index, 128'(context_entry(0, 0, rng.next())));
    endtask

    // full clear of the flow table, as software does before enabling
    task clear_flow_table();
      reg_write(8'h11, 0);
      reg_write(8'h12, 0);
      for (int line = 0; line < 512; line++) begin
        reg_write(REG_MEM_ADDR, {13'b0, 3'(MEM_FLOW_TABLE), 7'b0, 9'(line)});
        reg_write(REG_MEM_CMD, 2);
      end
    endtask

    task configure(bit full_clear);
      gen.define_programs();
      gen.define_flows();
      gen.hash_seed = gen.pick_seed(32'h1234_5678 + 32'(seed));
      write_config_registers();
      foreach (gen.program_lines[line])
        mem_write(MEM_PROGRAM, line, gen.program_lines[line]);
      if (full_clear) begin
        clear_flow_table();
      end else begin
        foreach (gen.miss_flows[i])
          mem_write(MEM_FLOW_TABLE, gen.index_of(gen.miss_flows[i]), 0);
      end
      foreach (gen.flows[i])
        install_flow(gen.flows[i]);
      reg_write(REG_CONTROL, 1);
    endtask

    task wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task wait_sent(int limit = 100000);
      longint start;
      start = cyc;
      while (!tx_idle() && cyc < start + limit)
        @(posedge clk);
      if (!tx_idle())
        fail("ingress did not take the queued frames");
    endtask

    task case_begin();
      case_errors = error_count;
      latency_report();
    endtask

    // descriptors over the 14-cycle bound, one error for each case
    function void latency_report();
      if (latency_over > 0)
        fail($sformatf("%0d descriptors left more than 14 cycles after their section header's beat, at most %0d",
                       latency_over, latency_over_max));
      latency_over = 0;
      latency_over_max = 0;
    endfunction

    task case_end(string name);
      latency_report();
      if (error_count == case_errors)
        $display("CASE %s pass", name);
      else
        $display("CASE %s fail", name);
    endtask

    task review_end(string name);
      latency_report();
      if (error_count == case_errors)
        $display("REVIEW %s pass", name);
      else
        $display("REVIEW %s fail", name);
    endtask

    // quiet-time checks of the counters
    task check_counters();
      drain();
      wait_cycles(20);
      reg_check(REG_FRAMES);
      reg_check(REG_DROPPED);
      reg_check(REG_DESCRIPTORS);
      reg_check(REG_MISSES);
      reg_check(REG_ERRORS);
    endtask

    task check_reset_values();
      reg_check(REG_ID);
      reg_check(REG_CONTROL);
      reg_check(REG_TPID);
      reg_check(REG_ETHERTYPE);
      reg_check(REG_HASH_SEED);
      reg_check(REG_DEFAULT);
      reg_check(REG_FRAMES);
      reg_check(REG_DROPPED);
      reg_check(REG_DESCRIPTORS);
      reg_check(REG_MISSES);
      reg_check(REG_ERRORS);
      reg_check(REG_MEM_ADDR);
      for (int w = 0; w < 4; w++)
        reg_check(8'(8'h11 + w));
      reg_check(REG_MEM_CMD);
    endtask

    task test_workload();
      flow_def uplane[$];
      flow_def cplane[$];
      int u_count;
      int c_count;
      int tag_count[3];
      int header_max;
      longint start_cyc;
      longint end_cyc;
      int start_frames;
      int end_frames;
      real gbps;

      configure(0);
      latency_check = 1;
      uplane.push_back(gen.flow_named("u8 untagged"));
      uplane.push_back(gen.flow_named("u8 vlan 5"));
      uplane.push_back(gen.flow_named("u8 vlan 100"));
      cplane.push_back(gen.flow_named("c1 untagged"));
      cplane.push_back(gen.flow_named("c1 vlan 5"));
      cplane.push_back(gen.flow_named("c1 vlan 100"));
      header_max = 0;

      // mix: u-plane one section of one PRB or two empty sections; c-plane
      // one to four sections, some with one extension; at most seven headers
      for (int n = 0; n < 1200; n++) begin
        bytes_t body;
        bytes_t b;
        flow_def f;
        int tags;
        int kind;
        int headers;
        kind = rng.range(0, 99);
        if (kind < 50) begin
          f = uplane[rng.range(0, 2)];
          tags = f.vlan == 0 ? rng.range(0, 2) : rng.range(1, 2);
          body = uplane_app(rng);
          if (kind < 35) begin
            append(body, uplane_section(rng, rng.range(0, 4095), 1, 4, 25));
            headers = 3 + tags + 1;
          end else begin
            append(body, uplane_section(rng, rng.range(0, 4095), 0, 4, 25));
            append(body, uplane_section(rng, rng.range(0, 4095), 0, 4, 25));
            headers = 3 + tags + 2;
          end
          u_count++;
        end else begin
          int sections;
          int limit;
          bit extension;
          f = cplane[rng.range(0, 2)];
          tags = f.vlan == 0 ? rng.range(0, 2) : rng.range(1, 2);
          extension = kind >= 85;
          limit = 4 - tags - extension;
          if ((34 - 4 * tags - 4 * extension) / 8 < limit)
            limit = (34 - 4 * tags - 4 * extension) / 8;
          sections = rng.range(1, limit);
          body = cplane_app(rng, sections);
          for (int s = 0; s < sections; s++) begin
            append(body, cplane_section(rng, rng.range(0, 4095), extension && s == 0));
            if (extension && s == 0)
              append(body, cplane_extension(rng, 0, 1));
          end
          headers = 3 + tags + sections + extension;
          c_count++;
        end
        b = gen.frame_of_body(f, body, tags, 64);
        if (b.size() != 64 || headers > 7)
          fail($sformatf("bench: workload frame of %0d bytes and %0d headers", b.size(), headers));
        if (headers > header_max)
          header_max = headers;
        tag_count[tags]++;
        send(b);
      end
      $display("workload mix: %0d u-plane, %0d c-plane; %0d untagged, %0d one tag, %0d two tags; at most %0d headers",
               u_count, c_count, tag_count[0], tag_count[1], tag_count[2], header_max);

      // rate over the steady part
      wait (frames_in >= 100);
      start_cyc = cyc;
      start_frames = frames_in;
      wait (frames_in >= 1100);
      end_cyc = cyc;
      end_frames = frames_in;
      gbps = real'(end_frames - start_frames) * 84.0 * 8.0 / (real'(end_cyc - start_cyc) * clk_period);
      $display("FIGURE gbps_64b %0.2f", gbps);
      $display("FIGURE traffic_start_ns %0.0f", real'(start_cyc) * clk_period);
      $display("FIGURE traffic_end_ns %0.0f", real'(end_cyc) * clk_period);
      $display("workload: %0d frames in %0d cycles, %0.2f cycles a frame", end_frames - start_frames,
               end_cyc - start_cyc, real'(end_cyc - start_cyc) / real'(end_frames - start_frames));
      if (gbps < 10.0)
        fail($sformatf("line rate %0.2f Gb/s at 64-byte frames is below 10.0", gbps));
      drain();
      $display("workload: descriptor latency at most %0d cycles over %0d descriptors", latency_max, latency_count);
      check_counters();
    endtask

    // Directed check of the walker's byte need. The section header (bytes 43
    // to 46) and the last byte that its program reads (byte 47) come in beat
    // 2, held until the flow result is in; beat 3 comes 1 to 31 cycles later.
    // Rule (Latency and throughput): latency is the fixed part plus the walker's backlog, at most 14, so it cannot depend on a later beat.
    task need_case();
      flow_def f;
      bit [127:0] line0;
      bit [127:0] line1;
      int later[4];
      int fixed;
      case_begin();
      need_program(line0, line1);
      mem_write(MEM_PROGRAM, PROG_NEED, line0);
      mem_write(MEM_PROGRAM, PROG_NEED + 1, line1);
      f = extra_flow("need", 0, 16'h5100, PROG_NEED, 40, PLANE_U, 4, 0);
      install_flow(f);
      later = '{0, 30, 3, 12};
      fixed = -1;
      foreach (later[round]) begin
        bytes_t body;
        bytes_t b;
        drain();
        wait_cycles(40);
        put_random(body, rng, 21);
        append(body, uplane_section(rng, round, 0, 4, 0));
        b = gen.frame_of_body(f, body, 0, 64);
        if (b.size() != 64)
          fail($sformatf("bench: need frame of %0d bytes", b.size()));
        send(b, 0, 0, 0, "need");
        tx_queue[tx_queue.size() - 1].beat_wait = '{0, 0, 30, later[round]};
        drain();
        if (frame_latency.size() != 1 || frame_latency[0] < 0) begin
          fail($sformatf("bench: %0d descriptors measured in the need frame", frame_latency.size()));
          continue;
        end
        $display("latency need: descriptor %0d cycles after the beat that completes its header, next beat %0d cycles later",
                 frame_latency[0], later[round] + 1);
        if (fixed < 0)
          fixed = frame_latency[0];
        if (frame_latency[0] > 14)
          fail($sformatf("section whose header and last read byte are in beat 2: descriptor %0d cycles after that beat, above 14",
                         frame_latency[0]));
        else if (frame_latency[0] != fixed)
          fail($sformatf("section whose header and last read byte are in beat 2: descriptor %0d cycles after that beat with the next beat %0d cycles later, %0d with it next",
                         frame_latency[0], later[round] + 1, fixed));
      end
      $display("latency need: fixed part %0d cycles with the walker waiting for the beat (specification: six)", fixed);
      case_end("section reading up to the last byte of its beat");
    endtask

    // Directed check of the lead between frames after sections that the
    // extractor takes one a cycle, none refused. 64-byte frames of two to
    // four one-pass sections, at most 8 headers, offered at 10 Gb/s or back
    // to back.
    // Rule (Latency and throughput): a frame takes max(B, H) walker cycles, so 64-byte frames of max(B, H) <= 8.26 run at 10 Gb/s.
    task sections_rate_case(bit paced);
      bytes_t frames[$];
      string names[$];
      real gbps;
      case_begin();
      for (int n = 0; n < 300; n++) begin
        bytes_t body;
        flow_def f;
        int sections;
        int tags;
        int kind;
        kind = rng.range(0, 2);
        tags = 0;
        if (kind == 0) begin
          f = gen.flow_named("c1 untagged");
          sections = rng.range(2, 4);
          body = cplane_app(rng, sections);
          for (int s = 0; s < sections; s++)
            append(body, cplane_section(rng, rng.range(0, 4095), 0));
        end else if (kind == 1) begin
          f = gen.flow_named("u8 untagged");
          sections = rng.range(2, 4);
          body = uplane_app(rng);
          for (int s = 0; s < sections; s++)
            append(body, uplane_section(rng, rng.range(0, 4095), 0, 4, 25));
        end else begin
          f = gen.flow_named("c1 vlan 5");
          tags = 1;
          sections = rng.range(2, 3);
          body = cplane_app(rng, sections);
          for (int s = 0; s < sections; s++)
            append(body, cplane_section(rng, rng.range(0, 4095), 0));
        end
        frames.push_back(gen.frame_of_body(f, body, tags, 64));
        names.push_back("sections");
        if (frames[n].size() != 64 || 3 + tags + sections > 8)
          fail($sformatf("bench: sections frame of %0d bytes and %0d headers", frames[n].size(), 3 + tags + sections));
      end
      if (paced) begin
        paced_stream(frames, names, 50, "latency sections", gbps);
      end else begin
        longint span;
        log_first.delete();
        log_last.delete();
        ingress_log = 1;
        foreach (frames[n])
          send(frames[n], 0, 0, 0, names[n]);
        wait_sent();
        drain();
        ingress_log = 0;
        if (log_first.size() != frames.size() || log_last.size() != frames.size()) begin
          fail($sformatf("bench: %0d frame starts and %0d frame ends logged of %0d", log_first.size(),
                         log_last.size(), frames.size()));
          return;
        end
        span = log_last[frames.size() - 1] - log_first[50] + 1;
        gbps = real'(frames.size() - 50) * 84.0 * 8.0 / (real'(span) * clk_period);
        $display("latency sections back to back: %0.2f cycles a frame", real'(span) / real'(frames.size() - 50));
      end
      $display("latency sections: %0.2f Gb/s, bound 10.00", gbps);
      if (gbps < 10.0)
        fail($sformatf("64-byte frames of two to four one-pass sections carried at %0.2f Gb/s, below 10.00", gbps));
      case_end(paced ? "64-byte frames of one-pass sections offered at the line rate"
                     : "64-byte frames of one-pass sections offered back to back");
    endtask

    // Directed check of the third beat's lead between frames. A frame of the
    // need case's 4-byte sections is followed at once by a 64-byte frame with
    // one tag whose three sections, each taking the extractor's second cycle,
    // all end in the third beat, so that their descriptors wait for the
    // walker's last steps on the first frame. Three sections are used because
    // a fourth is the T4 miss of the review run.
    // Rule (Latency and throughput): a later frame's third beat is taken when at most three minimum advances are left in the message, so its descriptors stay within 14 cycles.
    task lead_case();
      flow_def need;
      flow_def wide;
      bit [127:0] line0;
      bit [127:0] line1;
      int worst;
      case_begin();
      uplane_wide_program(8, 25, line0, line1);
      mem_write(MEM_PROGRAM, PROG_U8F, line0);
      mem_write(MEM_PROGRAM, PROG_U8F + 1, line1);
      need = extra_flow("lead need", 0, 16'h5200, PROG_NEED, 41, PLANE_U, 4, 0);
      install_flow(need);
      wide = extra_flow("lead wide", 6, 16'h5210, PROG_U8F, 42, PLANE_U, 4, 25);
      install_flow(wide);
      worst = 0;
      for (int sections = 16; sections < 28; sections++) begin
        bytes_t body;
        bytes_t first;
        bytes_t second;
        drain();
        wait_cycles(40);
        put_random(body, rng, 21);
        for (int s = 0; s < sections; s++)
          append(body, uplane_section(rng, s, 0, 4, 0));
        first = gen.frame_of_body(need, body, 0, 64);
        body = uplane_app(rng);
        for (int s = 0; s < 3; s++)
          append(body, uplane_section(rng, s, 0, 4, 25));
        second = gen.frame_of_body(wide, body, 1, 64);
        send(first, 0, 0, 0, "lead");
        send(second, 0, 0, 0, "lead");
        drain();
        if (frame_latency.size() != 3) begin
          fail($sformatf("bench: %0d descriptors measured in the frame after the lead", frame_latency.size()));
          continue;
        end
        foreach (frame_latency[i]) begin
          if (frame_latency[i] > worst)
            worst = frame_latency[i];
          if (frame_latency[i] > 14)
            fail($sformatf("frame after %0d sections: descriptor %0d left %0d cycles after its third beat, above 14",
                           sections, i, frame_latency[i]));
        end
      end
      $display("latency lead: at most %0d cycles in the frame after the lead", worst);
      case_end("third beat of the next frame behind 4-byte sections");
    endtask

    // Directed check of the next frame's third beat while the walker waits at
    // the last message's application header. Each 64-byte frame holds an
    // unkeyed message and a one-section message whose key lies in the fourth
    // beat, so that lookup ends after the next frame's first two beats are
    // taken. H is five: the Ethernet header, two common headers, the
    // application header and the section.
    // Rule (Latency and throughput): the next frame's third beat is taken when at most three minimum advances are left in the last message, counted from its application header or, for a keyed eCPRI message, from its common header, so 64-byte frames of max(B, H) <= 8.26 run at 10 Gb/s.
    task closing_rate_case();
      bytes_t frames[$];
      flow_def f;
      case_begin();
      f = gen.flow_named("u8 untagged");
      for (int n = 0; n < 120; n++) begin
        bytes_t b;
        bytes_t body;
        b = ethernet(rng, 0, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
        append_unkeyed(b, 1, 5, 24 + 4 * (n % 2));
        body = uplane_app(rng);
        append(body, uplane_section(rng, rng.range(0, 4095), 0, 4, 25));
        append_message(b, 0, 0, f, body);
        pad_to(b, rng, 64);
        frames.push_back(b);
      end
      line_rate_case(frames, "latency key in the fourth beat");
      case_end("64-byte frames whose last message has its key in the fourth beat at 10 Gb/s");
    endtask

    // Directed check of the next frame's third beat behind concatenated
    // messages. A 64-byte frame of three one-section messages is followed at
    // once by a frame with one or two tags whose third beat completes four
    // section headers. The first two messages have C set, so that beat waits
    // for the last message although each of them is within three minimum
    // advances of its end at its application header.
    // Rule (Latency and throughput): a later frame's third beat is taken when at most three minimum advances are left in the last message, so its descriptors stay within 14 cycles.
    task concatenated_lead_case();
      flow_def f;
      int worst;
      case_begin();
      f = gen.flow_named("u8 untagged");
      worst = 0;
      for (int n = 0; n < 6; n++) begin
        bytes_t first;
        bytes_t body;
        int tags;
        string tagging;
        tags = 1 + n % 2;
        tagging = tags == 1 ? "one tag" : "two tags";
        drain();
        wait_cycles(40);
        first = ethernet(rng, 0, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
        for (int m = 0; m < 3; m++) begin
          body = uplane_app(rng);
          append(body, uplane_section(rng, m, 0, 4, 25));
          append_message(first, m < 2, 0, f, body);
        end
        pad_to(first, rng, 64);
        if (first.size() != 64)
          fail($sformatf("bench: frame of three messages of %0d bytes", first.size()));
        body = uplane_app(rng);
        for (int s = 0; s < 4; s++)
          append(body, uplane_section(rng, s, 0, 4, 25));
        send(first, 0, 0, 0, "concatenated lead");
        send(gen.frame_of_body(f, body, tags, 64), 0, 0, 0, "concatenated lead");
        drain();
        if (frame_latency.size() != 4) begin
          fail($sformatf("bench: %0d descriptors measured in the frame after the three messages", frame_latency.size()));
          continue;
        end
        foreach (frame_latency[i]) begin
          if (frame_latency[i] > worst)
            worst = frame_latency[i];
          if (frame_latency[i] > 14)
            fail($sformatf("frame with %s behind three messages: descriptor %0d left %0d cycles after its beat, above 14",
                           tagging, i, frame_latency[i]));
        end
      end
      $display("latency concatenated lead: at most %0d cycles in the frame after the three messages", worst);
      case_end("third beat of the next frame behind concatenated one-section messages");
    endtask

    // Frame of the waiting walker checks. The second message's common header
    // starts two bytes before the end of a beat past the frame's first four,
    // so the walker waits for the next beat, which also holds the key. The
    // message's first section has a 2-byte payload and seven empty sections
    // follow, so the beat after the key's holds four section headers that the
    // walker steps only after the lookup, the first section and its payload
    // skip.
    function bytes_t waiting_walker_frame(flow_def f, flow_def skip, int sections);
      bytes_t b;
      bytes_t body;
      b = ethernet(rng, 0, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
      body = uplane_app(rng);
      for (int s = 0; s < sections; s++)
        append(body, uplane_section(rng, s, 0, 4, 25));
      append_message(b, 1, 0, f, body);
      if (b.size() % 16 != 14)
        fail($sformatf("bench: second common header at byte %0d of its beat", b.size() % 16));
      body = uplane_app(rng);
      append(body, uplane_section(rng, 0, 1, 4, 2));
      for (int s = 1; s < 8; s++)
        append(body, uplane_section(rng, s, 0, 4, 2));
      append_message(b, 0, 0, skip, body);
      return b;
    endfunction

    // Directed check of the beats that a waiting walker gets, with the frames
    // above.
    // Rule (Latency and throughput): past a message's end a beat is taken while the bytes ahead are at most 6, and a walker that waits for bytes gets one beat at a time, when no beat is on its way, so the descriptors stay within 14 cycles.
    task waiting_walker_case();
      bit [127:0] line0;
      bit [127:0] line1;
      flow_def f;
      flow_def skip;
      int worst;
      case_begin();
      uplane_program(4, 2, 1, line0, line1);
      mem_write(MEM_PROGRAM, PROG_SHORT_SKIP, line0);
      mem_write(MEM_PROGRAM, PROG_SHORT_SKIP + 1, line1);
      skip = extra_flow("short skip", 0, 16'h5300, PROG_SHORT_SKIP, 46, PLANE_U, 4, 2);
      install_flow(skip);
      f = gen.flow_named("u8 untagged");
      worst = 0;
      for (int sections = 13; sections <= 25; sections += 4) begin
        drain();
        wait_cycles(40);
        send(waiting_walker_frame(f, skip, sections), 0, 0, 0, "waiting walker");
        drain();
        if (frame_latency.size() != sections + 8) begin
          fail($sformatf("bench: %0d descriptors measured in the waiting walker frame", frame_latency.size()));
          continue;
        end
        foreach (frame_latency[i]) begin
          if (frame_latency[i] > worst)
            worst = frame_latency[i];
          if (frame_latency[i] > 14)
            fail($sformatf("second message after %0d sections: descriptor %0d left %0d cycles after its beat, above 14",
                           sections, i, frame_latency[i]));
        end
      end
      $display("latency waiting walker: at most %0d cycles", worst);
      case_end("one beat at a time to a walker waiting at a common header");
    endtask

    // Directed check of the beats that a waiting walker gets when the source
    // offers the key's beat late. The frames are those of the waiting walker
    // check, and the beat that holds the second message's key is offered some
    // cycles after the beat before it, so that it never waits at the pins and
    // its key is looked up only once it is taken. The beat with the four
    // section headers is offered right behind it.
    // Rule (Latency and throughput): a walker that waits for bytes gets one beat at a time, when no beat is on its way, so the descriptors stay within 14 cycles.
    task late_key_beat_case();
      bit [127:0] line0;
      bit [127:0] line1;
      flow_def f;
      flow_def skip;
      int waits[3];
      int worst;
      case_begin();
      uplane_program(4, 2, 1, line0, line1);
      mem_write(MEM_PROGRAM, PROG_SHORT_SKIP, line0);
      mem_write(MEM_PROGRAM, PROG_SHORT_SKIP + 1, line1);
      skip = extra_flow("late key skip", 0, 16'h5310, PROG_SHORT_SKIP, 47, PLANE_U, 4, 2);
      install_flow(skip);
      f = gen.flow_named("u8 untagged");
      waits = '{4, 12, 20};
      worst = 0;
      for (int sections = 13; sections <= 25; sections += 4) begin
        foreach (waits[w]) begin
          int key_beat;
          drain();
          wait_cycles(40);
          send(waiting_walker_frame(f, skip, sections), 0, 0, 0, "late key beat");
          // the second common header starts at byte 26 + 4 * sections
          key_beat = (26 + 4 * sections) / 16 + 1;
          for (int k = 0; k <= key_beat; k++)
            tx_queue[tx_queue.size() - 1].beat_wait.push_back(k == key_beat ? waits[w] : 0);
          drain();
          if (frame_latency.size() != sections + 8) begin
            fail($sformatf("bench: %0d descriptors measured in the late key beat frame", frame_latency.size()));
            continue;
          end
          foreach (frame_latency[i]) begin
            if (frame_latency[i] > worst)
              worst = frame_latency[i];
            if (frame_latency[i] > 14)
              fail($sformatf("key beat %0d cycles late after %0d sections: descriptor %0d left %0d cycles after its beat, above 14",
                             waits[w], sections, i, frame_latency[i]));
          end
        end
      end
      $display("latency late key beat: at most %0d cycles", worst);
      case_end("one beat at a time to a walker waiting for a late key beat");
    endtask

    // Directed check at the pins of the beats that a waiting walker gets,
    // with the frames of the waiting walker check. The key's beat is offered
    // at once or some cycles late, and the beat after it right behind it.
    // Until the walker has the key's beat, 18 bytes are ahead of its offset,
    // so only the waiting walker's rule can take a beat. A beat taken at
    // cycle t reaches the walker's window at t + 2, through the ingress and
    // entry registers, and a beat is decided a cycle before its handshake,
    // so the next beat comes at t + 3 at the earliest.
    // Rule (Latency and throughput): a walker that waits for bytes gets one beat at a time, when no beat is on its way.
    task waiting_walker_beats_case();
      bit [127:0] line0;
      bit [127:0] line1;
      flow_def f;
      flow_def skip;
      int waits[3];
      int closest;
      case_begin();
      uplane_program(4, 2, 1, line0, line1);
      mem_write(MEM_PROGRAM, PROG_SHORT_SKIP, line0);
      mem_write(MEM_PROGRAM, PROG_SHORT_SKIP + 1, line1);
      skip = extra_flow("beats skip", 0, 16'h5320, PROG_SHORT_SKIP, 48, PLANE_U, 4, 2);
      install_flow(skip);
      f = gen.flow_named("u8 untagged");
      waits = '{0, 4, 12};
      closest = -1;
      for (int sections = 13; sections <= 25; sections += 4) begin
        foreach (waits[w]) begin
          thdr_frame taken;
          int key_beat;
          int gap;
          drain();
          wait_cycles(40);
          send(waiting_walker_frame(f, skip, sections), 0, 0, 0, "waiting walker beats");
          key_beat = (26 + 4 * sections) / 16 + 1;
          for (int k = 0; k <= key_beat; k++)
            tx_queue[tx_queue.size() - 1].beat_wait.push_back(k == key_beat ? waits[w] : 0);
          drain();
          taken = recent[recent.size() - 1];
          if (taken.beat_cyc.size() <= key_beat + 1) begin
            fail($sformatf("bench: %0d beats logged in the waiting walker beats frame", taken.beat_cyc.size()));
            continue;
          end
          gap = int'(taken.beat_cyc[key_beat + 1] - taken.beat_cyc[key_beat]);
          if (closest < 0 || gap < closest)
            closest = gap;
          if (gap < 3)
            fail($sformatf("key beat %0d cycles late after %0d sections: next beat taken %0d cycles after the key beat, which was still on its way",
                           waits[w], sections, gap));
        end
      end
      $display("latency waiting walker beats: next beat at least %0d cycles after the key beat (bound 3)", closest);
      case_end("no second beat to a waiting walker while its beat is on the way");
    endtask

    // Directed check of the next frame's second beat in the cycle in which
    // the walker's last beat reaches the bus. The first frame is 64 bytes of
    // one message of five to nine 4-byte sections, taken at once, so its last
    // beat reaches the bus while the walker is still at the message's common
    // or application header. The second frame's second beat holds its key and
    // its section header.
    // Rule (Latency and throughput): the next frame's second beat, which holds the frame's first key, waits at the pins until the walker is near its frame's end, so its descriptor stays within 14 cycles.
    task closing_beat_case();
      flow_def f;
      int worst;
      case_begin();
      f = gen.flow_named("u8 untagged");
      worst = 0;
      for (int tags = 0; tags < 2; tags++) begin
        for (int sections = 5; sections <= 9 - tags; sections++) begin
          bytes_t body;
          drain();
          wait_cycles(40);
          body = uplane_app(rng);
          for (int s = 0; s < sections; s++)
            append(body, uplane_section(rng, s, 0, 4, 25));
          send(gen.frame_of_body(f, body, tags, 64), 0, 0, 0, "closing beat");
          send(gen.latency_frame(4), 0, 0, 0, "closing beat");
          drain();
          if (frame_latency.size() != 1 || frame_latency[0] < 0) begin
            fail($sformatf("bench: %0d descriptors measured in the frame after the closing beat", frame_latency.size()));
            continue;
          end
          if (frame_latency[0] > worst)
            worst = frame_latency[0];
          if (frame_latency[0] > 14)
            fail($sformatf("frame after %0d sections with %0d tags: descriptor left %0d cycles after its second beat, above 14",
                           sections, tags, frame_latency[0]));
        end
      end
      $display("latency closing beat: at most %0d cycles in the frame after the closing beat", worst);
      case_end("second beat of the next frame while the last beat reaches the bus");
    endtask

    // Directed check of the next frame's fourth beat. The first frame is 64
    // bytes of five to nine 4-byte sections; the second fills 80 bytes with
    // 4-byte sections behind zero to two tags, with its key in the second
    // beat, or behind one to four empty unkeyed messages, which put its key
    // in the second or third beat. Only the second frame is measured.
    // Rule (Latency and throughput): the next frame's fourth beat is taken by the step estimate, at the walker's last minimum advance up to ten steps and at its frame end with eleven, and a fourth beat behind a key in the third beat waits two cycles after that key's lookup.
    task next_fourth_beat_case();
      flow_def f;
      int worst;
      case_begin();
      f = gen.flow_named("u8 untagged");
      worst = 0;
      for (int tags = 0; tags <= 2; tags++)
        for (int run = 0; run <= 4; run++)
          for (int ahead = 5; ahead <= 9; ahead += 2) begin
            drain();
            wait_cycles(40);
            send(sections_frame(f, ahead));
            if (run == 0)
              send(filled_frame(f, tags, 80));
            else
              send(late_key_frame(f, tags, run, 14 + 4 * tags + 4 * run, 1, 80));
            drain();
            foreach (frame_latency[i]) begin
              if (frame_latency[i] > worst)
                worst = frame_latency[i];
              if (frame_latency[i] > 14)
                fail($sformatf("next frame of %0d tags and %0d unkeyed messages behind %0d sections: descriptor %0d left %0d cycles after its beat, above 14",
                               tags, run, ahead, i, frame_latency[i]));
            end
          end
      $display("latency next fourth beat: at most %0d cycles in the frame behind", worst);
      case_end("fourth beat of the next frame by the step estimate");
    endtask

    // Directed check of the step estimate at the third beat. Each 64-byte
    // frame holds two keyed messages of one empty section, the second starting
    // in the third beat, and is offered at 10 Gb/s.
    // Rule (Latency and throughput): the step estimate counts a message that starts in a later beat by its byte position, so a frame of H at most 8 keeps its fourth beat at the walker's last minimum advance and the line rate.
    task concatenated_rate_case();
      bytes_t frames[$];
      flow_def f;
      case_begin();
      f = gen.flow_named("u8 untagged");
      for (int n = 0; n < 120; n++)
        frames.push_back(message_pair(f, f));
      line_rate_case(frames, "latency concatenated");
      case_end("64-byte frames of two concatenated messages at 10 Gb/s");
    endtask

    // Directed check of the fourth beat of a frame whose third beat holds a
    // key as its first message. The frame is lone and offered back to back: a
    // keyed message of one 4-byte section, then a keyed message whose key ends
    // in the third beat and whose sections fill 64 bytes. The hold after the
    // second beat's lookup frees the third and fourth beats together, so the
    // fourth comes in the cycle after the third.
    // Rule (Latency and throughput): the fourth beat waits behind a key in the third beat only where that key's message comes behind an unkeyed one there.
    task keyed_second_beat_case();
      flow_def f;
      int widest;
      case_begin();
      f = gen.flow_named("u8 untagged");
      widest = 0;
      for (int tags = 0; tags <= 1; tags++)
        for (int n = 0; n < 3; n++) begin
          bytes_t b;
          bytes_t body;
          thdr_frame taken;
          int gap;
          drain();
          wait_cycles(40);
          b = ethernet(rng, tags, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
          body = uplane_app(rng);
          append(body, uplane_section(rng, 0, 0, 4, f.bytes_per_prb));
          append_message(b, 1, 0, f, body);
          body = uplane_app(rng);
          while (b.size() + 8 + body.size() + 4 <= 64)
            append(body, uplane_section(rng, body.size(), 0, 4, f.bytes_per_prb));
          append_message(b, 0, 0, f, body);
          pad_to(b, rng, 64);
          send(b, 0, 0, 0, "keyed second beat");
          drain();
          taken = recent[recent.size() - 1];
          if (taken.beat_cyc.size() < 4) begin
            fail($sformatf("bench: %0d beats logged in the keyed second beat frame", taken.beat_cyc.size()));
            continue;
          end
          gap = int'(taken.beat_cyc[3] - taken.beat_cyc[2]);
          if (gap > widest)
            widest = gap;
          if (gap > 1)
            fail($sformatf("frame of %0d tags with keys in its second and third beats: fourth beat taken %0d cycles after the third, held for the third beat's key",
                           tags, gap));
        end
      $display("latency keyed second beat: fourth beat at most %0d cycles after the third (bound 1)", widest);
      case_end("no hold behind a third beat's key that is the beat's first message");
    endtask

    // Directed check of the next frame's second beat behind a concatenated
    // message. The first frame is 64 bytes, taken at once, of a message of
    // one to three 4-byte sections with C set and a last message whose 4-byte
    // sections fill the frame. At its application header the first message
    // is within four minimum advances of its end, but it is not the last
    // one. The second frame's second beat holds its key and its section
    // header.
    // Rule (Latency and throughput): the next frame's second beat waits at the pins until the walker is near its frame's end, which is counted in the last message, so its descriptor stays within 14 cycles.
    task concatenated_second_beat_case();
      flow_def f;
      int worst;
      case_begin();
      f = gen.flow_named("u8 untagged");
      worst = 0;
      for (int tags = 0; tags < 2; tags++) begin
        for (int first = 1; first <= 3; first++) begin
          bytes_t b;
          bytes_t body;
          int last;
          drain();
          wait_cycles(40);
          b = ethernet(rng, tags, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
          body = uplane_app(rng);
          for (int s = 0; s < first; s++)
            append(body, uplane_section(rng, s, 0, 4, 25));
          append_message(b, 1, 0, f, body);
          last = (64 - b.size() - 12) / 4;
          body = uplane_app(rng);
          for (int s = 0; s < last; s++)
            append(body, uplane_section(rng, s, 0, 4, 25));
          append_message(b, 0, 0, f, body);
          pad_to(b, rng, 64);
          send(b, 0, 0, 0, "concatenated second beat");
          send(gen.latency_frame(4), 0, 0, 0, "concatenated second beat");
          drain();
          if (frame_latency.size() != 1 || frame_latency[0] < 0) begin
            fail($sformatf("bench: %0d descriptors measured in the frame after the concatenated message",
                           frame_latency.size()));
            continue;
          end
          if (frame_latency[0] > worst)
            worst = frame_latency[0];
          if (frame_latency[0] > 14)
            fail($sformatf("frame with %0d tags after a %0d-section message with C set: descriptor left %0d cycles after its second beat, above 14",
                           tags, first, frame_latency[0]));
        end
      end
      $display("latency concatenated second beat: at most %0d cycles in the frame after the two messages", worst);
      case_end("second beat of the next frame behind a concatenated message");
    endtask

    // Directed check of a lookup dropped behind three queued results. With
    // desc_ready held low, the ten records of a first frame leave the
    // descriptor path nearly full, so the walker stops in the sections of the
    // first message of a 64-byte frame that ends in three unkeyed messages.
    // Their results wait in the flow unit, and the next frame's second beat,
    // which holds its key, waits at the pins and is looked up there as the
    // fourth queued result. A register write then drops that lookup. Each
    // round puts seven results through the flow unit's queue of four, so over
    // the two rounds the dropped lookup takes both an even and an odd place
    // in it.
    // Rule (Flow lookup): a dropped lookup's result leaves the queue unseen, and the beat's messages are looked up in full once it is taken, so every frame completes.
    task dropped_lookup_case();
      flow_def f;
      case_begin();
      f = gen.flow_named("u8 untagged");
      latency_check = 0;
      for (int round = 0; round < 2; round++) begin
        bytes_t b;
        bytes_t body;
        int errors_before;
        longint start;
        drain();
        wait_cycles(40);
        desc_hold = 1;
        send(sections_frame(f, 9), 0, 0, 0, "dropped lookup");
        b = ethernet(rng, 0, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
        body = uplane_app(rng);
        for (int s = 0; s < 5; s++)
          append(body, uplane_section(rng, s, 0, 4, 25));
        append_message(b, 1, 0, f, body);
        for (int m = 0; m < 3; m++)
          append_unkeyed(b, m < 2, 5, 0);
        pad_to(b, rng, 64);
        send(b, 0, 0, 0, "dropped lookup");
        send(gen.latency_frame(4), 0, 0, 0, "dropped lookup next");

        // drop the lookup while the second beat waits
        start = cyc;
        while (!(tx_current != null && tx_current.name == "dropped lookup next" && tx_beat == 1
                 && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b0) && cyc < start + 2000)
          @(posedge clk);
        if (cyc >= start + 2000)
          fail("bench: the next frame's second beat never waited at the pins");
        wait_cycles(20);
        reg_write(REG_DEFAULT, {16'b0, 8'd0, 8'(PROG_DEFAULT)});
        wait_cycles(20);
        desc_hold = 0;

        errors_before = error_count;
        drain(3000);
        if (error_count != errors_before) begin
          fail($sformatf("round %0d: frames stalled after a lookup dropped behind three queued results, core reset", round));
          core_reset_pulse(8);
          restore_after_core_reset();
          drain();
        end
      end
      latency_check = 1;
      case_end("lookup at the pins dropped behind three queued results");
    endtask

    // Directed check of a lookup at the pins against a register write. The
    // next frame's second beat holds only an unkeyed message, and its third
    // beat, which holds the first key at byte 26, waits at the pins behind a
    // frame of 24 sections. DEFAULT is rewritten with its own value once for
    // each pair, at an offset swept over 48 cycles from the first beat of the
    // frame ahead. The write crosses from cfg_clk, so only some offsets land
    // in the cycle in which the third beat is taken, and eight rounds start
    // the sweep at other phases of the two clocks. A write that lands while
    // the beat waits holds it for a cycle or more, and the count of such
    // frames is printed.
    // Rule (Flow lookup): a beat taken in the cycle of a register write keeps the lookup that went out at the pins, and a beat whose lookup was dropped is held until it goes out again, so the frame's sections stay within 14 cycles.
    task written_lookup_case();
      flow_def f;
      int waits[$];
      int worst;
      int shortest;
      int held;
      case_begin();
      f = gen.flow_named("u8 untagged");
      worst = 0;
      for (int round = 0; round < 8; round++)
        for (int delay = 0; delay < 48; delay++) begin
          thdr_frame taken;
          drain();
          wait_cycles(30 + round);
          send(sections_frame(f, 24), 0, 0, 0, "written lookup");
          send(late_key_frame(f, 0, 1, 26, 1, 80));
          wait_trigger("written lookup", 0);
          wait_cycles(delay);
          reg_write(REG_DEFAULT, {16'b0, 8'd0, 8'(PROG_DEFAULT)});
          drain();
          taken = recent[recent.size() - 1];
          if (taken.beat_cyc.size() < 3) begin
            fail($sformatf("bench: %0d beats logged in the frame behind the write", taken.beat_cyc.size()));
            continue;
          end
          waits.push_back(int'(taken.beat_cyc[2] - taken.beat_valid_cyc[2]));
          foreach (frame_latency[i]) begin
            if (frame_latency[i] > worst)
              worst = frame_latency[i];
            if (frame_latency[i] > 14)
              fail($sformatf("round %0d, DEFAULT written %0d cycles after the frame ahead: descriptor %0d left %0d cycles after its beat, above 14",
                             round, delay, i, frame_latency[i]));
          end
        end
      shortest = waits.size() > 0 ? waits.min()[0] : 0;
      held = 0;
      foreach (waits[i])
        if (waits[i] > shortest)
          held++;
      $display("latency written lookup: at most %0d cycles, third beat held past its shortest wait in %0d of %0d frames",
               worst, held, waits.size());
      if (held == 0)
        fail("bench: no DEFAULT write met the third beat while it waited at the pins");
      case_end("lookup at the pins and a register write in the cycle of the handshake");
    endtask

    // worst latency of the last frame's descriptors whose count starts at the
    // given beat, -1 where there is none
    function int beat_latency(int beat);
      int worst;
      worst = -1;
      foreach (frame_latency[i])
        if (frame_beat[i] == beat && frame_latency[i] > worst)
          worst = frame_latency[i];
      return worst;
    endfunction

    // Directed check of a lookup at the pins against a flow table write. The
    // frames are those of the written lookup check: the third beat of the
    // frame behind holds the first key and waits at the pins. The write
    // command of a line that no frame here reads is swept over the handshake
    // of that beat, with the address and data staged beforehand, so that the
    // access starts in the cycle of the handshake in some frames. A beat taken
    // there keeps its lookup, and a dropped one is looked up again before it
    // is taken, so its descriptors come no later than those of the same beat
    // offered late and looked up only once taken, which are measured first.
    // A lookup lost at the handshake goes out from the bus behind the dropped
    // one, a cycle later still.
    // Rule (Flow lookup): a beat taken in the cycle of a memory write keeps its lookup at the pins, which went out before the access.
    task kept_lookup_case();
      flow_def f;
      int line;
      int quiet;
      int taken_late;
      int shortest;
      int worst;
      int held;
      int frames;
      case_begin();
      f = gen.flow_named("u8 untagged");
      line = gen.index_of(gen.flow_named("miss u"));

      // the third beat waiting, and offered late enough to be taken at once
      quiet = -1;
      taken_late = -1;
      shortest = -1;
      for (int late = 0; late < 8; late++) begin
        thdr_frame taken;
        int waited;
        drain();
        wait_cycles(30);
        send(sections_frame(f, 24), 0, 0, 0, "kept lookup");
        send(late_key_frame(f, 0, 1, 26, 1, 80));
        tx_queue[tx_queue.size() - 1].beat_wait = '{0, 0, late};
        drain();
        taken = recent[recent.size() - 1];
        if (taken.beat_cyc.size() < 3 || beat_latency(2) < 0) begin
          fail("bench: no descriptor of the third beat measured in the frame behind");
          return;
        end
        waited = int'(taken.beat_cyc[2] - taken.beat_valid_cyc[2]);
        if (late == 0) begin
          quiet = beat_latency(2);
          shortest = waited;
        end
        if (waited == 0 && beat_latency(2) > taken_late)
          taken_late = beat_latency(2);
      end
      if (taken_late < 0 || shortest < 2) begin
        fail($sformatf("bench: third beat waited %0d cycles at the pins, %0s taken as offered", shortest,
                       taken_late < 0 ? "never" : "sometimes"));
        return;
      end

      reg_write(REG_MEM_ADDR, {13'b0, 3'(MEM_FLOW_TABLE), 7'b0, 9'(line)});
      reg_write(8'h11, 0);
      reg_write(8'h12, 0);
      worst = 0;
      held = 0;
      frames = 0;
      for (int round = 0; round < 8; round++)
        for (int delay = 16; delay < 26; delay++) begin
          thdr_frame taken;
          int latency;
          drain();
          wait_cycles(30 + round);
          send(sections_frame(f, 24), 0, 0, 0, "kept lookup");
          send(late_key_frame(f, 0, 1, 26, 1, 80));
          wait_trigger("kept lookup", 0);
          wait_cycles(delay);
          reg_write(REG_MEM_CMD, 2);
          drain();
          taken = recent[recent.size() - 1];
          latency = beat_latency(2);
          if (taken.beat_cyc.size() < 3 || latency < 0) begin
            fail("bench: no descriptor of the third beat measured in the frame behind the write");
            continue;
          end
          frames++;
          if (int'(taken.beat_cyc[2] - taken.beat_valid_cyc[2]) > shortest)
            held++;
          if (latency > worst)
            worst = latency;
          if (latency > taken_late)
            fail($sformatf("round %0d, table written %0d cycles after the frame ahead: third beat's descriptors %0d cycles after its handshake, later than the %0d of that beat looked up once taken",
                           round, delay, latency, taken_late));
        end
      $display("latency kept lookup: third beat's descriptors at most %0d cycles after its handshake (%0d without a write, %0d looked up once taken), held past its wait in %0d of %0d frames",
               worst, quiet, taken_late, held, frames);
      if (held == 0)
        fail("bench: no table write met the third beat while it waited at the pins");
      case_end("lookup at the pins and a flow table write in the cycle of the handshake");
    endtask

    // Directed check of the next frame's first beat. A lone frame of 64 to
    // 128 bytes is followed at once by a frame with its key in the second
    // beat, with s_axis_tvalid held, so the first frame's last beat is taken
    // at the pins while the walker is in that frame.
    // Rule (Latency and throughput): once the ingress has taken the last beat of the walker's frame, the next frame's first beat is taken from the cycle after that beat's handshake.
    task closing_first_beat_case();
      flow_def f;
      bytes_t firsts[$];
      int widest;
      case_begin();
      f = gen.flow_named("u8 untagged");
      firsts.push_back(gen.latency_frame(0));
      firsts.push_back(gen.latency_frame(1));
      firsts.push_back(sections_frame(f, 3));
      firsts.push_back(sections_frame(f, 4));
      firsts.push_back(filled_frame(f, 0, 64));
      firsts.push_back(filled_frame(f, 1, 64));
      firsts.push_back(filled_frame(f, 0, 80));
      firsts.push_back(filled_frame(f, 1, 80));
      firsts.push_back(trailing_frame(f, 2, 96));
      firsts.push_back(trailing_frame(f, 2, 112));
      firsts.push_back(filled_frame(f, 0, 128));
      widest = 0;
      foreach (firsts[n]) begin
        thdr_frame ahead;
        thdr_frame behind;
        int gap;
        drain();
        wait_cycles(40);
        send(firsts[n], 0, 0, 0, "closing first beat");
        send(gen.latency_frame(4), 0, 0, 0, "closing first beat");
        drain();
        ahead = recent[recent.size() - 2];
        behind = recent[recent.size() - 1];
        if (behind.beat_cyc.size() == 0 || ahead.beat_cyc.size() != beats_of(firsts[n].size())) begin
          fail($sformatf("bench: %0d and %0d beats logged in the closing first beat pair", ahead.beat_cyc.size(),
                         behind.beat_cyc.size()));
          continue;
        end
        gap = int'(behind.beat_cyc[0] - ahead.beat_cyc[ahead.beat_cyc.size() - 1]);
        if (gap > widest)
          widest = gap;
        if (gap != 1)
          fail($sformatf("frame behind a lone %0d-byte frame: first beat taken %0d cycles after the last beat ahead, not in the next cycle",
                         firsts[n].size(), gap));
      end
      $display("latency closing first beat: first beat at most %0d cycles after the last beat of the frame ahead (bound 1)",
               widest);
      case_end("next frame's first beat in the cycle after the walker's last beat");
    endtask

    // Directed check of the section step's lead. Untagged frames of one
    // message whose one section of 1-byte PRBs runs to the frame's end, under
    // the one-cycle payload skip, offered back to back with both outputs
    // ready. At 65 bytes the rate is review case N1's listed miss and is only
    // printed.
    // Rule (Latency and throughput): in the cycle of a section step under a program with a payload rule, a beat is also taken when the bytes ahead over the lead limit lie in the payload that the step reads, so frames of 80 bytes or more run at 10 Gb/s.
    task payload_lead_case();
      flow_def skip;
      int lengths[4];
      case_begin();
      install_short_skip(skip);
      lengths = '{65, 80, 100, 120};
      foreach (lengths[k]) begin
        bytes_t frames[$];
        int headers;
        longint span;
        real cycles;
        real gbps;
        for (int n = 0; n < 30; n++)
          frames.push_back(prb_frame(skip, lengths[k], 255, 1, headers));
        drain();
        wait_cycles(40);
        log_first.delete();
        ingress_log = 1;
        foreach (frames[n])
          send(frames[n], 0, 0, 0, "payload lead");
        wait_sent(frames.size() * 400);
        drain();
        ingress_log = 0;
        if (log_first.size() != frames.size()) begin
          fail($sformatf("bench: %0d frame starts logged of %0d", log_first.size(), frames.size()));
          continue;
        end
        span = log_first[frames.size() - 1] - log_first[6];
        cycles = real'(span) / real'(frames.size() - 7);
        gbps = real'(lengths[k] + 20) * 8.0 / (cycles * clk_period);
        $display("latency payload lead: %0d bytes, %0.2f cycles a frame, %0.2f Gb/s", lengths[k], cycles, gbps);
        if (lengths[k] >= 80 && gbps < 10.0)
          fail($sformatf("%0d-byte frames of one section of 1-byte PRBs up to the frame's end carried at %0.2f Gb/s, below 10.00",
                         lengths[k], gbps));
      end
      case_end("frames of one PRB section up to the frame's end at 10 Gb/s from 80 bytes");
    endtask

    // One message of the TLV flow, one tag: 12-byte sections without payload,
    // each followed by six 4-byte extensions whose bits at the payload rule's
    // PRB count read 15, then zero bytes up to the length
    function bytes_t chained_frame(flow_def f, int length);
      bytes_t body;
      body = uplane_app(rng);
      while (34 + body.size() + 36 <= length) begin
        put8(body, rng.next());
        put8(body, 8'h01);
        put8(body, 8'h01);
        put8(body, 8'h00);
        put_random(body, rng, 8);
        for (int e = 0; e < 6; e++) begin
          put8(body, {e < 5, 7'(rng.next())});
          put8(body, 8'h00);
          put8(body, rng.next());
          put8(body, {4'(rng.next()), 4'hF});
        end
      end
      return gen.frame_of_body(f, body, 1, length);
    endfunction

    // Directed check of the lead at extension steps. Six 256-byte frames of
    // the chained sections above go back to back. An extension step reads no
    // PRB count, so there the beats ahead stay within the lead limit. Priced
    // by the bits that a section step would read, beats of 4-byte extensions
    // would be taken far ahead of the walker.
    // Rule (Latency and throughput): the payload's extra grant comes only in the cycle in which the walker steps a section header, not an extension, so the descriptors stay within 14 cycles.
    task extension_lead_case();
      flow_def f;
      int worst;
      case_begin();
      f = gen.flow_named("tlv");
      drain();
      wait_cycles(40);
      for (int n = 0; n < 6; n++)
        send(chained_frame(f, 256), 0, 0, 0, "extension lead");
      drain();
      worst = 0;
      foreach (frame_latency[i])
        if (frame_latency[i] > worst)
          worst = frame_latency[i];
      if (frame_latency.size() < 6)
        fail($sformatf("bench: %0d descriptors measured in the last chained frame", frame_latency.size()));
      $display("latency extension lead: at most %0d cycles in the last chained frame", worst);
      case_end("no payload lead at extension steps");
    endtask

    task test_latency();
      string names[5];
      names[0] = "two-tag u-plane";
      names[1] = "two-tag c-plane, twelve 8-byte sections";
      names[2] = "sections with three 4-byte extensions";
      names[3] = "nine fields on eight slots";
      names[4] = "untagged u-plane, key and section header in beat 1";
      configure(0);
      latency_check = 1;
      for (int which = 0; which < 5; which++) begin
        int counted;
        int alone;
        case_begin();
        latency_case_max = 0;
        counted = latency_count;
        // alone, into an idle block
        for (int n = 0; n < 3; n++) begin
          drain();
          send(gen.latency_frame(which));
          drain();
        end
        alone = latency_case_max;
        latency_case_max = 0;
        // back to back
        for (int n = 0; n < 8; n++)
          send(gen.latency_frame(which));
        drain();
        if (latency_count == counted)
          fail($sformatf("no descriptor measured for %s", names[which]));
        $display("latency %s: at most %0d cycles alone, %0d back to back", names[which], alone, latency_case_max);
        case_end($sformatf("latency %s", names[which]));
      end
      $display("FIGURE desc_latency_max %0d", latency_max);
      // directed walker checks
      need_case();
      lead_case();
      sections_rate_case(1);
      sections_rate_case(0);
      closing_rate_case();
      concatenated_lead_case();
      waiting_walker_case();
      late_key_beat_case();
      waiting_walker_beats_case();
      closing_beat_case();
      next_fourth_beat_case();
      keyed_second_beat_case();
      concatenated_rate_case();
      concatenated_second_beat_case();
      dropped_lookup_case();
      written_lookup_case();
      kept_lookup_case();
      closing_first_beat_case();
      payload_lead_case();
      extension_lead_case();
      check_counters();
    endtask

    task register_traffic(ref bit running);
      while (running) begin
        bit [127:0] value;
        int which;
        which = rng.range(0, 5);
        case (which)
          0: reg_check(REG_ID);
          1: reg_check(REG_FRAMES);
          2: reg_check(REG_TPID);
          3: reg_check(REG_DESCRIPTORS);
          4: mem_check(MEM_PROGRAM, PROG_C1 + rng.range(0, 1));
          default: mem_check(MEM_FLOW_TABLE, gen.index_of(gen.flows[rng.range(0, gen.flows.size() - 1)]));
        endcase
        wait_cycles(rng.range(0, 200));
      end
    endtask

    // programs of drawn rules, taken as the default program of a key that
    // misses, with the ingress stalling between beats
    task drawn_rules_case();
      flow_def f;
      int sent;
      case_begin();
      f = gen.flow_named("miss u");
      sent = 0;
      for (int k = 0; k < 8; k++) begin
        drawn_program drawn;
        bit [127:0] line0;
        bit [127:0] line1;
        drawn = new();
        drawn.draw(rng, 6 * k);
        drawn.lines(line0, line1);
        drain();
        mem_write(MEM_PROGRAM, PROG_DRAWN, line0);
        mem_write(MEM_PROGRAM, PROG_DRAWN + 1, line1);
        reg_write(REG_DEFAULT, {16'b0, 8'(37 * k), 8'(PROG_DRAWN)});
        for (int n = 0; n < 12; n++) begin
          bytes_t b;
          b = gen.frame_of_body(f, drawn.body(rng, rng.range(1, 3)), gen.tags_for(f), 60);
          if (b.size() > FRAME_MAX || !gen.clear_frame(b))
            continue;
          send(b, 0, rng.chance(50) ? rng.range(0, 20) : 0, rng.chance(70) ? 50 : 0);
          sent++;
        end
      end
      drain();
      reg_write(REG_DEFAULT, {16'b0, 8'd0, 8'(PROG_DEFAULT)});
      $display("mixed: %0d frames on drawn programs", sent);
      if (sent < 60)
        fail($sformatf("bench: only %0d frames on drawn programs", sent));
      case_end("drawn walk rules, and fields across the whole window");
    endtask

    // Directed check of line 1 for a result that waits in the queue. The
    // second of two concatenated messages has a two-line program, and
    // desc_ready is held low until the walker stops in the first message
    // with the second's result in. A program line of another flow is then
    // read through the register port. A one-message frame between the two
    // rounds moves the result to the other half of the queue.
    // Rule (Format program): a section's fields are those named by line 1 of its own message's program.
    task queued_line_case();
      flow_def first;
      flow_def second;
      bit [127:0] value;
      bit [127:0] line0;
      bit [127:0] line1;
      case_begin();
      need_program(line0, line1);
      mem_write(MEM_PROGRAM, PROG_NEED, line0);
      mem_write(MEM_PROGRAM, PROG_NEED + 1, line1);
      first = gen.flow_named("c1 untagged");
      second = extra_flow("queued", 0, 16'h5300, PROG_NEED, 42, PLANE_U, 4, 0);
      install_flow(second);
      desc_ready_percent = 100;
      for (int round = 0; round < 2; round++) begin
        for (int sections = 10; sections < 18; sections++) begin
          bytes_t b;
          bytes_t body;
          int start;
          drain();
          if (round == 1 && sections == 10) begin
            send(gen.simple_frame(gen.flow_named("u8 untagged"), 1, 1));
            drain();
          end
          body = cplane_app(rng, sections);
          for (int s = 0; s < sections; s++)
            append(body, cplane_section(rng, s, 0));
          b = gen.frame_of_body(first, body, 0, 0, 1);
          start = b.size() + 8 + 21;
          body.delete();
          put_random(body, rng, 21);
          for (int s = 0; s < 3; s++)
            append(body, uplane_section(rng, s, 0, 4, 0));
          append(b, ecpri_message(0, 0, second.flow, second.seq, body));
          second.seq += 1;
          pad_to(b, rng, 64);
          desc_hold = 1;
          send(b, 0, 0, 0, "queued");
          wait_cycles(200);
          mem_read(MEM_PROGRAM, PROG_C9 + 1, value);
          desc_hold = 0;
          drain();
          if (frame_records.size() != sections + 4) begin
            fail($sformatf("bench: %0d records in the queued frame, expected %0d", frame_records.size(), sections + 4));
            continue;
          end
          for (int s = 0; s < 3; s++) begin
            bit [60:0] expected;
            int at;
            at = start + 4 * s;
            expected = {37'b0, b[at + 4], b[at + 3], b[at + 2]};
            if (frame_records[sections + s][60:0] !== expected)
              fail($sformatf("queued result, %0d sections ahead: section %0d fields %016h, expected %016h",
                             sections, s, frame_records[sections + s][60:0], expected));
          end
        end
      end
      desc_ready_percent = 90;
      case_end("line 1 of a queued two-line result");
    endtask

    task test_mixed();
      int count[string];
      int left_out[string];
      bit running;
      configure(1);
      desc_ready_percent = 90;
      out_ready_percent = 85;
      for (int n = 0; n < 420; n++) begin
        bytes_t b;
        bit macerr;
        string name;
        string why;
        int gap;
        int beat_gap;
        b = gen.mixed_frame(macerr, name);
        if (!model.frame_is_clear(b, macerr, why)) begin
          if (!left_out.exists(why))
            left_out[why] = 0;
          left_out[why]++;
          continue;
        end
        if (!count.exists(name))
          count[name] = 0;
        count[name]++;
        gap = rng.chance(30) ? rng.range(0, 30) : 0;
        beat_gap = rng.chance(20) ? 10 : 0;
        send(b, macerr, gap, beat_gap, name);
      end
      foreach (count[name])
        $display("mixed: %0d %s frames", count[name], name);
      foreach (left_out[why])
        $display("mixed: %0d frames left out, %s", left_out[why], why);
      running = 1;
      fork
        register_traffic(running);
        begin
          wait_sent();
          drain();
          running = 0;
        end
      join
      drawn_rules_case();
      queued_line_case();
      check_counters();
      foreach (gen.flows[i])
        mem_check(MEM_FLOW_CONTEXT, gen.index_of(gen.flows[i]));
    endtask

    task test_backpressure();
      longint hold_start;
      int records_before;
      int frames_before;
      configure(0);

      case_begin();
      desc_ready_percent = 50;
      out_ready_percent = 50;
      for (int n = 0; n < 120; n++) begin
        bytes_t b;
        int gap;
        b = gen.any_frame();
        gap = rng.chance(20) ? rng.range(1, 10) : 0;
        send(b, 0, gap);
      end
      drain();
      case_end("random ready on both outputs");

      case_begin();
      ready_alternate = 1;
      for (int n = 0; n < 60; n++)
        send(gen.any_frame());
      drain();
      ready_alternate = 0;
      case_end("ready toggling every cycle");

      // frames out held: descriptors must keep flowing until every slot is full
      case_begin();
      desc_ready_percent = 70;
      out_ready_percent = 100;
      out_hold = 1;
      records_before = records_seen;
      frames_before = frames_in;
      for (int n = 0; n < 40; n++)
        send(gen.any_frame());
      hold_start = cyc;
      wait_cycles(3000);
      if (frames_in - frames_before < 4)
        fail($sformatf("only %0d frames taken while m_axis_tready was low", frames_in - frames_before));
      if (in_frames.size() != 0)
        fail($sformatf("%0d frames still without their end-of-frame record after %0d cycles of m_axis_tready low",
                       in_frames.size(), cyc - hold_start));
      if (records_seen == records_before)
        fail("no descriptor while m_axis_tready was low");
      $display("backpressure: %0d frames and %0d records while m_axis_tready was low for %0d cycles",
               frames_in - frames_before, records_seen - records_before, cyc - hold_start);
      out_hold = 0;
      drain();
      case_end("m_axis_tready held low");

      case_begin();
      desc_hold = 1;
      for (int n = 0; n < 20; n++)
        send(gen.any_frame());
      wait_cycles(1500);
      desc_hold = 0;
      drain();
      // holds of random length at random points of the traffic
      for (int round = 0; round < 12; round++) begin
        int start;
        int length;
        start = rng.range(0, 120);
        length = rng.range(1, 400);
        for (int n = 0; n < 10; n++)
          send(gen.any_frame());
        wait_cycles(start);
        desc_hold = 1;
        wait_cycles(length);
        desc_hold = 0;
      end
      drain();
      case_end("desc_ready held low");

      case_begin();
      desc_ready_percent = 30;
      out_ready_percent = 30;
      for (int n = 0; n < 60; n++) begin
        bytes_t b;
        int beat_gap;
        b = gen.any_frame();
        beat_gap = rng.chance(30) ? 20 : 0;
        send(b, 0, 0, beat_gap);
      end
      drain();
      desc_ready_percent = 100;
      out_ready_percent = 100;
      case_end("sparse ready");

      // records of dropped frames taken while the output stream is busy;
      // misses carry queue 0xFF, so the descriptors after a record differ
      // from it in every flag position
      case_begin();
      reg_write(REG_DEFAULT, {16'b0, 8'hFF, 8'(PROG_DEFAULT)});
      for (int round = 0; round < 8; round++) begin
        out_hold = round % 2 == 0;
        out_ready_percent = round % 2 == 0 ? 100 : 15;
        desc_ready_percent = rng.range(40, 100);
        for (int n = 0; n < 10; n++) begin
          int kind;
          kind = rng.range(0, 5);
          case (kind)
            0, 1: send(gen.any_frame(), 1);
            2: send(gen.drawn_frame(gen.miss_flows, 0, 1, 1, 3, 3, 0));
            3: send(gen.drawn_frame(gen.miss_flows, 0, 1, 1, 3, 3, 0), 1);
            4: send(gen.oversize_frame(rng.range(2049, 2100)));
            default: send(gen.any_frame());
          endcase
        end
        wait_cycles(rng.range(300, 900));
        out_hold = 0;
      end
      drain();
      out_ready_percent = 100;
      desc_ready_percent = 100;
      reg_write(REG_DEFAULT, {16'b0, 8'd0, 8'(PROG_DEFAULT)});
      case_end("dropped frames among frames held at the output");
      check_counters();
    endtask

    task check_pattern(bit [7:0] addr, bit [31:0] value);
      reg_write(addr, value);
      reg_check(addr);
    endtask

    // lines whose index bits each stand alone, and the last line
    function void address_lines(int lines, ref int list[$]);
      list.delete();
      list.push_back(0);
      for (int b = 1; b < lines; b = b * 2)
        list.push_back(b);
      list.push_back(lines - 1);
      list.push_back(lines / 2 - 1);
    endfunction

    task memory_patterns(int memory, int lines);
      int list[$];
      address_lines(lines, list);
      foreach (list[i])
        mem_write(memory, list[i], gen.random_line());
      foreach (list[i])
        mem_check(memory, list[i]);
      mem_write(memory, list[1], '1);
      mem_write(memory, list[2], '0);
      mem_check(memory, list[1]);
      mem_check(memory, list[2]);
    endtask

    // Two-tag frames of an eCPRI and a RoE flow whose third type is TPID0
    // or TPID1, with ETHERTYPE set so that the flow's own type equals it.
    // Rule (Walk): a type that equals TPID0 or TPID1 is a tag, and a third tag makes the frame non-O-RAN.
    task tag_type_case();
      flow_def flows[2];
      flows[0] = gen.flow_named("u9");
      flows[1] = gen.flow_named("roe a");
      drain();
      for (int tpid = 0; tpid < 2; tpid++)
        foreach (flows[k]) begin
          bit [15:0] tag;
          bit [31:0] ethertype;
          tag = tpid == 0 ? TPID_RESET[15:0] : TPID_RESET[31:16];
          ethertype = ETHERTYPE_RESET;
          if (flows[k].plane == PLANE_R)
            ethertype[31:16] = tag;
          else
            ethertype[15:0] = tag;
          reg_write(REG_ETHERTYPE, ethertype);
          for (int n = 0; n < 4; n++) begin
            bytes_t b;
            b = gen.simple_frame(flows[k], 2, 2, 0, 2);
            b[20] = tag[15:8];
            b[21] = tag[7:0];
            send(b);
          end
          drain();
        end
      reg_write(REG_ETHERTYPE, ETHERTYPE_RESET);
    endtask

    // two flows whose keys collide under the present seed
    task collision_case();
      flow_def first;
      flow_def second;
      int index;
      bit found;
      first = gen.make_flow("collide a", 0, 21, 16'h3000, PROG_U9, 30, PLANE_U, 4, 28);
      second = null;
      index = gen.index_of(first);
      found = 1;
      foreach (gen.flows[i])
        if (gen.index_of(gen.flows[i]) == index)
          found = 0;
      foreach (gen.miss_flows[i])
        if (gen.index_of(gen.miss_flows[i]) == index)
          found = 0;
      if (found) begin
        found = 0;
        for (int candidate = 16'h3001; candidate < 16'hFFFF && !found; candidate++)
          if (flow_index(0, 21, 16'(candidate), gen.hash_seed) == index) begin
            second = gen.make_flow("collide b", 0, 21, candidate, PROG_U9, 31, PLANE_U, 4, 28);
            found = 1;
          end
      end
      if (!found) begin
        fail("bench: no colliding key found");
        return;
      end
      drain();
      // the second entry replaces the first, which then misses
      install_flow(first);
      install_flow(second);
      for (int n = 0; n < 4; n++) begin
        send(gen.simple_frame(first, 1, 2));
        send(gen.simple_frame(second, 1, 2));
      end
      drain();
      // a seed that separates them: both hit
      gen.flows.push_back(first);
      gen.flows.push_back(second);
      gen.hash_seed = gen.pick_seed(gen.hash_seed + 1);
      reg_write(REG_HASH_SEED, gen.hash_seed);
      foreach (gen.flows[i])
        install_flow(gen.flows[i], 0);
      foreach (gen.miss_flows[i])
        mem_write(MEM_FLOW_TABLE, gen.index_of(gen.miss_flows[i]), 0);
      for (int n = 0; n < 4; n++) begin
        send(gen.simple_frame(first, 1, 2));
        send(gen.simple_frame(second, 1, 2));
      end
      drain();
    endtask

    // Flow context writes to lines that no flow hashes to, back to back
    // against a stream of one-section frames of six keyed flows, three of them
    // RoE. Every message reads its own context, so the model's records hold
    // no sequence error and the RoE descriptors carry the offsets that the
    // flows have summed. The written lines are read back once the stream ends.
    // Rule (Shared resources): accesses to one flow context entry are ordered at the flow unit by their context read, so a register write to another entry leaves every message's sequence check and stream offset as they were.
    task unused_context_case();
      flow_def keyed[$];
      int lines[$];
      bit running;
      keyed = '{gen.flow_named("u8 untagged"), gen.flow_named("roe a"), gen.flow_named("c1 untagged"),
                gen.flow_named("roe b"), gen.flow_named("u9"), gen.flow_named("roe vlan 5")};
      while (lines.size() < 48) begin
        int line;
        bit used;
        line = rng.range(0, 511);
        used = 0;
        foreach (gen.flows[i])
          if (gen.index_of(gen.flows[i]) == line)
            used = 1;
        foreach (gen.miss_flows[i])
          if (gen.index_of(gen.miss_flows[i]) == line)
            used = 1;
        foreach (lines[i])
          if (lines[i] == line)
            used = 1;
        if (!used)
          lines.push_back(line);
      end
      drain();
      running = 1;
      fork
        stream(keyed, 2000, 1, running);
        begin
          wait_cycles(200);
          foreach (lines[i]) begin
            mem_write(MEM_FLOW_CONTEXT, lines[i], 128'(context_entry(1, 8'(rng.next()), rng.next())));
            wait_cycles(rng.range(0, 8));
          end
          running = 0;
        end
      join
      drain();
      foreach (lines[i])
        mem_check(MEM_FLOW_CONTEXT, lines[i]);
      foreach (keyed[i])
        mem_check(MEM_FLOW_CONTEXT, gen.index_of(keyed[i]));
    endtask

    // a flow's program replaced in traffic: new lines first, then the entry
    task program_switch(flow_def f, int new_program, int variant);
      bit [127:0] line0;
      bit [127:0] line1;
      cplane_program(variant == 0 ? 9 : 6, line0, line1);
      if (variant == 2) begin
        line1[12:0] = field_select(6, 0, 8);
        line1[25:13] = field_select(0, 4, 12);
      end
      mem_write(MEM_PROGRAM, new_program, line0);
      mem_write(MEM_PROGRAM, new_program + 1, line1);
      f.program_index = new_program;
      f.queue = f.queue + 8'd64;
      mem_write(MEM_FLOW_TABLE, gen.index_of(f), 128'(flow_entry(1, f.roe, f.vlan, f.flow, 8'(f.program_index), f.queue)));
    endtask

    // frames of the given flows in turn, a few queued at a time
    task stream(flow_def list[$], int frames, int sections, ref bit running);
      for (int n = 0; n < frames && running; n++) begin
        send(gen.simple_frame(list[n % list.size()], sections, 2));
        while (tx_queue.size() > 3)
          @(posedge clk);
      end
    endtask

    task test_regport();
      bit [31:0] patterns[5];
      bit [7:0] rw_registers[10];
      bit [7:0] read_only[6];
      bit [7:0] unmapped[12];
      bit running;
      flow_def sequence_flow;
      flow_def switch_flow;

      // reset values
      case_begin();
      check_reset_values();
      case_end("reset values");

      case_begin();
      patterns[0] = '1;
      patterns[1] = '0;
      patterns[2] = 32'hA5A5_A5A5;
      patterns[3] = 32'h5A5A_5A5A;
      patterns[4] = rng.next();
      rw_registers = '{REG_TPID, REG_ETHERTYPE, REG_HASH_SEED, REG_DEFAULT, REG_MEM_ADDR,
                       8'h11, 8'h12, 8'h13, 8'h14, REG_CONTROL};
      foreach (rw_registers[r])
        foreach (patterns[p])
          check_pattern(rw_registers[r], rw_registers[r] == REG_CONTROL ? patterns[p] & ~32'h1 : patterns[p]);
      for (int b = 0; b < 32; b++)
        check_pattern(REG_HASH_SEED, 32'h1 << b);
      case_end("read and write of every register");

      case_begin();
      read_only = '{REG_ID, REG_FRAMES, REG_DROPPED, REG_DESCRIPTORS, REG_MISSES, REG_ERRORS};
      foreach (read_only[r]) begin
        reg_write(read_only[r], rng.next());
        reg_check(read_only[r]);
      end
      reg_check(REG_MEM_CMD);
      unmapped = '{8'h06, 8'h07, 8'h0D, 8'h0E, 8'h0F, 8'h16, 8'h17, 8'h20, 8'h40, 8'h7F, 8'h80, 8'hFF};
      foreach (unmapped[u]) begin
        reg_write(unmapped[u], rng.next());
        reg_check(unmapped[u]);
      end
      foreach (rw_registers[r])
        reg_check(rw_registers[r]);
      case_end("read-only and unmapped addresses");

      // indirect access to each memory, datapath idle
      case_begin();
      memory_patterns(MEM_FLOW_TABLE, 512);
      memory_patterns(MEM_FLOW_CONTEXT, 512);
      memory_patterns(MEM_PROGRAM, 256);
      memory_patterns(MEM_FRAME_BUFFER, 512);
      // a 64-bit read leaves the upper staging words free; a 128-bit read sets all four
      mem_check(MEM_PROGRAM, 1);
      mem_check(MEM_FLOW_TABLE, 2);
      case_end("indirect access to every memory");

      configure(0);
      case_begin();
      collision_case();
      case_end("flows colliding under one seed, installed under another");

      case_begin();
      tag_type_case();
      case_end("a third tag that equals the eCPRI or RoE type");

      // in traffic: a context write, a program replaced, reads of every memory
      case_begin();
      sequence_flow = gen.flow_named("u9");
      switch_flow = gen.flow_named("c1 vlan 100");
      running = 1;
      fork
        stream('{sequence_flow, switch_flow}, 800, 2, running);
        begin
          bit [127:0] value;
          wait_cycles(500);
          // context writes at many phases against the flow's own write-backs
          for (int n = 0; n < 16; n++) begin
            mem_write(MEM_FLOW_CONTEXT, gen.index_of(sequence_flow),
                      128'(context_entry(1, sequence_flow.seq + 8'd128, 32'(n))));
            wait_cycles(rng.range(0, 60));
          end
          wait_cycles(300);
          program_switch(switch_flow, PROG_SWITCH_A, 0);
          wait_cycles(400);
          mem_check(MEM_FLOW_TABLE, gen.index_of(gen.flow_named("c9")));
          mem_check(MEM_PROGRAM, PROG_C1);
          // a line that the ingress may be writing reads undefined data, so
          // only the access itself and the traffic around it are checked
          mem_read(MEM_FRAME_BUFFER, 9'h105, value, 0);
          mem_read(MEM_FLOW_CONTEXT, gen.index_of(gen.flow_named("u14")), value);
          wait_cycles(400);
          program_switch(switch_flow, PROG_SWITCH_B, 2);
          wait_cycles(600);
          mem_write(MEM_FLOW_CONTEXT, gen.index_of(sequence_flow),
                    128'(context_entry(0, 0, 0)));
          wait_cycles(300);
          program_switch(switch_flow, PROG_SWITCH_A, 1);
          wait_cycles(600);
          running = 0;
        end
      join
      drain();
      mem_check(MEM_FLOW_CONTEXT, gen.index_of(sequence_flow));
      mem_check(MEM_FLOW_TABLE, gen.index_of(switch_flow));
      case_end("memory access in traffic");

      case_begin();
      unused_context_case();
      case_end("context writes to unused lines in keyed traffic");

      // frame buffer contents of the last frames, with the ingress off
      case_begin();
      for (int n = 0; n < 6; n++)
        send(gen.any_frame());
      drain();
      reg_write(REG_CONTROL, 0);
      wait_cycles(20);
      for (int line = 0; line < 8; line++)
        for (int slot = 0; slot < 4; slot++)
          mem_check(MEM_FRAME_BUFFER, 128 * slot + line);
      reg_write(REG_CONTROL, 1);
      case_end("frame buffer read back");

      check_counters();
    endtask

    // sram lines that the datapath never writes, and contexts out of traffic
    task check_memories_kept();
      foreach (gen.flows[i])
        mem_check(MEM_FLOW_TABLE, gen.index_of(gen.flows[i]));
      foreach (gen.miss_flows[i])
        mem_check(MEM_FLOW_TABLE, gen.index_of(gen.miss_flows[i]));
      mem_check(MEM_PROGRAM, PROG_C1);
      mem_check(MEM_PROGRAM, PROG_C1 + 1);
      mem_check(MEM_PROGRAM, PROG_DEFAULT);
      mem_check(MEM_PROGRAM, PROG_R + 1);
      foreach (gen.flows[i])
        mem_check(MEM_FLOW_CONTEXT, gen.index_of(gen.flows[i]));
    endtask

    // software after a core reset: configuration again, contexts of flows
    // whose state the reset left open written afresh
    task restore_after_core_reset();
      write_config_registers();
      foreach (gen.flows[i]) begin
        int id;
        id = ITEM_CTX + gen.index_of(gen.flows[i]);
        if (model.item_known[id][63:0] != '1 || model.item_alt[id])
          mem_write(MEM_FLOW_CONTEXT, gen.index_of(gen.flows[i]), 128'(context_entry(0, 0, rng.next())));
      end
      rewrite_two_pass();
      reg_write(REG_CONTROL, 1);
    endtask

    // The core reset clears the two-pass flags and keeps the memories, so
    // below nine slots the known lines of more fields than slots are written
    // again, and then the valid flow table entries that name them.
    task rewrite_two_pass();
      bit wide[256];
      if (EXTRACTOR_SLOTS >= 9)
        return;
      for (int line = 0; line < 256; line++) begin
        int id;
        bit [127:0] value;
        int fields;
        id = ITEM_PROG + line;
        value = model.item_value[id];
        fields = value[0] ? (value[4:1] > 9 ? 9 : int'(value[4:1])) : 0;
        wide[line] = model.item_known[id] == ALL && !model.item_alt[id] && fields > EXTRACTOR_SLOTS;
        if (wide[line])
          mem_write(MEM_PROGRAM, line, value);
      end
      for (int entry = 0; entry < 512; entry++) begin
        int id;
        bit [127:0] value;
        id = ITEM_FT + entry;
        value = model.item_value[id];
        if (model.item_known[id][63:0] == '1 && !model.item_alt[id] && value[63] && wide[value[33:26]])
          mem_write(MEM_FLOW_TABLE, entry, value);
      end
    endtask

    task wait_trigger(string name, int beat, int limit = 20000);
      longint start;
      trigger_name = name;
      trigger_beat = beat;
      trigger_hit = 0;
      trigger_armed = 1;
      start = cyc;
      while (!trigger_hit && cyc < start + limit)
        @(posedge clk);
      trigger_armed = 0;
      if (!trigger_hit)
        fail($sformatf("bench: beat %0d of frame %s never taken", beat, name));
    endtask

    // core reset at a beat of a frame, then an access in the first cycle after it
    task core_reset_at(int beat, int length, string label);
      bit [31:0] data;
      case_begin();
      send(gen.any_frame());
      send(gen.long_frame(), 0, 0, 0, "long");
      for (int n = 0; n < 4; n++)
        send(gen.any_frame());
      wait_trigger("long", beat);
      core_reset_pulse(length);
      // first cycle after the reset: the held beat is presented, and a read
      reg_read(REG_CONTROL, data);
      check_reset_values();
      check_memories_kept();
      restore_after_core_reset();
      drain();
      case_end(label);
    endtask

    task test_reset_core();
      configure(0);
      for (int n = 0; n < 10; n++)
        send(gen.any_frame());
      drain();
      core_reset_at(0, 8, "core reset after the first beat");
      core_reset_at(2, 10, "core reset mid-frame");
      core_reset_at(5, 12, "core reset in the frame's sections");
      core_reset_at(8, 8, "core reset at the last beat");

      // between frames: the next whole frame is discarded
      case_begin();
      drain();
      core_reset_pulse(9);
      send(gen.any_frame(), 0, 0, 0, "after");
      send(gen.any_frame());
      reg_check(REG_TPID);
      check_reset_values();
      restore_after_core_reset();
      drain();
      case_end("core reset between frames");

      // while a frame leaves on the output stream
      case_begin();
      out_ready_percent = 20;
      for (int n = 0; n < 12; n++)
        send(gen.simple_frame(gen.flow_named("u16"), 1, 6));
      begin
        longint start;
        start = cyc;
        while (out_beat == 0 && cyc < start + 5000)
          @(posedge clk);
        if (out_beat == 0)
          fail("bench: no frame seen leaving");
      end
      core_reset_pulse(8);
      out_ready_percent = 100;
      check_reset_values();
      check_memories_kept();
      restore_after_core_reset();
      drain();
      case_end("core reset during frame output");

      // while descriptors wait for desc_ready
      case_begin();
      desc_hold = 1;
      for (int n = 0; n < 8; n++)
        send(gen.any_frame());
      wait_cycles(300);
      core_reset_pulse(11);
      desc_hold = 0;
      check_reset_values();
      restore_after_core_reset();
      drain();
      case_end("core reset with descriptors held");

      // A frame's sequence write-back lands on a context line that software
      // wrote just before, and the reset comes long after. The line must
      // then hold the write-back, not the register write.
      case_begin();
      begin
        flow_def held;
        held = gen.flow_named("u16");
        drain();
        desc_hold = 1;
        mem_write(MEM_FLOW_CONTEXT, gen.index_of(held), 128'(context_entry(1, held.seq + 8'd64, 32'(rng.next()))));
        send(gen.simple_frame(held, 1, 6));
        wait_cycles(400);
        core_reset_pulse(8);
        desc_hold = 0;
        check_reset_values();
        check_memories_kept();
        restore_after_core_reset();
        send(gen.simple_frame(held, 1, 6));
        send(gen.simple_frame(held, 1, 6));
        drain();
      end
      case_end("core reset long after a context write-back");

      for (int n = 0; n < 30; n++)
        send(gen.any_frame());
      check_counters();
    endtask

    // register-port reset at a chosen cycle of a transfer
    task cfg_reset_during(bit write, bit [7:0] addr, bit [31:0] value, int delay, int length,
                          bit [7:0] next_read = REG_HASH_SEED);
      bit [31:0] rdata;
      bit error_flag;
      int status;
      fork
        cfg_access(write, addr, value, rdata, error_flag, status);
        begin
          @(posedge cfg_clk);
          wait (cfg_req === 1'b1);
          repeat (delay) @(posedge cfg_clk);
          cfg_rst_n <= 0;
          repeat (length) @(posedge cfg_clk);
          cfg_rst_n <= 1;
          repeat (2) @(posedge cfg_clk);
        end
      join
      // first cycle after the reset ends
      begin
        bit [31:0] data;
        bit flag;
        int first_status;
        cfg_access(0, next_read, 0, data, flag, first_status, 1, 1);
        if (first_status != XFER_DONE)
          fail("access in the first cycle after the register-port reset not completed");
      end
    endtask

    // Directed check of an indirect write that waits for its port when the
    // register-port reset cuts it. The write goes to frame buffer line 127 of
    // slot 0, which no frame of this run reaches, while a 2,000-byte frame is
    // written through port A one beat a cycle. cfg_rst_n falls two cycles into
    // the transfer, and ID is read in the first cycle after the reset, while
    // the write still waits for the port.
    // Rule (Clocks and resets): a transfer cut by the register-port reset ends without a cfg_ack, and a request in the first cycle after the reset is taken normally and acknowledged once the earlier transfer has drained, so the read returns ID without cfg_error.
    task cut_slow_write_case();
      case_begin();
      drain();
      reg_write(REG_MEM_ADDR, {13'b0, 3'(MEM_FRAME_BUFFER), 7'b0, 9'd127});
      for (int w = 0; w < 4; w++)
        reg_write(8'(8'h11 + w), rng.next());
      send(gen.other_frame(16'h88CC, 2000), 0, 0, 0, "slow write");
      wait_trigger("slow write", 8);
      cfg_reset_during(1, REG_MEM_CMD, 2, 2, 8, REG_ID);
      drain();
      case_end("slow indirect write cut by the register-port reset, then a read of ID");
    endtask

    task test_reset_cfg();
      bit running;
      flow_def background;
      configure(0);
      running = 1;
      background = gen.flow_named("c1 untagged");
      fork
        stream('{background}, 100000, 2, running);
        begin
          // a transfer of each kind, with the reset in each of its cycles
          for (int delay = 0; delay < 24; delay++) begin
            case_begin();
            case (delay % 3)
              0: cfg_reset_during(1, REG_DEFAULT, {16'b0, 8'd0, 8'(PROG_DEFAULT)}, delay, 8);
              1: begin
                reg_write(REG_MEM_ADDR, {13'b0, 3'(MEM_FLOW_CONTEXT), 7'b0, 9'(gen.free_index(delay))});
                reg_write(8'h11, rng.next());
                reg_write(8'h12, rng.next());
                cfg_reset_during(1, REG_MEM_CMD, 2, delay, 8 + delay % 4);
                mem_check(MEM_FLOW_CONTEXT, gen.free_index(delay));
              end
              default: cfg_reset_during(0, REG_TPID, 0, delay, 8);
            endcase
            reg_check(REG_DEFAULT);
            reg_check(REG_TPID);
            reg_check(REG_CONTROL);
            reg_check(REG_HASH_SEED);
            case_end($sformatf("register-port reset %0d cycles into a transfer", delay));
          end
          // a request raised and dropped inside the reset is ignored
          case_begin();
          @(posedge cfg_clk);
          cfg_rst_n <= 0;
          repeat (3) @(posedge cfg_clk);
          cfg_req <= 1;
          cfg_write <= 1;
          cfg_addr <= REG_DEFAULT;
          cfg_wdata <= 32'h0000_7777;
          repeat (4) @(posedge cfg_clk);
          cfg_req <= 0;
          repeat (4) @(posedge cfg_clk);
          cfg_rst_n <= 1;
          repeat (40) @(posedge cfg_clk);
          reg_check(REG_DEFAULT);
          case_end("request presented in a register-port reset is ignored");
          running = 0;
        end
      join
      drain();
      cut_slow_write_case();
      check_memories_kept();
      check_counters();
    endtask

    // core reset at a chosen clk cycle of a write to flow table entry 0x1F0
    task core_reset_during_write(int delay, bit [63:0] value);
      bit [31:0] rdata;
      bit error_flag;
      int status;
      reg_write(REG_MEM_ADDR, {13'b0, 3'(MEM_FLOW_TABLE), 7'b0, 9'h1F0});
      reg_write(8'h11, value[31:0]);
      reg_write(8'h12, value[63:32]);
      fork
        cfg_access(1, REG_MEM_CMD, 2, rdata, error_flag, status);
        begin
          @(posedge clk);
          wait (cfg_req === 1'b1);
          repeat (delay) @(posedge clk);
          rst_n <= 0;
          repeat (8) @(posedge clk);
          rst_n <= 1;
          repeat (2) @(posedge clk);
        end
      join
    endtask

    task check_table_around(int line);
      int list[$];
      list = '{line, 0, line ^ 1, line & 9'h0F0, line & 9'h1E0, line & 9'h100, line | 9'h00F, 9'h0FF, 9'h1FF};
      foreach (list[i])
        mem_check(MEM_FLOW_TABLE, list[i]);
    endtask

    task test_reset_both();
      configure(1);
      for (int n = 0; n < 10; n++)
        send(gen.any_frame());
      drain();

      // both at their minimum length, together
      case_begin();
      for (int n = 0; n < 8; n++)
        send(gen.any_frame());
      wait_cycles(20);
      fork
        core_reset_pulse(8);
        cfg_reset_pulse(8);
      join
      check_reset_values();
      check_memories_kept();
      restore_after_core_reset();
      drain();
      case_end("both resets together at minimum length");

      case_begin();
      for (int n = 0; n < 8; n++)
        send(gen.any_frame());
      wait_cycles(30);
      core_reset_pulse(8);
      check_reset_values();
      restore_after_core_reset();
      drain();
      case_end("core reset alone at minimum length");

      case_begin();
      for (int n = 0; n < 8; n++)
        send(gen.any_frame());
      wait_cycles(30);
      cfg_reset_pulse(8);
      reg_check(REG_TPID);
      reg_check(REG_CONTROL);
      drain();
      case_end("register-port reset alone at minimum length");

      // core reset in each cycle of a register-port write
      case_begin();
      for (int delay = 0; delay < 48; delay++) begin
        core_reset_during_write(delay, flow_entry(1, 0, 12'(delay), 16'h4000 + 16'(delay), 8'(PROG_U9), 8'(delay)));
        mem_check(MEM_FLOW_TABLE, 9'h1F0);
        mem_check(MEM_FLOW_TABLE, 0);
        if (delay % 8 == 7)
          check_table_around(9'h1F0);
      end
      case_end("core reset in each cycle of a flow table write");

      case_begin();
      for (int delay = 0; delay < 48; delay += 3) begin
        bit [31:0] rdata;
        bit error_flag;
        int status;
        fork
          cfg_access(0, REG_ETHERTYPE, 0, rdata, error_flag, status);
          begin
            @(posedge clk);
            wait (cfg_req === 1'b1);
            repeat (delay) @(posedge clk);
            rst_n <= 0;
            repeat (8) @(posedge clk);
            rst_n <= 1;
            repeat (2) @(posedge clk);
          end
        join
      end
      case_end("core reset in each cycle of a register read");

      case_begin();
      for (int line = 0; line < 512; line++)
        mem_check(MEM_FLOW_TABLE, line);
      case_end("flow table intact");

      case_begin();
      restore_after_core_reset();
      for (int n = 0; n < 20; n++)
        send(gen.any_frame());
      drain();
      check_counters();
      case_end("traffic after the resets");

      // capture mode: each reset pin drives its domain's reset directly
      case_begin();
      @(posedge clk);
      test_mode <= 1;
      wait_cycles(4);
      reg_check(REG_CONTROL);
      reg_check(REG_TPID);
      for (int n = 0; n < 10; n++)
        send(gen.any_frame());
      drain();
      check_counters();
      for (int n = 0; n < 6; n++)
        send(gen.any_frame());
      wait_cycles(40);
      fork
        core_reset_pulse(8);
        cfg_reset_pulse(8);
      join
      check_reset_values();
      check_memories_kept();
      restore_after_core_reset();
      for (int n = 0; n < 10; n++)
        send(gen.any_frame());
      drain();
      check_counters();
      @(posedge clk);
      test_mode <= 0;
      wait_cycles(4);
      case_end("both resets in test mode");
    endtask

    task review_r1();
      case_begin();
      latency_check = 1;
      // one tag, 8-byte sections from byte 34
      for (int n = 0; n < 3; n++) begin
        drain();
        send(gen.cplane_frame_with(gen.flow_named("c1 vlan 5"), 1, 8, 0, 0));
        drain();
      end
      for (int n = 0; n < 6; n++)
        send(gen.cplane_frame_with(gen.flow_named("c1 vlan 5"), 1, 8, 0, 0));
      // two tags, three sections
      for (int n = 0; n < 6; n++)
        send(gen.cplane_frame_with(gen.flow_named("c1 vlan 5"), 2, 3, 0, 0));
      // a 4-byte extension after each section
      for (int n = 0; n < 6; n++)
        send(gen.cplane_frame_with(gen.flow_named("c1 untagged"), 0, 7, 1, 1));
      drain();
      latency_check = 0;
      review_end("R1 descriptor latency with the walker's backlog");
    endtask

    task review_r2();
      longint start;
      case_begin();
      drain();
      wait_cycles(200);
      start = cyc;
      send(gen.simple_frame(gen.flow_named("u9"), 1, 2, 0, 0));
      drain(400);
      $display("R2: one frame through an idle block in %0d cycles", cyc - start);
      for (int n = 0; n < 40; n++) begin
        bytes_t b;
        int gap;
        b = gen.any_frame();
        gap = rng.range(0, 40);
        send(b, 0, gap, 30);
      end
      drain();
      review_end("R2 frames into an idle block and with gaps");
    endtask

    task review_r3();
      case_begin();
      ready_alternate = 1;
      for (int n = 0; n < 30; n++)
        send(gen.any_frame());
      drain();
      ready_alternate = 0;
      desc_ready_percent = 40;
      out_ready_percent = 60;
      for (int n = 0; n < 30; n++)
        send(gen.any_frame());
      drain();
      desc_ready_percent = 100;
      out_ready_percent = 100;
      review_end("R3 ready patterns on both outputs");
    endtask

    task review_r4();
      bytes_t b;
      int prbs[$];
      flow_def u9;
      case_begin();
      u9 = gen.flow_named("u9");
      for (int round = 0; round < 2; round++) begin
        send(gen.other_frame(16'h88F7, 60), 0, 0, 0, "ptp");
        send(gen.other_frame(16'h88CC, 120), 0, 0, 0, "lldp");
        // cut before its first section
        b = ethernet(rng, 0, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
        append(b, ecpri_message(0, 0, u9.flow, u9.seq, message_body(rng, u9, 2, 2, 0)));
        u9.seq += 1;
        b = b[0:25];
        send(b, 0, 0, 0, "cut");
        // a message without sections
        b = ethernet(rng, 0, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
        append(b, ecpri_message(0, 0, u9.flow, u9.seq, uplane_app(rng)));
        u9.seq += 1;
        pad_to(b, rng, 60);
        send(b, 0, 0, 0, "empty");
      end
      for (int n = 0; n < 10; n++)
        send(gen.any_frame());
      prbs = '{30};
      send(gen.uplane_frame_with(gen.flow_named("u16"), 1, prbs), 0, 0, 0, "1500 bytes");
      drain(20000);
      review_end("R4 frames without descriptors release their slots");
    endtask

    task review_r5();
      bytes_t b;
      bytes_t message;
      bytes_t body;
      int prbs[$];
      flow_def f;
      case_begin();
      // concatenated messages of odd payload size, padded to 4 bytes
      f = gen.flow_named("u12");
      b = ethernet(rng, 1, 5, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
      body = uplane_app(rng);
      append(body, uplane_section(rng, 1, 3, 4, 37));
      message = ecpri_message(1, 0, f.flow, f.seq, body);
      f.seq += 1;
      if (message.size() != 127)
        fail("bench: first message is not 123 bytes of payload");
      append(b, message);
      put_random(b, rng, 1);
      f = gen.flow_named("u12 with udCompHdr");
      body = uplane_app(rng);
      append(body, uplane_section(rng, 2, 1, 6, 37));
      message = ecpri_message(1, 0, f.flow, f.seq, body);
      f.seq += 1;
      append(b, message);
      put_random(b, rng, roundup4(message.size()) - message.size());
      f = gen.flow_named("c1 vlan 5");
      body = cplane_app(rng, 2);
      append(body, cplane_section(rng, 3, 0));
      append(body, cplane_section(rng, 4, 0));
      append(b, ecpri_message(0, 2, f.flow, f.seq, body));
      f.seq += 1;
      pad_to(b, rng, 60);
      send(b, 0, 0, 0, "concatenated odd sizes");
      // two-section messages at 9-, 12- and 14-bit BFP
      prbs = '{3, 5};
      send(gen.uplane_frame_with(gen.flow_named("u9"), 0, prbs));
      send(gen.uplane_frame_with(gen.flow_named("u12"), 1, prbs));
      send(gen.uplane_frame_with(gen.flow_named("u14"), 1, prbs));
      // 20 PRBs of 37 bytes, and a second section near byte 760
      prbs = '{20, 2};
      send(gen.uplane_frame_with(gen.flow_named("u12"), 1, prbs));
      prbs = '{17, 12};
      send(gen.uplane_frame_with(gen.flow_named("u14"), 1, prbs));
      // a 1,020-byte extension
      send(gen.cplane_frame_with(gen.flow_named("c1 untagged"), 0, 2, 1, 255));
      drain();
      review_end("R5 concatenation padding, PRB sizes and long extensions");
    endtask

    task review_r6();
      bytes_t b;
      bytes_t body;
      int prbs[$];
      flow_def f;
      case_begin();
      // extLen 0 with ef set
      f = gen.flow_named("c1 untagged");
      body = cplane_app(rng, 2);
      append(body, cplane_section(rng, 1, 1));
      put8(body, 8'h81);
      put8(body, 0);
      put_random(body, rng, 10);
      send(gen.frame_of_body(f, body, 0, 60), 0, 0, 0, "extLen 0");
      send(gen.any_frame());
      // a length past tlast, then a good frame
      prbs = '{10};
      b = gen.uplane_frame_with(gen.flow_named("u9"), 0, prbs);
      b = b[0:99];
      send(b, 0, 0, 0, "past tlast");
      send(gen.any_frame());
      // a chain longer than the step cap
      body = cplane_app(rng, 1);
      append(body, cplane_section(rng, 1, 1));
      for (int e = 0; e < 100; e++)
        append(body, cplane_extension(rng, e < 99, 1));
      send(gen.frame_of_body(f, body, 0, 60), 0, 0, 0, "step cap");
      send(gen.any_frame());
      // randomly corrupted headers
      for (int n = 0; n < 40; n++) begin
        b = gen.corrupted(gen.any_frame());
        if (gen.clear_frame(b))
          send(b);
      end
      drain();
      review_end("R6 walker guards");
    endtask

    task review_r7();
      case_begin();
      for (int offset = 0; offset < 14; offset++) begin
        send(gen.long_frame(), 0, 0, 0, "long");
        send(gen.any_frame());
        wait_trigger("long", 0);
        wait_cycles(offset);
        core_reset_pulse(8);
        check_memories_kept();
        restore_after_core_reset();
        drain();
      end
      review_end("R7 core reset in each cycle of a frame");
    endtask

    task review_r8();
      case_begin();
      for (int delay = 0; delay < 20; delay += 2) begin
        reg_write(REG_MEM_ADDR, {13'b0, 3'(MEM_FLOW_TABLE), 7'b0, 9'(gen.free_index(delay))});
        reg_write(8'h11, rng.next());
        reg_write(8'h12, {1'b0, 31'(rng.next())});
        cfg_reset_during(1, REG_MEM_CMD, 2, delay, 8);
        mem_check(MEM_FLOW_TABLE, gen.free_index(delay));
      end
      for (int delay = 0; delay < 40; delay += 5) begin
        bit [31:0] rdata;
        bit error_flag;
        int status;
        fork
          cfg_access(0, REG_HASH_SEED, 0, rdata, error_flag, status);
          begin
            @(posedge clk);
            wait (cfg_req === 1'b1);
            repeat (delay) @(posedge clk);
            core_reset_pulse(8);
          end
        join
        restore_after_core_reset();
      end
      reg_check(REG_HASH_SEED);
      review_end("R8 register port across both resets");
    endtask

    task review_r9();
      int lines[4];
      case_begin();
      lines = '{512, 512, 256, 512};
      reg_write(REG_CONTROL, 0);
      drain();
      for (int memory = 0; memory < 4; memory++) begin
        int ends[2];
        ends = '{0, lines[memory] - 1};
        foreach (ends[e]) begin
          int id;
          bit [127:0] keep;
          bit keep_known;
          id = model.memory_item({13'b0, 3'(memory), 7'b0, 9'(ends[e])});
          keep = model.item_value[id];
          keep_known = model.item_known[id] == ALL;
          for (int b = 0; b < 128; b += 9)
            mem_write(memory, ends[e], ALL ^ (128'b1 << b));
          mem_check(memory, ends[e]);
          mem_write(memory, ends[e], '1);
          mem_check(memory, ends[e]);
          mem_write(memory, ends[e], '0);
          mem_check(memory, ends[e]);
          if (keep_known)
            mem_write(memory, ends[e], keep);
        end
      end
      reg_write(REG_CONTROL, 1);
      for (int n = 0; n < 10; n++)
        send(gen.any_frame());
      drain();
      review_end("R9 every macro at its first and last line");
    endtask

    // second review
    task review_s1();
      bytes_t b;
      bytes_t body;
      flow_def f;
      case_begin();
      f = gen.flow_named("u9");
      b = ethernet(rng, 0, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
      body = uplane_app(rng);
      append(body, uplane_section(rng, 1, 1, 4, 28));
      append(b, ecpri_message(1, 0, f.flow, f.seq, body));
      f.seq += 1;
      if (b.size() != 58)
        fail($sformatf("bench: first message ends at %0d", b.size()));
      put8(b, 8'h10);
      put8(b, 0);
      put16(b, 40);
      send(b, 0, 0, 0, "62 bytes");
      for (int n = 0; n < 12; n++)
        send(gen.any_frame());
      drain(5000);
      review_end("S1 62-byte frame, second common header cut at tlast");
    endtask

    task review_s2();
      case_begin();
      for (int delay = 0; delay < 44; delay += 4) begin
        core_reset_during_write(delay, flow_entry(1, 0, 12'(delay), 16'h5000 + 16'(delay), 8'(PROG_U9), 8'(delay)));
        check_table_around(9'h1F0);
      end
      restore_after_core_reset();
      for (int n = 0; n < 10; n++)
        send(gen.any_frame());
      drain();
      review_end("S2 core reset during a write to flow table entry 0x1F0");
    endtask

    task review_s3();
      flow_def a;
      flow_def b_flow;
      bytes_t b;
      int prbs[$];
      case_begin();
      a = gen.flow_named("roe a");
      b_flow = gen.flow_named("roe b");
      prbs = '{2};
      send(gen.uplane_frame_with(a, 0, prbs));
      send(gen.uplane_frame_with(b_flow, 0, prbs));
      drain();
      mem_check(MEM_FLOW_CONTEXT, gen.index_of(b_flow));
      // a's frame whose flow ID reads as b's, with a MAC error
      b = gen.uplane_frame_with(a, 0, prbs);
      b[15] = b_flow.flow[7:0];
      send(b, 1, 0, 0, "flow id error");
      drain();
      mem_check(MEM_FLOW_CONTEXT, gen.index_of(b_flow));
      mem_check(MEM_FLOW_CONTEXT, gen.index_of(a));
      send(gen.uplane_frame_with(b_flow, 0, prbs));
      send(gen.uplane_frame_with(a, 0, prbs));
      drain();
      review_end("S3 errored RoE frame leaves the stream offset");
    endtask

    task review_s4();
      case_begin();
      latency_check = 1;
      latency_case_max = 0;
      for (int n = 0; n < 4; n++) begin
        drain();
        send(gen.latency_frame(4));
        drain();
      end
      for (int n = 0; n < 6; n++)
        send(gen.latency_frame(4));
      drain();
      latency_check = 0;
      $display("S4: latency at most %0d cycles", latency_case_max);
      review_end("S4 key and first section header in beat 1");
    endtask

    task review_s5();
      bit running;
      flow_def f;
      case_begin();
      f = gen.flow_named("c1 vlan 100");
      running = 1;
      fork
        stream('{f}, 1000, 4, running);
        begin
          wait_cycles(300);
          program_switch(f, PROG_SWITCH_A, 0);
          wait_cycles(500);
          program_switch(f, PROG_SWITCH_B, 2);
          wait_cycles(500);
          program_switch(f, PROG_SWITCH_A, 1);
          wait_cycles(300);
          running = 0;
        end
      join
      drain();
      review_end("S5 two-line program replaced in traffic");
    endtask

    // flows of the two-pass runs and the directed checks, each on a flow
    // table line that no generator flow, miss key or reset case uses
    flow_def extra_flows[$];

    function flow_def extra_flow(string name, int vlan, int flow, int program_index, int queue, int plane,
                                 int header_bytes, int bytes_per_prb);
      flow_def f;
      bit used[int];
      used[0] = 1;
      used[9'h1F0] = 1;
      foreach (gen.flows[i])
        used[gen.index_of(gen.flows[i])] = 1;
      foreach (gen.miss_flows[i])
        used[gen.index_of(gen.miss_flows[i])] = 1;
      foreach (extra_flows[i])
        used[gen.index_of(extra_flows[i])] = 1;
      f = gen.make_flow(name, 0, vlan, flow, program_index, queue, plane, header_bytes, bytes_per_prb);
      while (used.exists(gen.index_of(f)))
        f.flow = f.flow + 16'd1;
      extra_flows.push_back(f);
      return f;
    endfunction

    // programs of 7 and 8 fields, each of whose sections takes the
    // extractor's second cycle (six slots), and flows that use them
    flow_def wide_flows[$];

    task install_wide();
      bit [127:0] line0;
      bit [127:0] line1;
      uplane_wide_program(7, 25, line0, line1);
      mem_write(MEM_PROGRAM, PROG_U7F, line0);
      mem_write(MEM_PROGRAM, PROG_U7F + 1, line1);
      uplane_wide_program(8, 25, line0, line1);
      mem_write(MEM_PROGRAM, PROG_U8F, line0);
      mem_write(MEM_PROGRAM, PROG_U8F + 1, line1);
      cplane_wide_program(7, line0, line1);
      mem_write(MEM_PROGRAM, PROG_C7, line0);
      mem_write(MEM_PROGRAM, PROG_C7 + 1, line1);
      cplane_wide_program(8, line0, line1);
      mem_write(MEM_PROGRAM, PROG_C8, line0);
      mem_write(MEM_PROGRAM, PROG_C8 + 1, line1);
      wide_flows.delete();
      wide_flows.push_back(extra_flow("u7 untagged", 0, 16'h0300, PROG_U7F, 20, PLANE_U, 4, 25));
      wide_flows.push_back(extra_flow("u7 vlan 5", 5, 16'h0310, PROG_U7F, 21, PLANE_U, 4, 25));
      wide_flows.push_back(extra_flow("u8 untagged", 0, 16'h0320, PROG_U8F, 22, PLANE_U, 4, 25));
      wide_flows.push_back(extra_flow("u8 vlan 100", 100, 16'h0330, PROG_U8F, 23, PLANE_U, 4, 25));
      wide_flows.push_back(extra_flow("c7 untagged", 0, 16'h1300, PROG_C7, 24, PLANE_C, 8, 0));
      wide_flows.push_back(extra_flow("c7 vlan 5", 5, 16'h1310, PROG_C7, 25, PLANE_C, 8, 0));
      wide_flows.push_back(extra_flow("c8 untagged", 0, 16'h1320, PROG_C8, 26, PLANE_C, 8, 0));
      wide_flows.push_back(extra_flow("c8 vlan 100", 100, 16'h1330, PROG_C8, 27, PLANE_C, 8, 0));
      foreach (wide_flows[i])
        install_flow(wide_flows[i]);
    endtask

    // a 64-byte frame of a wide flow; headers is its walker_cycles count,
    // which every shape keeps at 8 or below
    function bytes_t wide_frame(output int headers, output string shape);
      flow_def f;
      bytes_t body;
      bytes_t b;
      int steps[$];
      int kind;
      int tags;
      int tags_max;
      f = wide_flows[rng.range(0, wide_flows.size() - 1)];
      kind = f.plane == PLANE_U ? rng.range(0, 1) : rng.range(2, 4);
      tags_max = kind == 1 || kind == 3 ? 1 : 2;
      tags = f.vlan == 0 ? (rng.chance(60) ? 0 : rng.range(1, tags_max)) : rng.range(1, tags_max);
      steps.push_back(STEP_ETHERNET);
      for (int t = 0; t < tags; t++)
        steps.push_back(STEP_TAG);
      steps.push_back(STEP_MESSAGE);
      steps.push_back(STEP_APPLICATION);
      case (kind)
        0: begin
          body = uplane_app(rng);
          append(body, uplane_section(rng, rng.range(0, 4095), 1, 4, 25));
          steps.push_back(STEP_WIDE_SECTION);
          steps.push_back(STEP_SKIP);
          shape = "u-plane, one section of one PRB";
        end
        1: begin
          body = uplane_app(rng);
          append(body, uplane_section(rng, rng.range(0, 4095), 0, 4, 25));
          append(body, uplane_section(rng, rng.range(0, 4095), 0, 4, 25));
          steps.push_back(STEP_WIDE_SECTION);
          steps.push_back(STEP_WIDE_SECTION);
          shape = "u-plane, two empty sections";
        end
        2: begin
          body = cplane_app(rng, 1);
          append(body, cplane_section(rng, rng.range(0, 4095), 0));
          steps.push_back(STEP_WIDE_SECTION);
          shape = "c-plane, one section";
        end
        3: begin
          body = cplane_app(rng, 2);
          append(body, cplane_section(rng, rng.range(0, 4095), 0));
          append(body, cplane_section(rng, rng.range(0, 4095), 0));
          steps.push_back(STEP_WIDE_SECTION);
          steps.push_back(STEP_WIDE_SECTION);
          shape = "c-plane, two sections";
        end
        default: begin
          body = cplane_app(rng, 1);
          append(body, cplane_section(rng, rng.range(0, 4095), 1));
          append(body, cplane_extension(rng, 0, 1));
          steps.push_back(STEP_WIDE_SECTION);
          steps.push_back(STEP_EXTENSION);
          shape = "c-plane, one section with an extension";
        end
      endcase
      b = gen.frame_of_body(f, body, tags, 64);
      if (b.size() != 64)
        fail($sformatf("bench: wide frame of %0d bytes", b.size()));
      headers = walker_cycles(b.size(), steps);
      return b;
    endfunction

    // frames offered at 10 Gb/s: frame n is offered from cycle base + n * 8.26
    // (84 bytes with preamble and gap). Returns the rate carried, from the
    // first beat of frame skip to the last beat of the last frame, in Gb/s;
    // a stream that keeps up measures at least 10.
    task paced_stream(bytes_t frames[$], string names[$], int skip, string label, output real gbps);
      real period;
      longint base;
      longint span;
      int count;
      count = frames.size();
      period = 84.0 * 8.0 / (10.0 * clk_period);
      gbps = 0.0;
      log_first.delete();
      log_last.delete();
      ingress_log = 1;
      base = cyc + 20;
      foreach (frames[n]) begin
        send(frames[n], 0, 0, 0, names[n]);
        tx_queue[tx_queue.size() - 1].not_before = base + longint'($ceil(real'(n) * period));
      end
      wait_sent(count * 40);
      drain();
      ingress_log = 0;
      if (log_first.size() != count || log_last.size() != count) begin
        fail($sformatf("bench: %0d frame starts and %0d frame ends logged of %0d", log_first.size(),
                       log_last.size(), count));
        return;
      end
      span = log_last[count - 1] - log_first[skip] + 1;
      gbps = real'(count - skip) * 84.0 * 8.0 / (real'(span) * clk_period);
      $display("%s: offered one frame every %0.2f cycles; %0d frames in %0d cycles, %0.2f cycles a frame",
               label, period, count - skip, span, real'(span) / real'(count - skip));
    endtask

    // a 64-byte stream at 10 Gb/s in which every section's program names 7
    // or 8 fields. Specification (Latency and throughput, Descriptors): a
    // frame takes max(B, H) walker cycles, H counting one more for each
    // section that takes a second extractor cycle, so a stream whose frames
    // all have max(B, H) <= 8.26 is carried at the line rate, 10 Gb/s.
    task test_two_pass_rate();
      int count[string];
      bytes_t frames[$];
      string names[$];
      int bound_cycles;
      real gbps;
      real bound;
      configure(0);
      install_wide();
      // the ingress discards the first frame after the reset
      send(gen.any_frame());
      drain();
      bound_cycles = 0;
      for (int n = 0; n < 1000; n++) begin
        bytes_t b;
        int headers;
        int cycles;
        string shape;
        b = wide_frame(headers, shape);
        cycles = headers > 4 ? headers : 4;
        if (cycles > bound_cycles)
          bound_cycles = cycles;
        if (real'(cycles) > 84.0 * 8.0 / (10.0 * clk_period))
          fail($sformatf("bench: a frame of %0d walker cycles in the line-rate stream", cycles));
        if (!count.exists(shape))
          count[shape] = 0;
        count[shape]++;
        frames.push_back(b);
        names.push_back(shape);
      end
      foreach (count[shape])
        $display("two_pass_rate: %0d frames, %s", count[shape], shape);
      $display("two_pass_rate: at most %0d walker cycles a frame, max(B, H) with the second extractor cycles",
               bound_cycles);
      paced_stream(frames, names, 100, "two_pass_rate", gbps);
      bound = 10.0;
      $display("two_pass_rate: measured %0.2f Gb/s, bound %0.2f Gb/s", gbps, bound);
      $display("FIGURE two_pass_gbps_64b %0.2f", gbps);
      if (gbps < bound)
        fail($sformatf("two-pass stream at 64 bytes carried at %0.2f Gb/s, below its bound of %0.2f Gb/s", gbps, bound));
      random_streams(1, 12, 100);
      check_counters();
    endtask

    // frames offered back to back as fast as the bus allows, sections of
    // 7- and 8-field programs mixed with short ones, desc_ready held high.
    // Specification (Latency and throughput): a descriptor leaves at most 14
    // cycles after the ingress handshake of the beat that completes its
    // section header, at any offered rate, since the ingress may hold
    // s_axis_tready low.
    task test_two_pass_latency();
      int count[string];
      int frames;
      configure(0);
      install_wide();
      // the ingress discards the first frame after the reset
      send(gen.any_frame());
      drain();
      desc_ready_percent = 100;
      out_ready_percent = 100;
      latency_check = 1;
      latency_max = 0;
      frames = 480;
      for (int n = 0; n < frames; n++) begin
        bytes_t b;
        string name;
        int kind;
        kind = rng.range(0, 99);
        if (kind < 40) begin
          // short programs: 0 to 6 fields, one extractor cycle a section
          b = gen.drawn_frame(gen.flows, 0, 10, 1, 4, 3, 30);
          name = "one-pass";
        end else if (kind < 75) begin
          int headers;
          string shape;
          b = wide_frame(headers, shape);
          name = "two-pass, 64 bytes";
        end else begin
          b = gen.drawn_frame(wide_flows, 0, wide_flows.size() - 1, 1, 4, 3, 30);
          name = "two-pass, 1 to 4 sections";
        end
        if (!count.exists(name))
          count[name] = 0;
        count[name]++;
        send(b, 0, 0, 0, name);
      end
      foreach (count[name])
        $display("two_pass_latency: %0d %s frames", count[name], name);
      wait_sent(frames * 200);
      drain();
      latency_check = 0;
      $display("two_pass_latency: worst descriptor latency %0d cycles over %0d descriptors (limit 14)",
               latency_max, latency_count);
      $display("FIGURE two_pass_latency_max %0d", latency_max);
      random_streams(0, 12, 100);
      check_counters();
    endtask

    // Walker cycles of a frame as the specification counts them (Latency and
    // throughput): max(B, H), H one cycle for each step, a payload skip
    // included. A section of more than EXTRACTOR_SLOTS fields costs one more
    // where the next header, past any eCPRI headers, is a section or
    // application header.
    function int walker_cycles(int bytes, int steps[$]);
      int headers;
      headers = 0;
      foreach (steps[i]) begin
        headers++;
        if (steps[i] == STEP_WIDE_SECTION) begin
          int next;
          next = i + 1;
          while (next < steps.size() && steps[next] == STEP_MESSAGE)
            next++;
          if (next < steps.size() && (steps[next] == STEP_SECTION || steps[next] == STEP_WIDE_SECTION
                                      || steps[next] == STEP_APPLICATION))
            headers++;
        end
      end
      return beats_of(bytes) > headers ? beats_of(bytes) : headers;
    endfunction

    function int program_fields(int program_index);
      bit [127:0] line0;
      bit [127:0] line1;
      case (program_index)
        PROG_U7F: uplane_wide_program(7, 25, line0, line1);
        PROG_U8F: uplane_wide_program(8, 25, line0, line1);
        PROG_C7: cplane_wide_program(7, line0, line1);
        PROG_C8: cplane_wide_program(8, line0, line1);
        default: line0 = gen.program_lines[program_index];
      endcase
      return line0[0] ? int'(line0[4:1]) : 0;
    endfunction

    // eCPRI flows of the random streams: the table's u-plane and c-plane
    // flows and the wide ones
    flow_def stream_flows[$];

    function bytes_t stream_message_body(thdr_random draw, flow_def f, bit line_rate, ref int steps[$]);
      bytes_t body;
      int sections;
      int section_step;
      section_step = program_fields(f.program_index) > EXTRACTOR_SLOTS ? STEP_WIDE_SECTION : STEP_SECTION;
      sections = line_rate ? draw.range(1, 2) : draw.range(1, 3);
      steps.push_back(STEP_APPLICATION);
      if (f.plane == PLANE_C) begin
        body = cplane_app(draw, sections);
        for (int n = 0; n < sections; n++) begin
          int extensions;
          extensions = draw.chance(40) ? draw.range(1, 2) : 0;
          append(body, cplane_section(draw, draw.range(0, 4095), extensions > 0));
          steps.push_back(section_step);
          for (int e = 0; e < extensions; e++) begin
            append(body, cplane_extension(draw, e < extensions - 1, line_rate ? 1 : draw.range(1, 2)));
            steps.push_back(STEP_EXTENSION);
          end
        end
      end else begin
        body = uplane_app(draw);
        for (int n = 0; n < sections; n++) begin
          int prbs;
          prbs = draw.chance(50) ? 0 : draw.range(1, line_rate ? 1 : 3);
          append(body, uplane_section(draw, draw.range(0, 4095), prbs, f.header_bytes, f.bytes_per_prb));
          steps.push_back(section_step);
          if (prbs * f.bytes_per_prb > 0)
            steps.push_back(STEP_SKIP);
        end
      end
      return body;
    endfunction

    // One frame of one to three concatenated messages of flows that share
    // the first tag's VLAN ID, now and then an unkeyed message among them.
    // Sequence numbers run on from each flow's seq, which the caller advances
    // for the flows in used once it keeps the frame.
    function bytes_t stream_frame(thdr_random draw, bit line_rate, output int steps[$], output flow_def used[$],
                                  output string shape);
      flow_def first;
      bytes_t b;
      int tags;
      int messages;
      int keyed;
      bit wide;
      bit extension;
      bit skip;
      steps.delete();
      used.delete();
      first = stream_flows[draw.range(0, stream_flows.size() - 1)];
      tags = first.vlan == 0 ? (draw.chance(60) ? 0 : draw.range(1, 2)) : draw.range(1, 2);
      messages = line_rate ? draw.range(1, 2) : draw.range(1, 3);
      b = ethernet(draw, tags, first.vlan, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
      steps.push_back(STEP_ETHERNET);
      for (int t = 0; t < tags; t++)
        steps.push_back(STEP_TAG);
      keyed = 0;
      for (int m = 0; m < messages; m++) begin
        bytes_t body;
        bytes_t message;
        bit more;
        more = m < messages - 1;
        steps.push_back(STEP_MESSAGE);
        if (m > 0 && draw.chance(20)) begin
          put_random(body, draw, 4 * draw.range(1, 3));
          message = ecpri_message(more, 5, 16'(draw.next()), 8'(draw.next()), body);
        end else begin
          flow_def f;
          bit [7:0] number;
          f = m == 0 ? first : stream_flows[draw.range(0, stream_flows.size() - 1)];
          while (f.vlan != first.vlan)
            f = stream_flows[draw.range(0, stream_flows.size() - 1)];
          number = f.seq;
          foreach (used[i])
            if (used[i] == f)
              number++;
          used.push_back(f);
          body = stream_message_body(draw, f, line_rate, steps);
          message = ecpri_message(more, f.plane == PLANE_C ? 2 : 0, f.flow, number, body);
          keyed++;
        end
        append(b, message);
        put_random(b, draw, roundup4(message.size()) - message.size());
      end
      pad_to(b, draw, line_rate ? 64 : 60);

      wide = 0;
      extension = 0;
      skip = 0;
      foreach (steps[i]) begin
        wide |= steps[i] == STEP_WIDE_SECTION;
        extension |= steps[i] == STEP_EXTENSION;
        skip |= steps[i] == STEP_SKIP;
      end
      // plain concatenation, since a ?: of strings inside $sformatf pads
      // them to one width in the simulator
      shape = $sformatf("%0d keyed", keyed);
      if (messages > keyed)
        shape = {shape, " and 1 unkeyed"};
      if (wide)
        shape = {shape, ", two-pass"};
      else
        shape = {shape, ", one-pass"};
      if (extension)
        shape = {shape, ", extensions"};
      if (skip)
        shape = {shape, ", payload skips"};
      return b;
    endfunction

    // Random streams, offered back to back or at 10 Gb/s, with desc_ready
    // high. Every descriptor is held to 14 cycles, and every line-rate
    // stream, whose 64-byte frames take at most 8 walker cycles, to 10 Gb/s.
    task random_streams(bit line_rate, int streams, int frames);
      int count[string];
      int by_cycles[int];
      string label;
      int total;
      real slowest;
      label = line_rate ? "random line-rate streams" : "random back-to-back streams";
      stream_flows.delete();
      foreach (gen.flows[i])
        if (gen.flows[i].plane == PLANE_U || gen.flows[i].plane == PLANE_C)
          stream_flows.push_back(gen.flows[i]);
      foreach (wide_flows[i])
        stream_flows.push_back(wide_flows[i]);
      drain();
      latency_report();
      desc_ready_percent = 100;
      out_ready_percent = 100;
      latency_open();
      total = 0;
      slowest = 1000.0;
      for (int s = 0; s < streams; s++) begin
        thdr_random draw;
        bytes_t list[$];
        string names[$];
        draw = new(64'(seed) * 64'd1000003 + 64'(s) * 64'd7919 + (line_rate ? 64'd5 : 64'd11));
        for (int n = 0; n < frames; n++) begin
          bytes_t b;
          int steps[$];
          flow_def used[$];
          string shape;
          int cycles;
          for (int attempt = 0; attempt < 200; attempt++) begin
            b = stream_frame(draw, line_rate, steps, used, shape);
            cycles = walker_cycles(b.size(), steps);
            if (!line_rate || (b.size() == 64 && cycles <= 8))
              break;
          end
          if (line_rate && (b.size() != 64 || cycles > 8))
            fail("bench: no 64-byte frame of at most 8 walker cycles drawn");
          foreach (used[i])
            used[i].seq++;
          if (!by_cycles.exists(cycles))
            by_cycles[cycles] = 0;
          by_cycles[cycles]++;
          if (!count.exists(shape))
            count[shape] = 0;
          count[shape]++;
          list.push_back(b);
          names.push_back(shape);
        end
        total += frames;
        if (line_rate) begin
          real gbps;
          paced_stream(list, names, 10, $sformatf("%s, stream %0d", label, s), gbps);
          if (gbps < slowest)
            slowest = gbps;
          if (gbps < 10.0)
            fail($sformatf("%s, stream %0d carried at %0.2f Gb/s, below 10 Gb/s", label, s, gbps));
        end else begin
          foreach (list[n])
            send(list[n], 0, 0, 0, names[n]);
          wait_sent(frames * 200);
          drain();
        end
      end
      latency_report();
      latency_close(label);
      $display("%s: %0d streams of run seed %0d, %0d frames", label, streams, seed, total);
      foreach (count[shape])
        $display("%s: %0d frames, %s", label, count[shape], shape);
      foreach (by_cycles[cycles])
        $display("%s: %0d frames of %0d walker cycles", label, by_cycles[cycles], cycles);
      if (line_rate) begin
        $display("%s: slowest stream %0.2f Gb/s, bound 10.00 Gb/s", label, slowest);
        $display("FIGURE random_stream_gbps_min %0.2f", slowest);
      end
    endtask

    // third review: lead between frames and the extractor's second cycle
    function bytes_t sections_frame(flow_def f, int sections);
      bytes_t body;
      body = uplane_app(rng);
      for (int s = 0; s < sections; s++)
        append(body, uplane_section(rng, rng.range(0, 4095), 0, f.header_bytes, f.bytes_per_prb));
      return gen.frame_of_body(f, body, 0, 64);
    endfunction

    // two keyed messages, one empty section each, untagged
    function bytes_t message_pair(flow_def first, flow_def second);
      bytes_t b;
      b = ethernet(rng, 0, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
      for (int m = 0; m < 2; m++) begin
        flow_def f;
        bytes_t body;
        f = m == 0 ? first : second;
        body = uplane_app(rng);
        append(body, uplane_section(rng, rng.range(0, 4095), 0, f.header_bytes, f.bytes_per_prb));
        append(b, ecpri_message(m == 0, 0, f.flow, f.seq, body));
        f.seq = f.seq + 8'd1;
      end
      pad_to(b, rng, 64);
      return b;
    endfunction

    // frames of max(B, H) <= 8 at 10 Gb/s
    task line_rate_case(bytes_t frames[$], string label);
      string names[$];
      real gbps;
      foreach (frames[n]) begin
        if (frames[n].size() != 64)
          fail($sformatf("bench: %s frame of %0d bytes", label, frames[n].size()));
        names.push_back(label);
      end
      paced_stream(frames, names, 20, label, gbps);
      $display("%s: %0.2f Gb/s, bound 10.00 Gb/s", label, gbps);
      if (gbps < 10.0)
        fail($sformatf("%s carried at %0.2f Gb/s, below 10 Gb/s", label, gbps));
    endtask

    task review_t1();
      bytes_t frames[$];
      flow_def f;
      case_begin();
      f = gen.flow_named("u8 untagged");
      for (int n = 0; n < 120; n++)
        frames.push_back(sections_frame(f, 5));
      line_rate_case(frames, "T1");
      review_end("T1 five one-pass sections in a 64-byte frame at 10 Gb/s");
    endtask

    task review_t2();
      bytes_t frames[$];
      flow_def first;
      flow_def second;
      case_begin();
      first = gen.flow_named("u8 untagged");
      second = gen.flow_named("u9");
      for (int n = 0; n < 120; n++)
        frames.push_back(message_pair(first, second));
      line_rate_case(frames, "T2");
      review_end("T2 two concatenated one-pass messages in a 64-byte frame at 10 Gb/s");
    endtask

    // H is 8 with the one extra cycle of the first section, which an
    // application header follows
    task review_t3();
      bytes_t frames[$];
      case_begin();
      for (int n = 0; n < 120; n++)
        frames.push_back(message_pair(wide_flows[0], wide_flows[2]));
      line_rate_case(frames, "T3");
      review_end("T3 two concatenated messages of two-pass sections in a 64-byte frame at 10 Gb/s");
    endtask

    task latency_case(flow_def f, int sections, string label);
      latency_check = 1;
      latency_case_max = 0;
      for (int n = 0; n < 60; n++)
        send(sections_frame(f, sections));
      drain();
      latency_check = 0;
      $display("%s: latency at most %0d cycles", label, latency_case_max);
    endtask

    task review_t4();
      case_begin();
      latency_case(wide_flows[0], 4, "T4");
      review_end("T4 back-to-back frames of four two-pass sections within 14 cycles");
    endtask

    task review_t5();
      case_begin();
      latency_case(gen.flow_named("u8 untagged"), 5, "T5");
      review_end("T5 back-to-back frames of five one-pass sections within 14 cycles");
    endtask

    // The key is whole but the application header lies past the frame's end.
    // The walk error ends the frame, and its record must still carry the miss.
    task review_t6();
      bytes_t b;
      case_begin();
      for (int n = 0; n < 4; n++) begin
        b = gen.simple_frame(gen.miss_flows[0], 1, 0, 0, 1);
        b = b[0:25];
        send(b, 0, 0, 0, "cut after the common header");
        send(gen.any_frame());
      end
      drain();
      check_counters();
      review_end("T6 frame cut at the end of its common header keeps the miss");
    endtask

    // fourth review: hold of the third and fourth beats, and the next
    // frame's key beat behind two-pass sections
    function bytes_t two_tag_sections_frame(flow_def f, int sections);
      bytes_t body;
      body = uplane_app(rng);
      for (int s = 0; s < sections; s++)
        append(body, uplane_section(rng, rng.range(0, 4095), 0, f.header_bytes, f.bytes_per_prb));
      return gen.frame_of_body(f, body, 2, 64);
    endfunction

    // With two tags the third beat completes four two-pass section headers
    // and the fourth beat one to three more. The fourth beat is held only by
    // the key, so its last descriptor waits for all of the third beat's.
    task review_u1();
      case_begin();
      latency_check = 1;
      latency_case_max = 0;
      for (int sections = 5; sections <= 7; sections++) begin
        drain();
        send(two_tag_sections_frame(wide_flows[3], sections));
      end
      drain();
      latency_check = 0;
      $display("U1: latency at most %0d cycles", latency_case_max);
      review_end("U1 lone frame of five to seven two-pass sections within 14 cycles");
    endtask

    // The lead frame's four two-pass sections all end in its third beat. The
    // next frame's second beat, which completes its first section header, is
    // taken as soon as the lead frame's last beat is.
    task review_u2();
      case_begin();
      latency_check = 1;
      latency_case_max = 0;
      for (int n = 0; n < 3; n++) begin
        drain();
        send(two_tag_sections_frame(wide_flows[3], 4));
        send(gen.latency_frame(4));
      end
      drain();
      latency_check = 0;
      $display("U2: latency at most %0d cycles", latency_case_max);
      review_end("U2 section header in the second beat behind four two-pass sections within 14 cycles");
    endtask

    // fifth review: backlog of long two-pass frames, of short sections after
    // a payload skip, and of a third beat behind 4-byte sections
    task latency_open();
      latency_check = 1;
      latency_case_max = 0;
    endtask

    function void latency_close(string label);
      latency_check = 0;
      $display("%s: latency at most %0d cycles", label, latency_case_max);
    endfunction

    // Every empty section of the 8-field program takes the extractor's second
    // cycle, so one beat of sections costs the walker eight cycles.
    // Rule (Latency and throughput): the ingress holds s_axis_tready low while the aligner is more than a few beats ahead of the walker, so that every descriptor leaves within 14 cycles.
    task review_v1();
      case_begin();
      latency_open();
      for (int sections = 24; sections < 32; sections++) begin
        drain();
        send(sections_frame(wide_flows[2], sections));
        send(gen.latency_frame(4));
      end
      drain();
      latency_close("V1");
      review_end("V1 frames of 24 to 31 two-pass sections and the frame after them within 14 cycles");
    endtask

    // Rule (Latency and throughput): the ingress allows a larger lead during a payload skip, and the descriptors of the sections after it still leave within 14 cycles.
    task review_v2();
      flow_def f;
      case_begin();
      f = gen.flow_named("u8 untagged");
      latency_open();
      for (int prbs = 4; prbs <= 8; prbs += 4)
        for (int sections = 6; sections < 22; sections += 3) begin
          bytes_t body;
          drain();
          body = uplane_app(rng);
          append(body, uplane_section(rng, 0, prbs, 4, 25));
          for (int s = 1; s <= sections; s++)
            append(body, uplane_section(rng, s, 0, 4, 25));
          send(gen.frame_of_body(f, body, 0, 64));
        end
      drain();
      latency_close("V2");
      review_end("V2 empty sections after a payload skip within 14 cycles");
    endtask

    // The frames of the third beat's lead check, with a fourth two-pass
    // section ending in the third beat of the later frame.
    // Rule (Latency and throughput): a later frame's third beat is taken when at most three minimum advances are left in the message, so its descriptors stay within 14 cycles.
    task review_v3();
      flow_def need;
      flow_def wide;
      bit [127:0] line0;
      bit [127:0] line1;
      case_begin();
      need_program(line0, line1);
      mem_write(MEM_PROGRAM, PROG_NEED, line0);
      mem_write(MEM_PROGRAM, PROG_NEED + 1, line1);
      need = extra_flow("v3 need", 0, 16'h5400, PROG_NEED, 43, PLANE_U, 4, 0);
      install_flow(need);
      wide = extra_flow("v3 wide", 6, 16'h5410, PROG_U8F, 44, PLANE_U, 4, 25);
      install_flow(wide);
      latency_open();
      for (int sections = 16; sections < 24; sections++) begin
        bytes_t body;
        drain();
        put_random(body, rng, 21);
        for (int s = 0; s < sections; s++)
          append(body, uplane_section(rng, s, 0, 4, 0));
        send(gen.frame_of_body(need, body, 0, 64));
        body = uplane_app(rng);
        for (int s = 0; s < 4; s++)
          append(body, uplane_section(rng, s, 0, 4, 25));
        send(gen.frame_of_body(wide, body, 1, 64));
      end
      drain();
      latency_close("V3");
      review_end("V3 four two-pass sections in the third beat behind 4-byte sections within 14 cycles");
    endtask

    // sixth review: message ends and unkeyed skips taken in the header steps
    int padding_crossings;

    function void append_message(ref bytes_t b, input bit concatenated, input int message_type, input flow_def f,
                                 input bytes_t body);
      bytes_t message;
      if (message_type == 0 || message_type == 2) begin
        message = ecpri_message(concatenated, message_type, f.flow, f.seq, body);
        f.seq += 1;
      end else begin
        message = ecpri_message(concatenated, message_type, 16'(rng.next()), 8'(rng.next()), body);
      end
      append(b, message);
      if (concatenated && b.size() % 16 > (b.size() + roundup4(message.size()) - message.size()) % 16)
        padding_crossings++;
      if (concatenated)
        put_random(b, rng, roundup4(message.size()) - message.size());
    endfunction

    // unkeyed message of any payload size, below 4 included
    function void append_unkeyed(ref bytes_t b, input bit concatenated, input int message_type, input int size);
      put8(b, 8'h10 | concatenated);
      put8(b, message_type);
      put16(b, size);
      put_random(b, rng, size);
      if (concatenated)
        put_random(b, rng, roundup4(size) - size);
    endfunction

    function bytes_t skip_section_body(int prbs);
      bytes_t body;
      body = uplane_app(rng);
      append(body, uplane_section(rng, rng.range(0, 4095), prbs, 4, 25));
      return body;
    endfunction

    task review_w1();
      flow_def first;
      flow_def second;
      case_begin();
      first = gen.flow_named("u8 untagged");
      second = gen.flow_named("u9");
      padding_crossings = 0;
      for (int tags = 0; tags <= 2; tags++)
        for (int prbs = 1; prbs <= 3; prbs++)
          for (int next = 1; next <= 3; next++) begin
            bytes_t b;
            b = ethernet(rng, tags, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
            append_message(b, 1, 0, first, skip_section_body(prbs));
            append_message(b, 1, 0, first, skip_section_body(next));
            append_message(b, 0, 0, second, message_body(rng, second, 2, 2, 0));
            pad_to(b, rng, 60);
            send(b, 0, 0, 0, "padded skips");
          end
      if (padding_crossings == 0)
        fail("bench: no padding crosses a beat boundary in W1");
      drain();
      check_counters();
      review_end("W1 concatenated messages that end in a payload skip, padding 1 to 3 bytes across beats");
    endtask

    task review_w2();
      flow_def header6;
      flow_def last;
      case_begin();
      header6 = gen.flow_named("u12 with udCompHdr");
      last = gen.flow_named("c1 vlan 5");
      for (int tags = 1; tags <= 2; tags++)
        for (int sections = 1; sections <= 5; sections++) begin
          bytes_t b;
          bytes_t body;
          b = ethernet(rng, tags, header6.vlan, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
          body = uplane_app(rng);
          for (int s = 0; s < sections; s++)
            append(body, uplane_section(rng, s, 0, 6, 37));
          append_message(b, 1, 0, header6, body);
          body = uplane_app(rng);
          append(body, uplane_section(rng, 7, 0, 6, 37));
          append(body, uplane_section(rng, 8, 1, 6, 37));
          append_message(b, 1, 0, header6, body);
          append_message(b, 0, 2, last, message_body(rng, last, 2, 0, 50));
          pad_to(b, rng, 60);
          send(b, 0, 0, 0, "header step ends");
        end
      drain();
      check_counters();
      review_end("W2 concatenated messages of 6-byte sections that end in a header step or a payload skip");
    endtask

    localparam int PROG_APP_ONLY = 8'h7A;

    localparam int PROG_APP_NONE = 8'h56;

    // A next frame whose second beat holds no keyed message's key: its first
    // message is unkeyed and the second message's common header lies at byte
    // 26, 30 or 34, behind zero to two VLAN tags, so that the third beat holds
    // that message's key and up to two or three of its 4-byte sections, and the
    // fourth beat four more. The frame before it ends in one to six 4-byte
    // sections. Q1 uses a 4-byte application header, Q2 one of no bytes.
    task review_q(string label, flow_def g, bit no_app);
      flow_def f;
      case_begin();
      f = gen.flow_named("u8 untagged");
      latency_open();
      for (int ahead = 1; ahead <= 6; ahead++)
        for (int tags = 0; tags <= 2; tags++)
          for (int start = 26; start <= 34; start += 4) begin
            bytes_t b;
            bytes_t body;
            int size;
            drain();
            wait_cycles(30);
            body = uplane_app(rng);
            for (int s = 0; s < ahead; s++)
              append(body, uplane_section(rng, s, 0, 4, 25));
            send(gen.frame_of_body(f, body, 0, 64));
            b = ethernet(rng, tags, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
            size = start - b.size() - 4;
            append_unkeyed(b, 1, 5, size);
            body.delete();
            if (!no_app)
              body = uplane_app(rng);
            for (int s = 0; s < 6; s++)
              append(body, uplane_section(rng, s, 0, 4, 25));
            append_message(b, 0, 0, g, body);
            pad_to(b, rng, 64);
            send(b);
          end
      drain();
      latency_close(label);
      check_counters();
    endtask

    // Frames of one message of 4-byte sections with 1- to 4-byte payloads, so
    // that each of the frame's first four beats completes up to four section
    // headers that each take a step and a payload skip, lone and behind a
    // frame of 4-byte sections, with zero to two VLAN tags. The first four
    // beats are taken before the walker holds the program.
    task review_q3();
      bit [127:0] line0;
      bit [127:0] line1;
      flow_def f;
      flow_def skip;
      case_begin();
      f = gen.flow_named("u8 untagged");
      skip = null;
      foreach (extra_flows[i])
        if (extra_flows[i].name == "z4 short skip")
          skip = extra_flows[i];
      if (skip == null)
        skip = extra_flow("z4 short skip", 0, 16'h5B00, PROG_SHORT_SKIP, 63, PLANE_U, 4, 1);
      uplane_program(4, 1, 1, line0, line1);
      mem_write(MEM_PROGRAM, PROG_SHORT_SKIP, line0);
      mem_write(MEM_PROGRAM, PROG_SHORT_SKIP + 1, line1);
      install_flow(skip);
      latency_open();
      for (int behind = 0; behind <= 1; behind++)
        for (int payload = 1; payload <= 4; payload++)
          for (int tags = 0; tags <= 2; tags++)
            for (int sections = 4; sections <= 8; sections += 2) begin
              bytes_t body;
              drain();
              wait_cycles(30);
              if (behind) begin
                body = uplane_app(rng);
                for (int s = 0; s < 4; s++)
                  append(body, uplane_section(rng, s, 0, 4, 25));
                send(gen.frame_of_body(f, body, 0, 64));
              end
              body = uplane_app(rng);
              for (int s = 0; s < sections; s++)
                append(body, uplane_section(rng, s, payload, 4, 1));
              send(gen.frame_of_body(skip, body, tags, 64));
            end
      drain();
      latency_close("Q3");
      check_counters();
      review_end("Q3 first four beats of 4-byte sections with 1- to 4-byte payloads within 14 cycles");
    endtask

    task review_q1();
      review_q("Q1", gen.flow_named("u8 untagged"), 0);
      review_end("Q1 third beat with the first key behind a second beat without one, 4-byte application header, within 14 cycles");
    endtask

    task review_q2();
      bit [127:0] line0;
      bit [127:0] line1;
      flow_def g;
      uplane_program(4, 1, 1, line0, line1);
      line0[10:5] = 6'd0;
      mem_write(MEM_PROGRAM, PROG_APP_NONE, line0);
      mem_write(MEM_PROGRAM, PROG_APP_NONE + 1, line1);
      g = extra_flow("q2 no application header", 0, 16'h5C00, PROG_APP_NONE, 62, PLANE_U, 4, 1);
      install_flow(g);
      review_q("Q2", g, 1);
      review_end("Q2 third beat with the first key behind a second beat without one, no application header, within 14 cycles");
    endtask


    task review_w3();
      bit [127:0] line0;
      flow_def app_only[3];
      flow_def last;
      case_begin();
      for (int k = 0; k < 3; k++) begin
        line0 = program_line0(0, 0, 5 + k, 1,
                              walk_rule(0, 0, 0, 0, 0, 0, 4, 0, 4, 0, 0, 0),
                              walk_rule(0, 0, 0, 0, 0, 0, 4, 0, 4, 0, 0, 0),
                              payload_rule(1, 0, 8, 25));
        mem_write(MEM_PROGRAM, PROG_APP_ONLY + 2 * k, line0);
        app_only[k] = extra_flow($sformatf("w3 app %0d", 5 + k), 0, 16'h5600 + 16'(16 * k), PROG_APP_ONLY + 2 * k,
                                 50 + k, PLANE_U, 4, 25);
        install_flow(app_only[k]);
      end
      last = gen.flow_named("u8 untagged");
      for (int n = 0; n < 12; n++) begin
        bytes_t b;
        int count;
        b = ethernet(rng, n % 3, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
        count = 1 + n % 5;
        for (int m = 0; m < count; m++) begin
          bytes_t body;
          int k;
          k = (n + m) % 3;
          put_random(body, rng, 5 + k);
          append_message(b, 1, 0, app_only[k], body);
        end
        append_message(b, 0, 0, last, message_body(rng, last, 2, 2, 0));
        pad_to(b, rng, 60);
        send(b, 0, 0, 0, "application header ends");
      end
      drain();
      check_counters();
      review_end("W3 concatenated messages that end in the application header step");
    endtask

    task review_w4();
      flow_def f;
      int types[$];
      case_begin();
      f = gen.flow_named("u8 untagged");
      types = '{1, 3, 4, 5, 7, 255};
      for (int n = 0; n < 12; n++) begin
        bytes_t b;
        b = ethernet(rng, n % 3, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
        append_unkeyed(b, 1, types[n % 6], n);
        append_message(b, 1, 0, f, skip_section_body(n % 3));
        append_unkeyed(b, 1, types[(n + 1) % 6], 13 + 2 * n);
        append_unkeyed(b, 1, types[(n + 2) % 6], 3);
        append_message(b, n % 2, 0, f, skip_section_body(1));
        if (n % 2)
          append_unkeyed(b, 0, types[(n + 3) % 6], 1 + n);
        put_random(b, rng, 4);
        pad_to(b, rng, 72);
        send(b, 0, 0, 0, "unkeyed mix");
      end
      drain();
      check_counters();
      review_end("W4 unkeyed messages with and without C, before and after keyed ones");
    endtask

    task review_w5();
      flow_def f;
      case_begin();
      f = gen.flow_named("u8 untagged");
      for (int prbs = 1; prbs <= 4; prbs++) begin
        bytes_t b;
        bytes_t cut;
        // the last message ends at the frame's last byte
        b = ethernet(rng, prbs % 2, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
        append_message(b, 1, 0, f, skip_section_body(prbs));
        append_message(b, 0, 0, f, skip_section_body(5 - prbs));
        send(b, 0, 0, 0, "ends at tlast");
        // C set on the last message, with its padding cut by tlast
        for (int drop = 0; drop <= 3; drop++) begin
          b = ethernet(rng, prbs % 2, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
          append_message(b, 1, 0, f, skip_section_body(prbs));
          cut = ecpri_message(1, 0, f.flow, f.seq, skip_section_body(1 + drop));
          f.seq += 1;
          append(b, cut);
          put_random(b, rng, roundup4(cut.size()) - cut.size());
          if (drop > roundup4(cut.size()) - cut.size())
            continue;
          b = b[0:b.size() - 1 - drop];
          send(b, 0, 0, 0, "padding past tlast");
        end
        // unkeyed last message with C set, whose padding ends at tlast
        b = ethernet(rng, 0, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
        append_message(b, 1, 0, f, skip_section_body(prbs));
        append_unkeyed(b, 1, 5, 20 + prbs);
        send(b, 0, 0, 0, "unkeyed padding at tlast");
        send(gen.any_frame());
      end
      drain();
      check_counters();
      review_end("W5 last message at tlast, and C set with the padding at or past tlast");
    endtask

    task review_w6();
      flow_def f;
      case_begin();
      f = gen.flow_named("u8 untagged");
      for (int n = 0; n < 4; n++) begin
        bytes_t b;
        b = ethernet(rng, 0, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
        append_message(b, 1, 0, f, skip_section_body(1));
        case (n)
          0: append_unkeyed(b, 0, 5, 200);
          1: append_unkeyed(b, 1, 5, 202);
          2: append_unkeyed(b, 0, 3, 16'hFFF0);
          default: append_unkeyed(b, 1, 3, 16'hFFF1);
        endcase
        b = b[0:(n < 2 ? 120 : 200)];
        send(b, 0, 0, 0, "unkeyed skip past the end");
        send(gen.any_frame());
      end
      drain();
      check_counters();
      review_end("W6 unkeyed message whose skip passes the frame end or 4,095 bytes");
    endtask

    task review_w7();
      flow_def f;
      case_begin();
      f = gen.flow_named("c1 untagged");
      for (int n = 0; n < 2; n++) begin
        bytes_t b;
        b = ethernet(rng, n, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
        for (int m = 0; m < 3; m++) begin
          bytes_t body;
          body = cplane_app(rng, 62);
          for (int s = 0; s < 62; s++)
            append(body, cplane_section(rng, s, 0));
          append_message(b, m < 2, 2, f, body);
          if (m == n)
            append_unkeyed(b, 1, 4, 6);
        end
        pad_to(b, rng, 60);
        send(b, 0, 0, 0, "step cap");
        send(gen.any_frame());
      end
      drain();
      check_counters();
      review_end("W7 step cap counted per message across concatenated messages");
    endtask

    function bytes_t padded_frame(int tags);
      flow_def f;
      bytes_t b;
      f = gen.flow_named("u8 vlan 5");
      b = ethernet(rng, tags, f.vlan, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
      for (int m = 0; m < 5; m++) begin
        if (m == 2)
          append_unkeyed(b, 1, 6, 9);
        append_message(b, m < 4, 0, f, skip_section_body(1 + (m + tags) % 3));
      end
      pad_to(b, rng, 60);
      return b;
    endfunction

    task review_w8();
      bytes_t b;
      case_begin();
      // full descriptor FIFO and frame buffer
      desc_ready_percent = 20;
      out_ready_percent = 30;
      for (int n = 0; n < 10; n++)
        send(padded_frame(1 + n % 2));
      drain();
      desc_ready_percent = 100;
      out_ready_percent = 100;
      // MAC error, oversize, RoE after a failed concatenated frame
      send(padded_frame(1), 1, 0, 0, "macerr");
      b = padded_frame(2);
      while (b.size() < 2100)
        append(b, padded_frame(1));
      send(b, 0, 0, 0, "oversize");
      b = padded_frame(1);
      b = b[0:b.size() - 11];
      send(b, 0, 0, 0, "cut");
      send(gen.uplane_frame_with(gen.flow_named("roe vlan 5"), 1, '{1, 2}));
      send(gen.uplane_frame_with(gen.flow_named("roe a"), 0, '{2}));
      send(padded_frame(2));
      drain();
      // enable cleared inside a frame
      send(padded_frame(1), 0, 0, 0, "paused");
      send(padded_frame(2));
      wait_trigger("paused", 3);
      reg_write(REG_CONTROL, 0);
      wait_cycles(60);
      reg_write(REG_CONTROL, 1);
      drain();
      check_counters();
      review_end("W8 concatenated padded frames under backpressure, errors, RoE and a paused ingress");
    endtask

    task review_w9();
      bit [31:0] data;
      case_begin();
      send(padded_frame(1));
      send(padded_frame(2), 0, 0, 0, "reset");
      for (int n = 0; n < 4; n++)
        send(padded_frame(1 + n % 2));
      wait_trigger("reset", 5);
      core_reset_pulse(8);
      reg_read(REG_CONTROL, data);
      check_reset_values();
      restore_after_core_reset();
      drain();
      for (int n = 0; n < 4; n++)
        send(padded_frame(1 + n % 2));
      drain();
      review_end("W9 core reset inside a concatenated padded frame");
    endtask

    task review_w10();
      flow_def f;
      flow_def c;
      case_begin();
      f = wide_flows[3];
      c = wide_flows[7];
      desc_ready_percent = 40;
      for (int n = 0; n < 9; n++) begin
        bytes_t b;
        bytes_t body;
        b = ethernet(rng, 1 + n % 2, f.vlan, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
        body = uplane_app(rng);
        for (int s = 0; s < 1 + n % 3; s++)
          append(body, uplane_section(rng, s, s == n % 3 ? 1 + n % 3 : 0, 4, 25));
        append_message(b, 1, 0, f, body);
        body = cplane_app(rng, 2);
        append(body, cplane_section(rng, 1, 0));
        append(body, cplane_section(rng, 2, 1));
        append(body, cplane_extension(rng, 0, 1 + n % 2));
        append_message(b, 1, 2, c, body);
        body = uplane_app(rng);
        append(body, uplane_section(rng, 3, 0, 4, 25));
        append_message(b, 0, 0, f, body);
        pad_to(b, rng, 60);
        send(b, 0, 0, 0, "two-pass ends");
      end
      drain();
      desc_ready_percent = 100;
      check_counters();
      review_end("W10 two-pass sections and extensions at concatenated message ends");
    endtask

    // a frame that stalls the block is cleared by a core reset, so that the
    // cases after it still run
    task drain_or_reset(int limit, string label);
      int errors_before;
      errors_before = error_count;
      drain(limit);
      if (error_count != errors_before) begin
        $display("%s: traffic stalled, core reset", label);
        core_reset_pulse(8);
        restore_after_core_reset();
        drain();
      end
    endtask

    function bytes_t unkeyed_run_frame(flow_def f, int run, bit mixed);
      bytes_t b;
      b = ethernet(rng, 0, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
      for (int m = 0; m < run; m++)
        append_unkeyed(b, 1, 5, mixed ? m % 4 : 0);
      append_message(b, 0, 0, f, skip_section_body(1));
      pad_to(b, rng, 60);
      return b;
    endfunction

    // an unkeyed message's key queue entry leaves only when the walker reaches
    // the next application header, so a run of them can fill the queue
    task review_w11();
      flow_def f;
      case_begin();
      f = gen.flow_named("u8 untagged");
      for (int run = 2; run <= 14; run++) begin
        send(unkeyed_run_frame(f, run, 0), 0, 0, 0, "unkeyed run");
        drain_or_reset(4000, $sformatf("W11 run of %0d unkeyed messages of 4 bytes", run));
      end
      for (int run = 2; run <= 11; run++) begin
        send(unkeyed_run_frame(f, run, 1), 0, 0, 0, "unkeyed run");
        drain_or_reset(4000, $sformatf("W11 run of %0d unkeyed messages of 4 to 8 bytes", run));
      end
      review_end("W11 runs of up to 14 unkeyed messages of 4 bytes and 11 of 4 to 8 bytes ahead of a keyed one");
    endtask

    task review_w12();
      flow_def f;
      case_begin();
      f = gen.flow_named("u8 untagged");
      for (int run = 12; run <= 14; run++) begin
        send(unkeyed_run_frame(f, run, 1), 0, 0, 0, "unkeyed run");
        drain_or_reset(4000, $sformatf("W12 run of %0d unkeyed messages of 4 to 8 bytes", run));
      end
      review_end("W12 runs of 12 to 14 unkeyed messages of 4 to 8 bytes ahead of a keyed one");
    endtask

    // seventh review: early flow results, late line 1 and the new lead rules

    // one empty section right after the application header, in the key's beat
    function bytes_t early_frame(flow_def f, int length);
      bytes_t body;
      body = uplane_app(rng);
      append(body, uplane_section(rng, rng.range(0, 4095), 0, f.header_bytes, f.bytes_per_prb));
      return gen.frame_of_body(f, body, 0, length);
    endfunction

    // The section header and every byte that its fields read lie in beat 1
    // with the key, so the result comes early and line 1 a cycle later. The
    // source then pauses before beat 2. Measured from beat 1, as for any
    // other section.
    task review_x1();
      int pauses[4];
      case_begin();
      pauses = '{0, 4, 10, 24};
      foreach (pauses[n]) begin
        drain();
        wait_cycles(40);
        latency_open();
        send(early_frame(gen.flow_named("u8 untagged"), 64), 0, 0, 0, "paused after the key");
        tx_queue[tx_queue.size() - 1].beat_wait = '{0, 0, pauses[n], 0};
        drain();
        latency_close($sformatf("X1 source pause of %0d cycles before beat 2", pauses[n]));
      end
      review_end("X1 section in the key's beat, line 1 late, source pauses before beat 2");
    endtask

    // The frame ends inside the first section's 32-byte window, so that
    // window is never whole in the cycle after the late line 1.
    task review_x2();
      int lengths[$];
      flow_def f;
      case_begin();
      f = gen.flow_named("u8 untagged");
      lengths = '{30, 31, 33, 36, 40, 46, 47, 48, 49, 57, 58};
      foreach (lengths[n]) begin
        send(early_frame(f, lengths[n]), 0, 0, 0, "ends in the window");
        drain_or_reset(3000, $sformatf("X2 frame of %0d bytes", lengths[n]));
      end
      f = gen.flow_named("c9");
      for (int length = 38; length <= 62; length += 8) begin
        bytes_t body;
        body = cplane_app(rng, 1);
        append(body, cplane_section(rng, 1, 0));
        send(gen.frame_of_body(f, body, 0, length), 0, 0, 0, "nine fields, ends in the window");
        drain_or_reset(3000, $sformatf("X2 nine-field frame of %0d bytes", length));
      end
      check_counters();
      review_end("X2 frames that end inside the first section's window with line 1 late");
    endtask

    // More than 64 messages in one frame, so that the walker's message index
    // wraps. A frame that stalls the ingress is cleared by a core reset, and
    // the frame after that reset is lost, so a spare frame follows each one.
    task review_x3();
      flow_def f;
      int runs[$];
      case_begin();
      f = gen.flow_named("u8 untagged");
      runs = '{62, 63, 67, 69};
      foreach (runs[n]) begin
        send(unkeyed_run_frame(f, runs[n], 0), 0, 0, 0, "unkeyed run");
        drain_or_reset(6000, $sformatf("X3 run of %0d unkeyed messages", runs[n]));
        send(gen.any_frame());
        drain();
      end
      for (int pairs = 30; pairs <= 32; pairs += 2) begin
        bytes_t b;
        b = ethernet(rng, 0, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
        for (int m = 0; m < pairs; m++) begin
          append_unkeyed(b, 1, 5, 4 * (m % 2));
          append_message(b, m < pairs - 1, 0, f, skip_section_body(0));
        end
        pad_to(b, rng, 60);
        send(b, 0, 0, 0, "alternating");
        drain_or_reset(6000, $sformatf("X3 %0d unkeyed and keyed pairs", pairs));
        send(gen.any_frame());
        drain();
      end
      check_counters();
      review_end("X3 frames of 60 to 70 messages, unkeyed ones among them");
    endtask

    // core reset in each cycle around the early result and the late line 1
    task review_x4();
      flow_def f;
      bytes_t b;
      case_begin();
      f = gen.flow_named("u8 untagged");
      for (int delay = 0; delay < 12; delay++) begin
        send(early_frame(f, 64), 0, 0, 0, "early");
        send(gen.any_frame());
        wait_trigger("early", 1);
        wait_cycles(delay);
        core_reset_pulse(8);
        restore_after_core_reset();
        drain();
      end
      // in a payload skip
      b = gen.uplane_frame_with(gen.flow_named("u12"), 1, '{20, 2});
      send(b, 0, 0, 0, "skip");
      send(gen.any_frame());
      wait_trigger("skip", 12);
      core_reset_pulse(8);
      restore_after_core_reset();
      drain();
      for (int n = 0; n < 6; n++)
        send(early_frame(f, 64));
      drain();
      check_counters();
      review_end("X4 core reset in each cycle from the key's beat to the late line 1, and in a payload skip");
    endtask

    // enable cleared while the walker waits for the window after a late line 1
    task review_x5();
      flow_def f;
      case_begin();
      f = gen.flow_named("u8 untagged");
      for (int n = 0; n < 2; n++) begin
        send(early_frame(f, 64), 0, 0, 0, "held");
        tx_queue[tx_queue.size() - 1].beat_wait = '{0, 0, 120, 0};
        send(early_frame(f, 64));
        send(gen.any_frame());
        wait_trigger("held", 1);
        reg_write(REG_CONTROL, 0);
        wait_cycles(150);
        reg_write(REG_CONTROL, 1);
        drain();
      end
      check_counters();
      review_end("X5 enable cleared and set again while the first section waits for its window");
    endtask

    // desc_ready held low, then frames out held low, with early results
    task review_x6();
      flow_def f;
      case_begin();
      f = gen.flow_named("u8 untagged");
      desc_ready_percent = 0;
      for (int n = 0; n < 12; n++)
        send(n % 2 ? early_frame(f, 64) : gen.any_frame());
      wait_cycles(400);
      desc_ready_percent = 100;
      drain();
      out_ready_percent = 0;
      for (int n = 0; n < 10; n++)
        send(n % 3 ? early_frame(f, 64) : gen.latency_frame(n % 5));
      wait_cycles(400);
      out_ready_percent = 100;
      drain();
      check_counters();
      review_end("X6 full descriptor FIFO and four full slots behind early results");
    endtask

    // the entry of a busy flow moved between a one-line and a two-line
    // program, and both program lines read back, during its traffic
    task review_x7();
      flow_def f;
      bit running;
      int index;
      case_begin();
      f = extra_flow("x7 switch", 0, 16'h5800, PROG_U8, 60, PLANE_U, 4, 25);
      install_flow(f);
      index = gen.index_of(f);
      running = 1;
      fork
        begin
          while (running) begin
            send(early_frame(f, 64));
            while (tx_queue.size() > 2)
              @(posedge clk);
          end
        end
        begin
          for (int round = 0; round < 4; round++) begin
            f.program_index = round % 2 ? PROG_U8 : PROG_U16;
            mem_write(MEM_FLOW_TABLE, index, 128'(flow_entry(1, f.roe, f.vlan, f.flow, 8'(f.program_index), f.queue)));
            mem_check(MEM_PROGRAM, PROG_U8);
            mem_check(MEM_PROGRAM, PROG_U8 + 1);
            mem_write(MEM_PROGRAM, PROG_U8 + 1, gen.program_lines[PROG_U8 + 1]);
            mem_check(MEM_FLOW_TABLE, index);
          end
          running = 0;
        end
      join
      drain();
      check_counters();
      review_end("X7 flow entry moved between one- and two-line programs in traffic, program lines read and rewritten");
    endtask

    // 64-byte frames at 10 Gb/s of nine-field and one-line programs
    task review_x8();
      bytes_t frames[$];
      case_begin();
      for (int n = 0; n < 120; n++) begin
        bytes_t body;
        body = cplane_app(rng, 2);
        append(body, cplane_section(rng, 2 * n, 0));
        append(body, cplane_section(rng, 2 * n + 1, 0));
        frames.push_back(gen.frame_of_body(gen.flow_named("c9"), body, 1, 64));
      end
      line_rate_case(frames, "X8 nine fields");
      frames.delete();
      for (int n = 0; n < 120; n++) begin
        bytes_t body;
        body = uplane_app(rng);
        for (int s = 0; s < 3; s++)
          append(body, uplane_section(rng, s, 0, 4, 48));
        frames.push_back(gen.frame_of_body(gen.flow_named("u16"), body, 1, 64));
      end
      line_rate_case(frames, "X8 one line");
      review_end("X8 64-byte frames of nine-field and one-line programs at 10 Gb/s");
    endtask

    // A frame whose last payload skip ends at a beat boundary, at tlast or
    // not, then frames with their first section header in beat 1, and
    // nine-field sections back to back.
    task review_x9();
      flow_def f;
      case_begin();
      f = gen.flow_named("u8 untagged");
      latency_open();
      for (int n = 0; n < 4; n++) begin
        bytes_t b;
        drain();
        b = gen.frame_of_body(f, skip_section_body(2 + 16 * (n / 2)), 0, n % 2 ? 512 : 0);
        if (b.size() % 16 != 0)
          fail($sformatf("bench: X9 frame of %0d bytes", b.size()));
        send(b, 0, 0, 0, "skip to a beat boundary");
        send(early_frame(f, 64));
        send(sections_frame(wide_flows[2], 5));
        send(gen.latency_frame(3));
      end
      for (int sections = 2; sections <= 6; sections++)
        for (int n = 0; n < 4; n++) begin
          bytes_t body;
          body = cplane_app(rng, sections);
          for (int s = 0; s < sections; s++)
            append(body, cplane_section(rng, s, 0));
          send(gen.frame_of_body(gen.flow_named("c9"), body, 1, 64));
        end
      drain();
      latency_close("X9");
      check_counters();
      review_end("X9 payload skips ending at a beat boundary, then section headers in beat 1, and nine-field sections");
    endtask

    // Concatenated messages of 25 empty 4-byte sections. Inside a message the
    // lead is 16 bytes (m = 4, n = 4, p = 1, k = 1), and where the bytes taken
    // run past the message's end the frame's own rules apply.
    function bytes_t short_sections_frame(flow_def f, int tags, int messages, int sections);
      bytes_t b;
      b = ethernet(rng, tags, f.vlan, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
      for (int m = 0; m < messages; m++) begin
        bytes_t body;
        body = uplane_app(rng);
        for (int s = 0; s < sections; s++)
          append(body, uplane_section(rng, s, 0, 4, 25));
        append_message(b, m < messages - 1, 0, f, body);
      end
      pad_to(b, rng, 60);
      return b;
    endfunction

    task review_x10();
      flow_def f;
      case_begin();
      f = gen.flow_named("u8 untagged");
      latency_open();
      for (int tags = 0; tags <= 1; tags++)
        for (int messages = 2; messages <= 4; messages++) begin
          drain();
          send(short_sections_frame(f, tags, messages, 25));
        end
      drain();
      latency_close("X10");
      check_counters();
      review_end("X10 concatenated messages of 25 empty 4-byte sections within 14 cycles");
    endtask

    // oversize frames, one of concatenated messages of empty sections and one
    // whose payload skip crosses byte 2,048, and a MAC error, each followed by
    // frames with early results
    task review_x11();
      flow_def f;
      bytes_t b;
      case_begin();
      f = gen.flow_named("u8 untagged");
      send(short_sections_frame(f, 1, 19, 25), 0, 0, 0, "oversize sections");
      send(early_frame(f, 64));
      send(early_frame(f, 64), 1, 0, 0, "macerr");
      send(early_frame(f, 64));
      b = gen.uplane_frame_with(gen.flow_named("u16"), 1, '{40, 4});
      send(b, 0, 0, 0, "oversize skip");
      send(early_frame(f, 64));
      send(gen.latency_frame(1));
      drain();
      check_counters();
      review_end("X11 oversize frames of many sections and of a skip across byte 2,048, and a MAC error");
    endtask

    // The last message claims more bytes than the frame holds, so the bytes
    // taken past the frame's last byte still count as inside the message.
    // The next frames have their section headers in beats 1 to 3.
    task review_x12();
      flow_def f;
      case_begin();
      f = gen.flow_named("u8 untagged");
      latency_open();
      for (int n = 0; n < 6; n++) begin
        bytes_t b;
        bytes_t body;
        drain();
        b = ethernet(rng, n % 2, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
        body = uplane_app(rng);
        for (int s = 0; s < 24 + n; s++)
          append(body, uplane_section(rng, s, 0, 4, 25));
        append_message(b, 0, 0, f, body);
        b[14 + 4 * (n % 2) + 2] = 8'h03;
        send(b, 0, 0, 0, "message past tlast");
        if (n < 3) begin
          send(sections_frame(f, 5));
          send(sections_frame(f, 5));
        end else begin
          send(two_tag_sections_frame(wide_flows[3], 4));
          send(gen.latency_frame(4));
        end
      end
      drain();
      latency_close("X12");
      check_counters();
      review_end("X12 message whose end lies past tlast, then frames with sections in beats 1 to 3");
    endtask

    // A lone frame with two tags, whose first 4-byte section starts at byte
    // 34 in beat 2. Its first beats are taken before the walker holds the
    // program, and each later beat completes four sections.
    task review_x13();
      flow_def f;
      case_begin();
      f = gen.flow_named("u8 untagged");
      latency_open();
      for (int sections = 8; sections <= 20; sections += 3) begin
        bytes_t body;
        drain();
        wait_cycles(20);
        body = uplane_app(rng);
        for (int s = 0; s < sections; s++)
          append(body, uplane_section(rng, s, 0, 4, 25));
        send(gen.frame_of_body(f, body, 2, 64));
      end
      drain();
      latency_close("X13");
      check_counters();
      review_end("X13 lone two-tag frame of 8 to 20 empty 4-byte sections within 14 cycles");
    endtask

    localparam int PROG_NINE = 8'h5C;

    // Lone frames of a nine-field program with 4-byte sections from the
    // second beat on. The program is known only six cycles after the key
    // beat, while the third and fourth beats can complete four headers each.
    task review_y1();
      bit [12:0] selects[$];
      bit [127:0] line0;
      bit [127:0] line1;
      flow_def f;
      case_begin();
      selects.push_back(field_select(0, 12, 12));
      selects.push_back(field_select(0, 11, 1));
      selects.push_back(field_select(0, 10, 1));
      selects.push_back(field_select(0, 0, 10));
      selects.push_back(field_select(1, 0, 8));
      selects.push_back(field_select(0, 20, 4));
      selects.push_back(field_select(0, 12, 4));
      selects.push_back(field_select(1, 4, 4));
      selects.push_back(field_select(2, 0, 8));
      line0 = program_line0(1, selects.size(), 4, 1,
                            walk_rule(0, 0, 0, 0, 0, 0, 4, 0, 4, 0, 0, 0),
                            walk_rule(0, 0, 0, 0, 0, 0, 4, 0, 4, 0, 0, 0),
                            payload_rule(1, 0, 8, 25));
      line1 = line_of_fields(selects);
      mem_write(MEM_PROGRAM, PROG_NINE, line0);
      mem_write(MEM_PROGRAM, PROG_NINE + 1, line1);
      f = extra_flow("y1 nine fields", 0, 16'h5A00, PROG_NINE, 62, PLANE_U, 4, 25);
      install_flow(f);
      latency_open();
      for (int tags = 0; tags <= 2; tags++)
        for (int sections = 4; sections <= 12; sections += 4) begin
          bytes_t body;
          drain();
          wait_cycles(20);
          body = uplane_app(rng);
          for (int s = 0; s < sections; s++)
            append(body, uplane_section(rng, s, 0, 4, 25));
          send(gen.frame_of_body(f, body, tags, 64));
        end
      drain();
      latency_close("Y1");
      check_counters();
      review_end("Y1 lone frames of 4-byte sections of a nine-field program within 14 cycles");
    endtask

    // Frames of a one-section message and a long one, each followed by a
    // frame of five sections. The long message's sections in the fourth beat
    // wait for its own lookup behind the short message.
    task review_z1();
      flow_def f;
      case_begin();
      f = gen.flow_named("u8 untagged");
      latency_open();
      for (int tail = 6; tail <= 10; tail += 2)
        for (int n = 0; n < 6; n++) begin
          bytes_t b;
          bytes_t body;
          b = ethernet(rng, 0, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
          body = uplane_app(rng);
          append(body, uplane_section(rng, 0, 0, 4, 25));
          append(b, ecpri_message(1, 0, f.flow, f.seq, body));
          body = uplane_app(rng);
          for (int s = 1; s <= tail; s++)
            append(body, uplane_section(rng, s, 0, 4, 25));
          append(b, ecpri_message(0, 0, f.flow, f.seq + 8'd1, body));
          pad_to(b, rng, 64);
          send(b);
          send(sections_frame(f, 5));
        end
      drain();
      latency_close("Z1");
      check_counters();
      review_end("Z1 frames of a one-section message and a long one, and frames of sections behind them, within 14 cycles");
    endtask

    // A 64-byte frame of a short message and a five-section one, and a frame
    // of 4-byte sections behind it, whose second beat completes its first
    // section header and whose third beat completes four more.
    task review_z2();
      flow_def f;
      case_begin();
      f = gen.flow_named("u8 untagged");
      latency_open();
      for (int n = 0; n < 24; n++) begin
        bytes_t b;
        bytes_t body;
        b = ethernet(rng, 0, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
        body = uplane_app(rng);
        append(body, uplane_section(rng, 0, 0, 4, 25));
        append(b, ecpri_message(1, 0, f.flow, f.seq, body));
        body = uplane_app(rng);
        for (int s = 1; s <= 5; s++)
          append(body, uplane_section(rng, s, 0, 4, 25));
        append(b, ecpri_message(0, 0, f.flow, f.seq + 8'd1, body));
        pad_to(b, rng, 64);
        send(b);
        send(sections_frame(f, 5));
      end
      drain();
      latency_close("Z2");
      check_counters();
      review_end("Z2 frame of 4-byte sections behind a frame of a short message and a five-section one within 14 cycles");
    endtask

    // 64-byte frames whose last message has its key in the fourth beat.
    // H is 6 for an unkeyed message ahead of a two-section message, and 8
    // for an unkeyed message of 8 or 12 bytes between two one-section ones.
    task review_z3();
      bytes_t frames[$];
      flow_def f;
      case_begin();
      f = gen.flow_named("u8 untagged");
      for (int n = 0; n < 120; n++) begin
        bytes_t b;
        bytes_t body;
        b = ethernet(rng, 0, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
        if (n % 3 == 0) begin
          append_unkeyed(b, 1, 5, 24);
          body = uplane_app(rng);
          for (int s = 0; s < 2; s++)
            append(body, uplane_section(rng, s, 0, 4, 25));
          append_message(b, 0, 0, f, body);
        end else begin
          body = uplane_app(rng);
          append(body, uplane_section(rng, 0, 0, 4, 25));
          append_message(b, 1, 0, f, body);
          append_unkeyed(b, 1, 5, 4 + 4 * (n % 3));
          body = uplane_app(rng);
          append(body, uplane_section(rng, 1, 0, 4, 25));
          append_message(b, 0, 0, f, body);
        end
        pad_to(b, rng, 64);
        frames.push_back(b);
      end
      line_rate_case(frames, "Z3");
      review_end("Z3 64-byte frames of H 6 to 8 whose last key is in the fourth beat at 10 Gb/s");
    endtask

    // Lone frames whose second message starts past the first four beats and
    // has sections of 1- to 4-byte payloads. The lead inside that message is
    // priced at two walker cycles a section, a header step and a payload skip.
    task review_z4();
      bit [127:0] line0;
      bit [127:0] line1;
      flow_def f;
      flow_def skip;
      case_begin();
      uplane_program(4, 1, 1, line0, line1);
      mem_write(MEM_PROGRAM, PROG_SHORT_SKIP, line0);
      mem_write(MEM_PROGRAM, PROG_SHORT_SKIP + 1, line1);
      skip = extra_flow("z4 short skip", 0, 16'h5B00, PROG_SHORT_SKIP, 63, PLANE_U, 4, 1);
      install_flow(skip);
      f = gen.flow_named("u8 untagged");
      latency_open();
      for (int first = 13; first <= 16; first++)
        for (int payload = 1; payload <= 4; payload++)
          for (int sections = 8; sections <= 16; sections += 8) begin
            bytes_t b;
            bytes_t body;
            drain();
            wait_cycles(40);
            b = ethernet(rng, 0, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
            body = uplane_app(rng);
            for (int s = 0; s < first; s++)
              append(body, uplane_section(rng, s, 0, 4, 25));
            append_message(b, 1, 0, f, body);
            body = uplane_app(rng);
            for (int s = 0; s < sections; s++)
              append(body, uplane_section(rng, s, payload, 4, 1));
            append_message(b, 0, 0, skip, body);
            send(b);
          end
      drain();
      latency_close("Z4");
      check_counters();
      review_end("Z4 second message of 4-byte sections with 1- to 4-byte payloads within 14 cycles");
    endtask

    // The concatenated lead frame of three one-section messages, then a
    // frame with one tag and eight 4-byte sections or two tags and seven,
    // whose fourth beat completes four section headers.
    task review_z5();
      flow_def f;
      case_begin();
      f = gen.flow_named("u8 untagged");
      latency_open();
      for (int n = 0; n < 6; n++) begin
        bytes_t b;
        bytes_t body;
        int tags;
        drain();
        wait_cycles(40);
        b = ethernet(rng, 0, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
        for (int m = 0; m < 3; m++) begin
          body = uplane_app(rng);
          append(body, uplane_section(rng, m, 0, 4, 25));
          append_message(b, m < 2, 0, f, body);
        end
        pad_to(b, rng, 64);
        send(b);
        tags = 1 + n % 2;
        body = uplane_app(rng);
        for (int s = 0; s < 9 - tags; s++)
          append(body, uplane_section(rng, s, 0, 4, 25));
        send(gen.frame_of_body(f, body, tags, 64));
      end
      drain();
      latency_close("Z5");
      check_counters();
      review_end("Z5 sections in the fourth beat of a frame behind three one-section messages within 14 cycles");
    endtask

    localparam int PROG_FAR = 8'h5A;

    // Fields that read bytes 29 to 31 of the section's window, so the last
    // byte of the first section's window lies two beats after its header.
    // Line 1 comes late, and the source pauses before beats 2 and 3.
    task review_x14();
      bit [12:0] selects[$];
      bit [127:0] line0;
      bit [127:0] line1;
      flow_def f;
      int pauses[3];
      case_begin();
      selects.push_back(field_select(29, 0, 8));
      selects.push_back(field_select(29, 8, 8));
      selects.push_back(field_select(29, 16, 8));
      selects.push_back(field_select(0, 0, 16));
      line0 = program_line0(1, selects.size(), 4, 1,
                            walk_rule(0, 0, 0, 0, 0, 0, 4, 0, 4, 0, 0, 0),
                            walk_rule(0, 0, 0, 0, 0, 0, 4, 0, 4, 0, 0, 0),
                            payload_rule(1, 0, 8, 25));
      line1 = line_of_fields(selects);
      mem_write(MEM_PROGRAM, PROG_FAR, line0);
      mem_write(MEM_PROGRAM, PROG_FAR + 1, line1);
      f = extra_flow("x14 far fields", 0, 16'h5900, PROG_FAR, 61, PLANE_U, 4, 25);
      install_flow(f);
      pauses = '{0, 3, 9};
      foreach (pauses[n])
        for (int sections = 1; sections <= 4; sections += 3) begin
          bytes_t body;
          body = uplane_app(rng);
          for (int s = 0; s < sections; s++)
            append(body, uplane_section(rng, s, 0, 4, 25));
          send(gen.frame_of_body(f, body, 0, 64 + 16 * n), 0, 0, 0, "far fields");
          tx_queue[tx_queue.size() - 1].beat_wait = '{0, 0, pauses[n], pauses[n]};
        end
      drain();
      check_counters();
      review_end("X14 fields at bytes 29 to 31 of the window with line 1 late and the source paused");
    endtask

    // Lone untagged frames whose first message is 12 bytes, an application
    // header alone or an unkeyed message, so that the second message's key
    // ends in the third beat with its first two sections. The fourth beat,
    // taken a cycle later, completes four more, and all six wait for that
    // lookup, so the last is stepped eleven cycles after the fourth beat.
    task review_z6();
      flow_def f;
      case_begin();
      f = gen.flow_named("u8 untagged");
      for (int keyed = 1; keyed >= 0; keyed--) begin
        latency_open();
        for (int tail = 6; tail <= 12; tail += 3)
          for (int n = 0; n < 3; n++) begin
            bytes_t b;
            bytes_t body;
            drain();
            wait_cycles(20);
            b = ethernet(rng, 0, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
            if (keyed)
              append(b, ecpri_message(1, 0, f.flow, f.seq, uplane_app(rng)));
            else
              append_unkeyed(b, 1, 5, 8);
            body = uplane_app(rng);
            for (int s = 0; s < tail; s++)
              append(body, uplane_section(rng, s, 0, 4, 25));
            append(b, ecpri_message(0, 0, f.flow, f.seq + 8'd1, body));
            pad_to(b, rng, 64);
            send(b);
          end
        drain();
        latency_close(keyed ? "Z6 application header alone" : "Z6 unkeyed message");
      end
      check_counters();
      review_end("Z6 lone frames of a 12-byte message and a six- to twelve-section one within 14 cycles");
    endtask

    // Messages whose line 1 comes late, with five fields, none or fifteen
    // (nine taken) that read window bytes 29 to 31, and messages of a one-line
    // program, in either order. With two tags the timing word ends in the
    // third beat, which the source holds back, so the walker takes the result
    // in its own cycle or later. A program line is read or rewritten unchanged
    // on the register port to meet the result's cycle and the next.
    // programs of Z7 and Z8 and their flows
    task install_late_lines(output int programs[3], output bit [127:0] lines1[3], output flow_def far[3],
                            output flow_def one);
      bit [12:0] selects[$];
      bit [127:0] line0;
      int counts[3];
      programs = '{8'h5E, 8'h7C, 8'h7E};
      counts = '{5, 0, 15};
      selects.push_back(field_select(29, 0, 8));
      selects.push_back(field_select(29, 8, 8));
      selects.push_back(field_select(29, 16, 8));
      selects.push_back(field_select(0, 0, 16));
      selects.push_back(field_select(1, 0, 8));
      lines1[0] = line_of_fields(selects);
      selects.push_back(field_select(2, 0, 8));
      selects.push_back(field_select(0, 12, 12));
      selects.push_back(field_select(30, 8, 8));
      selects.push_back(field_select(28, 0, 8));
      lines1[1] = line_of_fields(selects);
      lines1[2] = lines1[1];
      foreach (programs[k]) begin
        line0 = program_line0(1, counts[k], 4, 1,
                              walk_rule(0, 0, 0, 0, 0, 0, 4, 0, 4, 0, 0, 0),
                              walk_rule(0, 0, 0, 0, 0, 0, 4, 0, 4, 0, 0, 0),
                              payload_rule(1, 0, 8, 25));
        mem_write(MEM_PROGRAM, programs[k], line0);
        mem_write(MEM_PROGRAM, programs[k] + 1, lines1[k]);
        far[k] = extra_flow($sformatf("z7 late line %0d", k), 0, 16'h5C00 + 16'(k), programs[k], 55 + k,
                            PLANE_U, 4, 25);
        install_flow(far[k]);
      end
      one = extra_flow("z7 one line", 0, 16'h5C40, PROG_U16, 58, PLANE_U, 4, 48);
      install_flow(one);
    endtask

    task review_z7();
      bit [127:0] lines1[3];
      int programs[3];
      flow_def far[3];
      flow_def one;
      bit done;
      case_begin();
      install_late_lines(programs, lines1, far, one);

      for (int n = 0; n < 120; n++) begin
        bytes_t b;
        int variant;
        int access;
        variant = n % 3;
        access = (n / 6) % 3;
        drain();
        reg_write(REG_MEM_ADDR, {13'b0, 3'(MEM_PROGRAM), 7'b0, 9'(programs[variant] + (access == 0 ? 0 : 1))});
        if (access == 2)
          for (int w = 0; w < 4; w++)
            reg_write(8'(8'h11 + w), lines1[variant][32 * w +: 32]);

        b = ethernet(rng, 2 * ((n / 3) % 2), 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
        for (int m = 0; m < 2; m++) begin
          flow_def f;
          bytes_t body;
          f = (m == 0) == ((n / 18) % 2 == 0) ? far[variant] : one;
          body = uplane_app(rng);
          for (int s = 0; s <= m; s++)
            append(body, uplane_section(rng, s, 0, 4, f.bytes_per_prb));
          append_message(b, m == 0, 0, f, body);
        end
        pad_to(b, rng, 96);

        // the command reaches the core about ten cycles after it is started
        done = 0;
        fork
          begin
            reg_write(REG_MEM_CMD, access == 2 ? 2 : 1);
            done = 1;
          end
        join_none
        wait_cycles(n % 10);
        send(b);
        tx_queue[tx_queue.size() - 1].beat_wait = '{0, 0, (n / 10) % 6, 3 * (n % 4)};
        wait (done);
      end
      drain();
      foreach (programs[k])
        mem_check(MEM_PROGRAM, programs[k] + 1);
      check_counters();
      review_end("Z7 late line 1 taken in the result's cycle or later, with program accesses on the register port in those cycles");
    endtask

    // Lone frames that end in 4-byte sections whose fields read window bytes
    // 29 to 31. Every window that reaches into the frame's last beat is
    // complete only with that beat, so that beat completes up to twelve
    // sections. The latency counts from the beat that holds the last byte
    // that each step reads, here window byte 31 or the frame's last byte.
    // The program and flow are those of Z7.
    task review_z8();
      flow_def far;
      int worst;
      int over;
      case_begin();
      foreach (extra_flows[i])
        if (extra_flows[i].name == "z7 late line 0")
          far = extra_flows[i];
      if (far == null)
        fail("bench: Z8 runs after Z7");
      worst = 0;
      over = 0;
      for (int tags = 0; tags <= 2; tags++)
        for (int sections = 6; sections <= 16; sections += 2) begin
          bytes_t body;
          thdr_frame f;
          drain();
          wait_cycles(20);
          body = uplane_app(rng);
          for (int s = 0; s < sections; s++)
            append(body, uplane_section(rng, s, 0, 4, 25));
          send(gen.frame_of_body(far, body, tags, 0));
          drain();
          f = recent[recent.size() - 1];
          foreach (frame_latency[i]) begin
            int start;
            int last;
            longint issued;
            int latency;
            if (frame_latency[i] < 0)
              continue;
            start = int'(frame_records[i][106:96]) - 4;
            issued = f.beat_cyc[(start + 3) / 16] + frame_latency[i];
            last = start + 31 < f.length - 1 ? start + 31 : f.length - 1;
            latency = int'(issued - f.beat_cyc[last / 16]);
            if (latency > worst)
              worst = latency;
            if (latency > 14) begin
              over++;
              if (over <= 3)
                $display("latency: descriptor %0d of tag %0d (%0d tags, %0d sections) left %0d cycles after the beat of its last byte",
                         i, f.tag, tags, sections, latency);
            end
          end
        end
      $display("Z8: latency at most %0d cycles from the beat of the last byte read", worst);
      if (over > 0)
        fail($sformatf("%0d descriptors left more than 14 cycles after the beat of their last byte, at most %0d", over, worst));
      check_counters();
      review_end("Z8 lone frames ending in 4-byte sections whose fields read window bytes 29 to 31 within 14 cycles");
    endtask

    // Fields at window bytes 29 to 31 make the walker wait for each beat of
    // the frame ahead, so that frame is taken whole with a dozen steps left,
    // and a full descriptor FIFO then stalls it. The next frame's second beat
    // waits at the pins with its key. Returns once that beat has waited the
    // given cycles, and fails if it was taken meanwhile.
    function flow_def far_flow();
      foreach (extra_flows[i])
        if (extra_flows[i].name == "z7 late line 0")
          return extra_flows[i];
      fail("bench: H cases run after Z7");
      return null;
    endfunction

    function bytes_t far_frame(int sections, flow_def last = null);
      bytes_t b;
      bytes_t body;
      body = uplane_app(rng);
      for (int s = 0; s < sections; s++)
        append(body, uplane_section(rng, s, 0, 4, 25));
      if (last == null)
        return gen.frame_of_body(far_flow(), body, 0, 0);
      b = ethernet(rng, 0, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
      append_message(b, 1, 0, far_flow(), body);
      body = uplane_app(rng);
      append(body, uplane_section(rng, 0, 0, 4, 25));
      append_message(b, 0, 0, last, body);
      return b;
    endfunction

    task hold_key_beat(bytes_t ahead, flow_def held, int cycles, string name);
      desc_ready_percent = 0;
      send(ahead);
      send(sections_frame(held, 5), 0, 0, 0, name);
      wait_trigger(name, 0);
      trigger_name = name;
      trigger_beat = 1;
      trigger_hit = 0;
      trigger_armed = 1;
      wait_cycles(cycles);
      trigger_armed = 0;
      if (trigger_hit)
        fail($sformatf("bench: beat 1 of frame %s taken before its wait ended", name));
    endtask

    // Enable cleared while the held beat's lookup is out, in each stage of
    // its pipeline and after it. The flow's entry moves to another queue and
    // its context to another expected number while enable is 0.
    task review_h1();
      flow_def f;
      case_begin();
      f = gen.flow_named("u8 untagged");
      for (int delay = 0; delay < 10; delay++) begin
        hold_key_beat(far_frame(20), f, delay, "held key");
        reg_write(REG_CONTROL, 0);
        f.queue = f.queue + 8'd1;
        install_flow(f, 0);
        mem_write(MEM_FLOW_CONTEXT, gen.index_of(f), 128'(context_entry(1, f.seq + 8'd3 + 8'(delay), rng.next())));
        reg_write(REG_CONTROL, 1);
        desc_ready_percent = 100;
        drain();
        mem_check(MEM_FLOW_CONTEXT, gen.index_of(f));
      end
      check_counters();
      review_end("H1 enable cleared and the flow rewritten while the next frame's key beat waits at the pins");
    endtask

    // Core reset while the held beat's lookup is out. The beat is never
    // taken, so its flow's context must read as it was written.
    task review_h2();
      flow_def f;
      bit [63:0] written;
      bit [127:0] value;
      case_begin();
      f = gen.flow_named("u8 untagged");
      for (int delay = 0; delay < 10; delay += 3) begin
        written = context_entry(1, f.seq + 8'd5, rng.next());
        mem_write(MEM_FLOW_CONTEXT, gen.index_of(f), 128'(written));
        hold_key_beat(far_frame(20), f, delay + 4, "reset key");
        core_reset_pulse(8);
        mem_read(MEM_FLOW_CONTEXT, gen.index_of(f), value, 0);
        if (value[63:0] != written)
          fail($sformatf("H2: context of a flow whose key beat was never taken reads %016h, written %016h",
                         value[63:0], written));
        desc_ready_percent = 100;
        restore_after_core_reset();
        drain();
      end
      for (int n = 0; n < 4; n++)
        send(sections_frame(f, 3));
      drain();
      check_counters();
      review_end("H2 core reset while the next frame's key beat waits at the pins leaves its flow's context");
    endtask

    // The held beat's flow is that of the frame ahead's last message, whose
    // key lies in that frame's last beat, so the early lookup reads the
    // context while the frame ahead's write-back is in flight. RoE frames of
    // one flow follow, whose stream offset is written at the frame ahead's end.
    task review_h3();
      flow_def f;
      flow_def r;
      case_begin();
      f = gen.flow_named("u8 untagged");
      r = gen.flow_named("roe a");
      for (int delay = 0; delay < 8; delay++) begin
        hold_key_beat(far_frame(16, f), f, delay, "same flow");
        desc_ready_percent = 100;
        drain();
        mem_check(MEM_FLOW_CONTEXT, gen.index_of(f));
        desc_ready_percent = 0;
        send(sections_frame(r, 14));
        send(sections_frame(r, 5));
        wait_cycles(20 + delay);
        desc_ready_percent = 100;
        drain();
        mem_check(MEM_FLOW_CONTEXT, gen.index_of(r));
      end
      check_counters();
      review_end("H3 next frame's key beat waiting at the pins while the frame ahead writes back the same flow");
    endtask

    // The P cases hold a frame's key beat at the pins behind a stalled
    // frame, as the H cases do, and meet the held lookup with what can
    // undo or overtake it. The held frame is given whole, so that its flow,
    // tags, length and MAC error flag can be chosen.
    task hold_frame(bytes_t ahead, bytes_t held, bit macerr, int cycles, string name, bit must_wait);
      desc_ready_percent = 0;
      send(ahead);
      send(held, macerr, 0, 0, name);
      wait_trigger(name, 0);
      trigger_name = name;
      trigger_beat = 1;
      trigger_hit = 0;
      trigger_armed = 1;
      wait_cycles(cycles);
      trigger_armed = 0;
      if (trigger_hit && must_wait)
        fail($sformatf("bench: beat 1 of frame %s taken before its wait ended", name));
    endtask

    // RoE frame of 4-byte sections with one tag, written as 0x8100
    function bytes_t tagged_roe_frame(flow_def r, int sections, int pad_length);
      bytes_t b;
      bytes_t body;
      body = uplane_app(rng);
      for (int s = 0; s < sections; s++)
        append(body, uplane_section(rng, s, 0, 4, 25));
      b = gen.frame_of_body(r, body, 1, pad_length);
      b[12] = 8'h81;
      b[13] = 8'h00;
      return b;
    endfunction

    // A one-tag RoE frame finds its type in its second beat. A TPID or
    // ETHERTYPE write while that beat waits makes it a non-O-RAN frame, so
    // it carries no message, and its flow's context, stream offset included,
    // must stay as it was.
    task review_p1();
      flow_def r;
      case_begin();
      r = gen.flow_named("roe vlan 5");
      for (int n = 0; n < 4; n++) begin
        hold_frame(far_frame(20), tagged_roe_frame(r, 5, 64), 0, 3 * n, "retyped", 1);
        if (n % 2 == 0)
          reg_write(REG_ETHERTYPE, {16'h1234, ETHERTYPE_RESET[15:0]});
        else
          reg_write(REG_TPID, {ETHERTYPE_RESET[31:16], TPID_RESET[15:0]});
        desc_ready_percent = 100;
        drain();
        reg_write(REG_ETHERTYPE, ETHERTYPE_RESET);
        reg_write(REG_TPID, TPID_RESET);
        mem_check(MEM_FLOW_CONTEXT, gen.index_of(r));
        // written afresh so that a wrong offset counts in its own round only
        mem_write(MEM_FLOW_CONTEXT, gen.index_of(r), 128'(context_entry(1, r.seq, rng.next())));
        send(tagged_roe_frame(r, 3, 64));
        drain();
      end
      check_counters();
      review_end("P1 TPID or ETHERTYPE written while a one-tag RoE frame's key beat waits at the pins");
    endtask

    // RoE frames of two beats, whose key beat is also their last, held at
    // the pins, some with the MAC error flag and one of more beats behind
    // each. The held sequence write-back and the frame end's offset addition
    // land in that order, and the next frame of the flow sees both.
    task review_p2();
      flow_def r;
      case_begin();
      r = gen.flow_named("roe a");
      for (int n = 0; n < 9; n++) begin
        bytes_t body;
        body = uplane_app(rng);
        append(body, uplane_section(rng, n, 0, 4, 25));
        hold_frame(far_frame(20), gen.frame_of_body(r, body, 0, 0), n % 3 == 2, n, "short roe", 1);
        body = uplane_app(rng);
        append(body, uplane_section(rng, n, 0, 4, 25));
        send(gen.frame_of_body(r, body, 0, 0), n % 3 == 1);
        send(sections_frame(r, 3));
        desc_ready_percent = 100;
        drain();
        mem_check(MEM_FLOW_CONTEXT, gen.index_of(r));
      end
      check_counters();
      review_end("P2 two-beat RoE frames of one flow, MAC errors among them, with the key beat held at the pins");
    endtask

    // three messages of one flow, the second and third keyed in the third beat
    function bytes_t same_flow_frame(flow_def f);
      bytes_t b;
      bytes_t body;
      b = ethernet(rng, 0, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
      append_message(b, 1, 0, f, uplane_app(rng));
      append_message(b, 1, 0, f, uplane_app(rng));
      body = uplane_app(rng);
      append(body, uplane_section(rng, 0, 0, 4, 25));
      append(body, uplane_section(rng, 1, 0, 4, 25));
      append_message(b, 0, 0, f, body);
      pad_to(b, rng, 64);
      return b;
    endfunction

    // Frames of one flow back to back, the frame ahead ending in a message
    // of that flow. The held frame has three messages of the flow, two of
    // them keyed in its third beat, so the one read right after the held
    // write-back must see it. Short frames of the flow follow.
    task review_p3();
      flow_def f;
      case_begin();
      f = gen.flow_named("u8 untagged");
      for (int n = 0; n < 8; n++) begin
        hold_frame(far_frame(16, f), same_flow_frame(f), 0, n, "same flow three", 1);
        send(same_flow_frame(f));
        for (int k = 0; k < 3; k++)
          send(sections_frame(f, 1 + k));
        desc_ready_percent = 100;
        drain();
        mem_check(MEM_FLOW_CONTEXT, gen.index_of(f));
      end
      for (int n = 0; n < 6; n++) begin
        desc_ready_percent = 0;
        for (int k = 0; k < 5; k++)
          send(same_flow_frame(f));
        wait_cycles(10 * n);
        desc_ready_percent = 100;
        drain();
      end
      mem_check(MEM_FLOW_CONTEXT, gen.index_of(f));
      check_counters();
      review_end("P3 frames of one flow back to back, two keys of the flow in the held beat");
    endtask

    // The flow's context is read or written on the register port while its
    // key beat waits, the command reaching the core from the lookup's first
    // cycles to well after it. The address and staging are written before
    // the beat waits, so only the command meets the lookup.
    task review_p4();
      flow_def f;
      bit [31:0] word;
      bit [63:0] value;
      case_begin();
      f = gen.flow_named("u9");
      for (int n = 0; n < 16; n++) begin
        reg_write(REG_MEM_ADDR, {13'b0, 3'(MEM_FLOW_CONTEXT), 7'b0, 9'(gen.index_of(f))});
        value = context_entry(n % 4 == 3, f.seq + 8'(n % 3), rng.next());
        if (n % 2 == 1) begin
          reg_write(8'h11, value[31:0]);
          reg_write(8'h12, value[63:32]);
        end
        hold_frame(far_frame(20), sections_frame(f, 4), 0, n / 2, "context access", 0);
        reg_write(REG_MEM_CMD, n % 2 == 1 ? 2 : 1);
        if (n % 2 == 0) begin
          reg_read(8'h11, word);
          reg_read(8'h12, word);
        end
        desc_ready_percent = 100;
        drain();
        mem_check(MEM_FLOW_CONTEXT, gen.index_of(f));
      end
      check_counters();
      review_end("P4 flow context read or written on the register port while the key beat waits");
    endtask

    // The held flow's table entry is made invalid, moved to another queue,
    // or its program line 0 rewritten unchanged, while its key beat waits.
    // A frame that then misses must leave the context as it was.
    task review_p5();
      flow_def f;
      case_begin();
      for (int n = 0; n < 12; n++) begin
        int variant;
        f = gen.flow_named(n % 2 == 0 ? "u8 untagged" : "roe a");
        variant = (n / 2) % 3;
        hold_frame(far_frame(20), sections_frame(f, 3), 0, n, "entry written", 1);
        case (variant)
          0: mem_write(MEM_FLOW_TABLE, gen.index_of(f), 0);
          1: begin
            f.queue = f.queue + 8'd16;
            install_flow(f, 0);
          end
          default: mem_write(MEM_PROGRAM, f.program_index, gen.program_lines[f.program_index]);
        endcase
        desc_ready_percent = 100;
        drain();
        mem_check(MEM_FLOW_CONTEXT, gen.index_of(f));
        if (variant != 2) begin
          if (variant == 1)
            f.queue = f.queue - 8'd16;
          install_flow(f, 0);
        end
        send(sections_frame(f, 2));
        drain();
        mem_check(MEM_FLOW_CONTEXT, gen.index_of(f));
      end
      check_counters();
      review_end("P5 flow entry invalidated, moved or its program rewritten while the key beat waits");
    endtask

    // Core reset from a few cycles before the held beat is taken to a few
    // cycles after. The first round finds how long the beat takes to come
    // once the descriptor link runs, and the others start the reset around
    // that cycle. A beat never taken leaves the context as it was, and the
    // write-back of one taken lands whole or not at all.
    task review_p6();
      flow_def f;
      bit [127:0] kept;
      bit [127:0] found;
      bit [63:0] updated;
      bit [7:0] number;
      longint released;
      int lag;
      case_begin();
      f = gen.flow_named("u8 untagged");
      lag = -1;
      for (int d = 0; d < 13; d++) begin
        mem_read(MEM_FLOW_CONTEXT, gen.index_of(f), kept);
        number = f.seq;
        hold_key_beat(far_frame(20), f, 4, "reset as taken");
        trigger_name = "reset as taken";
        trigger_beat = 1;
        trigger_hit = 0;
        trigger_armed = 1;
        desc_ready_percent = 100;
        released = cyc;
        if (lag < 0) begin
          wait_trigger("reset as taken", 1);
          lag = int'(cyc - released);
        end else begin
          wait_cycles(lag + d - 10 > 0 ? lag + d - 10 : 0);
        end
        core_reset_pulse(8);
        trigger_armed = 0;
        mem_read(MEM_FLOW_CONTEXT, gen.index_of(f), found, 0);
        updated = {1'b1, 23'd0, number + 8'd1, kept[31:0]};
        if (found[63:0] != kept[63:0] && (found[63:0] != updated || !trigger_hit))
          fail($sformatf("P6: context reads %016h after a reset %0d cycles from the release, %016h before the frame, %016h with its update, beat %0staken",
                         found[63:0], lag + d - 10, kept[63:0], updated, trigger_hit ? "" : "not "));
        restore_after_core_reset();
        for (int k = 0; k < 3; k++)
          send(sections_frame(f, 2));
        drain();
        mem_check(MEM_FLOW_CONTEXT, gen.index_of(f));
      end
      check_counters();
      review_end("P6 core reset in the cycles around the take of the held key beat");
    endtask

    // A later message's key beat waits inside the walker's own frame, held
    // by the lead limit behind a stalled first message. Enable is cleared
    // or the context written while it waits.
    task review_p7();
      flow_def f;
      case_begin();
      f = gen.flow_named("u8 untagged");
      for (int n = 0; n < 12; n++) begin
        bytes_t b;
        bytes_t body;
        b = ethernet(rng, 0, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
        body = uplane_app(rng);
        for (int s = 0; s < 4 + n; s++)
          append(body, uplane_section(rng, s, 0, 4, 25));
        append_message(b, 1, 0, far_flow(), body);
        for (int m = 0; m < 2; m++) begin
          body = uplane_app(rng);
          for (int s = 0; s < 2 + m; s++)
            append(body, uplane_section(rng, s, 0, 4, 25));
          append_message(b, m == 0, 0, f, body);
        end
        desc_ready_percent = 0;
        send(b);
        wait_cycles(60 + 5 * n);
        if (n % 2 == 0) begin
          reg_write(REG_CONTROL, 0);
          mem_write(MEM_FLOW_CONTEXT, gen.index_of(f), 128'(context_entry(1, f.seq + 8'(n), rng.next())));
          reg_write(REG_CONTROL, 1);
        end else begin
          mem_write(MEM_FLOW_CONTEXT, gen.index_of(f), 128'(context_entry(1, f.seq + 8'(n), rng.next())));
        end
        desc_ready_percent = 100;
        drain();
        mem_check(MEM_FLOW_CONTEXT, gen.index_of(f));
      end
      check_counters();
      review_end("P7 enable cleared or the context written while a key beat of the walker's own frame waits");
    endtask

    // Two-beat frames of one flow, key and tlast in the second beat, with
    // the descriptor link, the frames-out stream or both held, so that the
    // key queue, the descriptor FIFO and the frame buffer fill while key
    // beats wait.
    task review_p8();
      flow_def f;
      case_begin();
      f = gen.flow_named("u8 vlan 100");
      for (int n = 0; n < 9; n++) begin
        desc_hold = n % 3 != 1;
        out_hold = n % 3 != 0;
        for (int k = 0; k < 10; k++) begin
          bytes_t body;
          body = uplane_app(rng);
          if (k % 2 == 0)
            append(body, uplane_section(rng, k, 0, 4, 25));
          send(gen.frame_of_body(f, body, 1, 0), k % 5 == 4);
        end
        wait_cycles(40 + 20 * n);
        desc_hold = 0;
        wait_cycles(3 * n);
        out_hold = 0;
        drain();
        mem_check(MEM_FLOW_CONTEXT, gen.index_of(f));
      end
      check_counters();
      review_end("P8 two-beat frames of one flow with the descriptor link and frames-out held");
    endtask

    // Second beats that hold an unkeyed first message, a key cut just after
    // its sequence number, a common header cut at tlast, a RoE header cut
    // at tlast, or only an unkeyed message, and frames of one beat. Frames
    // of the keyed flow follow each, so its sequence is checked throughout.
    task review_p9();
      flow_def f;
      flow_def r;
      case_begin();
      f = gen.flow_named("u8 untagged");
      r = gen.flow_named("roe b");
      for (int n = 0; n < 14; n++) begin
        bytes_t b;
        bytes_t body;
        bit must_wait;
        int shape;
        shape = n % 7;
        must_wait = shape <= 2;
        b = ethernet(rng, 0, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
        body = uplane_app(rng);
        append(body, uplane_section(rng, 0, 0, 4, 25));
        case (shape)
          0: begin
            append_unkeyed(b, 1, 5, 4);
            append_message(b, 0, 0, f, body);
            pad_to(b, rng, 64);
          end
          1: begin
            append_message(b, 0, 0, f, body);
            b = b[0:20];
          end
          2: begin
            append_message(b, 0, 0, f, body);
            b = b[0:21];
          end
          3: begin
            append_message(b, 0, 0, f, body);
            b = b[0:17];
            f.seq = f.seq - 8'd1;
          end
          4: begin
            b = gen.frame_of_body(r, body, 0, 0);
            b = b[0:19];
            r.seq = r.seq - 8'd1;
          end
          5: begin
            append_unkeyed(b, 0, 3, 40);
            pad_to(b, rng, 64);
          end
          default: begin
            append_message(b, 0, 0, f, body);
            b = b[0:15];
            f.seq = f.seq - 8'd1;
          end
        endcase
        hold_frame(far_frame(20), b, 0, n % 5, "cut or unkeyed", must_wait);
        send(sections_frame(f, 2));
        send(sections_frame(r, 2));
        desc_ready_percent = 100;
        drain();
      end
      mem_check(MEM_FLOW_CONTEXT, gen.index_of(f));
      mem_check(MEM_FLOW_CONTEXT, gen.index_of(r));
      check_counters();
      review_end("P9 unkeyed first messages, keys and headers cut at tlast, and one-beat frames behind the held beat");
    endtask

    // eCPRI and RoE frames with the MAC error flag or oversize, whose key
    // beat was looked up while it waited. The sequence update stands, and
    // no stream offset is added.
    task review_p10();
      flow_def f;
      flow_def r;
      case_begin();
      f = gen.flow_named("u9");
      r = gen.flow_named("roe a");
      for (int n = 0; n < 8; n++) begin
        flow_def held;
        bit oversize;
        held = n % 2 == 0 ? f : r;
        oversize = (n / 2) % 2 == 1;
        if (oversize)
          hold_frame(far_frame(20), gen.frame_of_body(held, skip_section_body(0), 0, 2100), n >= 4, n, "errored", 1);
        else
          hold_frame(far_frame(20), sections_frame(held, 4), 1, n, "errored", 1);
        send(sections_frame(held, 2));
        desc_ready_percent = 100;
        drain();
        mem_check(MEM_FLOW_CONTEXT, gen.index_of(held));
      end
      check_counters();
      review_end("P10 MAC error and oversize frames whose key beat was looked up at the pins");
    endtask

    // The frame ahead holds four to six keyed messages of a few sections,
    // so its results fill the flow unit's queue while the next frame's key
    // beat waits, and that frame's sections lie in its third and fourth
    // beats. Descriptors within 14 cycles, with the FIFO empty.
    task review_p11();
      flow_def f;
      flow_def g;
      case_begin();
      f = gen.flow_named("u8 untagged");
      g = gen.flow_named("u9");
      latency_open();
      for (int n = 0; n < 12; n++) begin
        bytes_t b;
        bytes_t body;
        int tags;
        drain();
        wait_cycles(40);
        b = ethernet(rng, 0, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
        for (int m = 0; m < 4 + n % 3; m++) begin
          body = uplane_app(rng);
          for (int s = 0; s < 1 + (n / 3) % 3; s++)
            append(body, uplane_section(rng, s, 0, 4, 25));
          append_message(b, m < 3 + n % 3, 0, f, body);
        end
        pad_to(b, rng, 64);
        send(b);
        tags = n % 2;
        body = uplane_app(rng);
        for (int s = 0; s < 8 - tags; s++)
          append(body, uplane_section(rng, s, 0, 4, 28));
        send(gen.frame_of_body(g, body, tags, 64));
      end
      drain();
      latency_close("P11");
      check_counters();
      review_end("P11 key beat waiting behind a frame of four to six messages, sections in the third and fourth beats within 14 cycles");
    endtask

    // HASH_SEED written with its own value, or DEFAULT moved to another
    // queue, while the key beat of a hit or a miss waits at the pins.
    task review_p12();
      flow_def f;
      case_begin();
      for (int n = 0; n < 8; n++) begin
        f = gen.flow_named(n % 2 == 0 ? "u8 untagged" : "miss u");
        hold_frame(far_frame(20), sections_frame(f, 3), 0, n, "seed written", 1);
        if (n % 4 < 2)
          reg_write(REG_HASH_SEED, gen.hash_seed);
        else
          reg_write(REG_DEFAULT, {16'b0, 8'(n), 8'(PROG_DEFAULT)});
        desc_ready_percent = 100;
        drain();
        send(sections_frame(f, 2));
        drain();
      end
      reg_write(REG_DEFAULT, {16'b0, 8'd0, 8'(PROG_DEFAULT)});
      mem_check(MEM_FLOW_CONTEXT, gen.index_of(gen.flow_named("u8 untagged")));
      check_counters();
      review_end("P12 HASH_SEED rewritten unchanged or DEFAULT moved while the key beat of a hit or a miss waits");
    endtask

    // Enable cleared, or the held flow's context written, as the held beat
    // is taken. A request reaches the core about eight cycles after it is
    // started, and the beat is taken about as long after the descriptor link
    // is released (the first round measures it), so the request is started
    // from 14 cycles before the release to 8 after.
    task review_p13();
      flow_def f;
      bit [63:0] value;
      longint released;
      int lag;
      int shift;
      bit done;
      case_begin();
      f = gen.flow_named("u8 untagged");
      lag = -1;
      for (int d = 0; d < 47; d++) begin
        bit write;
        write = d % 2 == 1;
        if (write) begin
          value = context_entry(1, f.seq + 8'(d % 3), rng.next());
          reg_write(REG_MEM_ADDR, {13'b0, 3'(MEM_FLOW_CONTEXT), 7'b0, 9'(gen.index_of(f))});
          reg_write(8'h11, value[31:0]);
          reg_write(8'h12, value[63:32]);
        end
        hold_key_beat(far_frame(20), f, 4, "raced");
        if (lag < 0) begin
          desc_ready_percent = 100;
          released = cyc;
          wait_trigger("raced", 1);
          lag = int'(cyc - released);
          $display("P13: beat taken %0d cycles after the release", lag);
        end
        shift = (d - 1) / 2 - 14;
        if (d > 0 && shift >= 0) begin
          desc_ready_percent = 100;
          wait_cycles(shift);
        end
        done = 0;
        fork
          begin
            if (write) begin
              reg_write(REG_MEM_CMD, 2);
            end else begin
              reg_write(REG_CONTROL, 0);
              wait_cycles(20);
              reg_write(REG_CONTROL, 1);
            end
            done = 1;
          end
        join_none
        if (d > 0 && shift < 0) begin
          wait_cycles(-shift);
          desc_ready_percent = 100;
        end
        wait (done);
        drain();
        mem_check(MEM_FLOW_CONTEXT, gen.index_of(f));
      end
      check_counters();
      review_end("P13 enable cleared or the context written as the held key beat is taken");
    endtask

    // eighth review: a second beat seen waiting without a key, two tags, and the
    // payload skip of one cycle

    function flow_def short_skip_flow();
      foreach (extra_flows[i])
        if (extra_flows[i].name == "z4 short skip")
          return extra_flows[i];
      return extra_flow("z4 short skip", 0, 16'h5B00, PROG_SHORT_SKIP, 63, PLANE_U, 4, 1);
    endfunction

    task install_short_skip(output flow_def skip);
      bit [127:0] line0;
      bit [127:0] line1;
      skip = short_skip_flow();
      uplane_program(4, 1, 1, line0, line1);
      mem_write(MEM_PROGRAM, PROG_SHORT_SKIP, line0);
      mem_write(MEM_PROGRAM, PROG_SHORT_SKIP + 1, line1);
      install_flow(skip);
    endtask

    task install_no_app(output flow_def g);
      bit [127:0] line0;
      bit [127:0] line1;
      g = null;
      foreach (extra_flows[i])
        if (extra_flows[i].name == "q2 no application header")
          g = extra_flows[i];
      if (g == null)
        g = extra_flow("q2 no application header", 0, 16'h5C00, PROG_APP_NONE, 62, PLANE_U, 4, 1);
      uplane_program(4, 1, 1, line0, line1);
      line0[10:5] = 6'd0;
      mem_write(MEM_PROGRAM, PROG_APP_NONE, line0);
      mem_write(MEM_PROGRAM, PROG_APP_NONE + 1, line1);
      install_flow(g);
    endtask

    // one message of empty 4-byte sections up to the given length
    function bytes_t filled_frame(flow_def f, int tags, int length);
      bytes_t body;
      body = uplane_app(rng);
      for (int s = 0; s < (length - 26 - 4 * tags) / 4; s++)
        append(body, uplane_section(rng, s, 0, 4, f.bytes_per_prb));
      return gen.frame_of_body(f, body, tags, length);
    endfunction

    // an unkeyed first message of the size that puts the keyed one at start,
    // then sections up to the given length
    function bytes_t late_key_frame(flow_def f, int tags, int run, int start, bit app, int length);
      bytes_t b;
      bytes_t body;
      b = ethernet(rng, tags, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
      for (int m = 0; m < run; m++)
        append_unkeyed(b, 1, 5, m == 0 ? start - b.size() - 4 * run : 0);
      if (app)
        body = uplane_app(rng);
      while (b.size() + 8 + body.size() + 4 <= length)
        append(body, uplane_section(rng, body.size(), 0, 4, f.bytes_per_prb));
      append_message(b, 0, 0, f, body);
      pad_to(b, rng, length);
      return b;
    endfunction

    // worst latency of the last frame's descriptors, for cases that measure
    // one frame of each pair
    function void note_latency(ref int worst, ref int over);
      foreach (frame_latency[i]) begin
        if (frame_latency[i] > worst)
          worst = frame_latency[i];
        if (frame_latency[i] > 14)
          over++;
      end
    endfunction

    function void latency_verdict(string label, int worst, int over);
      $display("%s: latency at most %0d cycles", label, worst);
      if (over > 0)
        fail($sformatf("%s: %0d descriptors left more than 14 cycles after their section header's beat, at most %0d",
                       label, over, worst));
    endfunction

    // Lone frames whose second beat is offered while CONTROL.enable is 0, so
    // that it is seen waiting at the pins. The first message is keyed, or
    // unkeyed with the keyed one at byte 26, 30 or 34, behind zero to two
    // tags, with a 4-byte application header or none, and 4-byte sections fill
    // 64 or 80 bytes. With the keyed message at 26 its eAxC ID lies in the
    // second beat and its sequence number in the third.
    task review_k1();
      flow_def f;
      flow_def g;
      case_begin();
      f = gen.flow_named("u8 untagged");
      install_no_app(g);
      latency_open();
      for (int app = 1; app >= 0; app--)
        for (int length = 64; length <= 80; length += 16)
          for (int tags = 0; tags <= 2; tags++)
            for (int start = 22; start <= 34; start += 4) begin
              bytes_t b;
              if (start == 22 && !app)
                continue;
              drain();
              wait_cycles(30);
              if (start == 22)
                b = filled_frame(f, tags, length);
              else
                b = late_key_frame(app ? f : g, tags, 1, start, app, length);
              send(b, 0, 0, 0, "second beat paused");
              tx_queue[tx_queue.size() - 1].beat_wait = '{0, 60, 0, 0, 0};
              wait_trigger("second beat paused", 0);
              reg_write(REG_CONTROL, 0);
              wait_cycles(60);
              if (!(tx_current != null && tx_current.name == "second beat paused" && tx_beat == 1
                    && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b0))
                fail("bench: K1 second beat not waiting at the pins");
              reg_write(REG_CONTROL, 1);
              drain();
            end
      latency_close("K1");
      check_counters();
      review_end("K1 lone frames whose second beat waits for CONTROL.enable, first key in the second or third beat, within 14 cycles");
    endtask

    // CONTROL.enable cleared for 30 cycles, or DEFAULT rewritten with its own
    // value, at swept times after a frame of 24 sections starts, so that the
    // write meets the next frame's second beat, which holds its key, before,
    // while and after it waits at the pins. The next frame's sections fill 80
    // bytes behind zero to two tags.
    task review_k2();
      flow_def f;
      case_begin();
      f = gen.flow_named("u8 untagged");
      latency_open();
      for (int write = 0; write <= 1; write++)
        for (int delay = 0; delay < 40; delay += 4) begin
          bit done;
          drain();
          wait_cycles(30);
          send(sections_frame(f, 24), 0, 0, 0, "ahead of the write");
          send(filled_frame(f, delay % 3, 80));
          wait_trigger("ahead of the write", 0);
          wait_cycles(delay);
          done = 0;
          fork
            begin
              if (write) begin
                reg_write(REG_DEFAULT, {16'b0, 8'd0, 8'(PROG_DEFAULT)});
              end else begin
                reg_write(REG_CONTROL, 0);
                wait_cycles(30);
                reg_write(REG_CONTROL, 1);
              end
              done = 1;
            end
          join_none
          wait (done);
        end
      drain();
      latency_close("K2");
      check_counters();
      review_end("K2 enable cleared or a register written around the next frame's waiting key beat, within 14 cycles");
    endtask

    // Frames of empty 4-byte sections that fill 64 or 80 bytes, eCPRI and
    // RoE behind zero to two tags, each behind a 64-byte frame of one to nine
    // 4-byte sections. Only the second frame of each pair is measured.
    task review_k3();
      flow_def f;
      flow_def r;
      int worst;
      int over;
      case_begin();
      f = gen.flow_named("u8 untagged");
      r = gen.flow_named("roe a");
      worst = 0;
      over = 0;
      for (int roe = 0; roe <= 1; roe++)
        for (int length = 64; length <= 80; length += 16)
          for (int ahead = 1; ahead <= 9; ahead++)
            for (int tags = 0; tags <= 2; tags++) begin
              drain();
              wait_cycles(30);
              send(sections_frame(f, ahead));
              send(filled_frame(roe ? r : f, tags, length));
              drain();
              note_latency(worst, over);
            end
      latency_verdict("K3", worst, over);
      check_counters();
      review_end("K3 frames of 4-byte sections up to the third and fourth beats behind frames of one to nine sections within 14 cycles");
    endtask

    // The frame ahead is 64 bytes of one to seven 4-byte sections with 1- or
    // 4-byte payloads, so each section takes a step and a skip. The frame
    // behind it is eCPRI or RoE of empty sections up to 80 bytes, or has an
    // unkeyed first message with the keyed one at byte 30. Only the frame
    // behind is measured.
    task review_k4();
      flow_def f;
      flow_def r;
      flow_def skip;
      int worst;
      int over;
      case_begin();
      f = gen.flow_named("u8 untagged");
      r = gen.flow_named("roe a");
      install_short_skip(skip);
      worst = 0;
      over = 0;
      for (int next = 0; next < 3; next++)
        for (int payload = 1; payload <= 4; payload += 3)
          for (int ahead = 1; ahead <= 7; ahead++)
            for (int tags = 0; tags <= 2; tags++) begin
              bytes_t body;
              drain();
              wait_cycles(30);
              body = uplane_app(rng);
              for (int s = 0; s < ahead; s++)
                append(body, uplane_section(rng, s, payload, 4, 1));
              send(gen.frame_of_body(skip, body, 0, 64));
              if (next < 2)
                send(filled_frame(next ? r : f, tags, 80));
              else
                send(late_key_frame(f, tags, 1, 30, 1, 80));
              drain();
              note_latency(worst, over);
            end
      latency_verdict("K4", worst, over);
      check_counters();
      review_end("K4 frames of 4-byte sections behind frames of sections with 1- to 4-byte payloads within 14 cycles");
    endtask

    // 64-byte frames of max(B, H) at most 8: two tags with three or two
    // sections, RoE with two tags, two tags behind an unkeyed message, and
    // frames whose only key lies at byte 38 to 56, behind zero to two tags.
    task review_k5();
      bytes_t frames[$];
      flow_def f;
      flow_def r;
      case_begin();
      f = gen.flow_named("u8 untagged");
      r = gen.flow_named("roe a");
      for (int shape = 0; shape < 4; shape++) begin
        string label;
        frames.delete();
        for (int n = 0; n < 120; n++) begin
          bytes_t body;
          case (shape)
            0, 1: begin
              body = uplane_app(rng);
              for (int s = 0; s < 3 - shape; s++)
                append(body, uplane_section(rng, s, 0, 4, 25));
              frames.push_back(gen.frame_of_body(f, body, 2, 64));
            end
            2: begin
              body = uplane_app(rng);
              for (int s = 0; s < 3; s++)
                append(body, uplane_section(rng, s, 0, 4, 25));
              frames.push_back(gen.frame_of_body(r, body, 2, 64));
            end
            default: begin
              bytes_t b;
              b = late_key_frame(f, 2, 1, 26, 1, 46);
              pad_to(b, rng, 64);
              frames.push_back(b);
            end
          endcase
        end
        case (shape)
          0: label = "K5 two tags, three sections";
          1: label = "K5 two tags, two sections";
          2: label = "K5 RoE, two tags, three sections";
          default: label = "K5 two tags, unkeyed first message";
        endcase
        line_rate_case(frames, label);
      end
      for (int tags = 0; tags <= 2; tags++)
        for (int start = 38; start <= 50; start += 4) begin
          frames.delete();
          for (int n = 0; n < 120; n++) begin
            bytes_t b;
            b = late_key_frame(f, tags, 1, start, 1, start + 16 <= 64 ? 60 : 56);
            pad_to(b, rng, 64);
            frames.push_back(b);
          end
          line_rate_case(frames, $sformatf("K5 %0d tags, keyed message at byte %0d", tags, start));
        end
      review_end("K5 64-byte frames of two tags, and of the first key in the third or fourth beat, at 10 Gb/s");
    endtask

    // An unkeyed last message, and a payload skip that ends a message, each
    // ending at the frame's last byte on a beat boundary two to six beats
    // after the frame start, behind zero to two tags.
    task review_k6();
      flow_def f;
      flow_def skip;
      case_begin();
      f = gen.flow_named("u8 untagged");
      install_short_skip(skip);
      for (int tags = 0; tags <= 2; tags++)
        for (int end_beat = 2; end_beat <= 5; end_beat++) begin
          bytes_t b;
          bytes_t body;
          b = ethernet(rng, tags, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
          append_unkeyed(b, 0, 5, 16 * end_beat - b.size() - 4);
          send(b, 0, 0, 0, "unkeyed to the end");
          drain_or_reset(3000, $sformatf("K6 unkeyed message to byte %0d, %0d tags", b.size(), tags));

          b = ethernet(rng, tags, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
          body = uplane_app(rng);
          append(body, uplane_section(rng, 0, 0, 4, 25));
          append_message(b, 1, 0, f, body);
          append_unkeyed(b, 0, 5, 16 * (end_beat + 1) - b.size() - 4);
          send(b, 0, 0, 0, "keyed, then unkeyed to the end");
          drain_or_reset(3000, $sformatf("K6 keyed, then unkeyed to byte %0d, %0d tags", b.size(), tags));

          b = ethernet(rng, tags, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
          body = uplane_app(rng);
          append(body, uplane_section(rng, 0, 16 * (end_beat + 1) - b.size() - 16, 4, 1));
          append_message(b, 0, 0, skip, body);
          send(b, 0, 0, 0, "skip to the end");
          drain_or_reset(3000, $sformatf("K6 payload skip to byte %0d, %0d tags", b.size(), tags));
          send(gen.any_frame());
          drain();
        end
      check_counters();
      review_end("K6 unkeyed message or payload skip ending at the frame's last byte on a beat boundary");
    endtask

    localparam int PROG_CHAIN_SKIP = 8'h90;

    // Sections of 4 bytes with zero to two chained extensions of 4 to 164
    // bytes and a payload of 1-byte PRBs, so that the last step before a skip
    // can leave beats to drop. Every second frame lands each skip on a beat
    // boundary, and some frames come with source gaps.
    task review_k7();
      bit [12:0] selects[$];
      bit [127:0] line0;
      bit [127:0] line1;
      flow_def g;
      case_begin();
      selects.push_back(field_select(0, 16, 8));
      selects.push_back(field_select(0, 8, 8));
      selects.push_back(field_select(0, 0, 8));
      line0 = program_line0(1, selects.size(), 4, 1,
                            walk_rule(0, 0, 0, 0, 0, 0, 4, 0, 4, 1, 1, 0),
                            walk_rule(0, 8, 6, 2, 0, 0, 4, 0, 4, 1, 0, 7),
                            payload_rule(0, 0, 8, 1));
      line1 = line_of_fields(selects);
      mem_write(MEM_PROGRAM, PROG_CHAIN_SKIP, line0);
      mem_write(MEM_PROGRAM, PROG_CHAIN_SKIP + 1, line1);
      g = extra_flow("k7 chains and skips", 0, 16'h5D00, PROG_CHAIN_SKIP, 54, PLANE_U, 4, 1);
      install_flow(g);
      latency_open();
      for (int n = 0; n < 160; n++) begin
        bytes_t b;
        bytes_t body;
        b = ethernet(rng, n % 3, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
        body = uplane_app(rng);
        for (int s = 0; s < 1 + n % 4; s++) begin
          int extensions;
          int prbs;
          int count_at;
          extensions = rng.range(0, 2);
          put8(body, s);
          put8(body, extensions > 0);
          count_at = body.size();
          put8(body, 0);
          put8(body, rng.next());
          for (int e = 0; e < extensions; e++) begin
            int words;
            words = rng.chance(50) ? rng.range(0, 3) : rng.range(8, 40);
            put8(body, {e < extensions - 1, 7'(rng.next())});
            put8(body, words);
            put_random(body, rng, 4 * words + 2);
          end
          if (n % 2 == 0)
            prbs = (16 - (b.size() + 8 + body.size()) % 16) % 16 + 16 * rng.range(0, 4);
          else
            prbs = rng.chance(25) ? 0 : rng.range(1, 80);
          body[count_at] = 8'(prbs);
          put_random(body, rng, prbs);
        end
        append_message(b, 0, 0, g, body);
        pad_to(b, rng, 64);
        send(b, 0, 0, n % 7 == 3 ? 40 : 0, "chains and skips");
        if (n % 10 == 9)
          drain_or_reset(4000, "K7");
      end
      drain();
      latency_close("K7");
      check_counters();
      review_end("K7 extension chains and 1-byte PRB skips landing on beat boundaries, within 14 cycles");
    endtask

    // Frames with two tags whose sections fill 80 bytes, the first message
    // keyed or unkeyed of 0 to 8 bytes, each behind a 64-byte frame of one to
    // six 4-byte sections. Their fourth beat waits for the walker to reach the
    // frame ahead's end.
    task review_k8();
      flow_def f;
      case_begin();
      f = gen.flow_named("u8 untagged");
      latency_open();
      for (int ahead = 1; ahead <= 6; ahead++)
        for (int shape = 0; shape < 4; shape++) begin
          drain();
          wait_cycles(30);
          send(sections_frame(f, ahead));
          if (shape == 0)
            send(filled_frame(f, 2, 80));
          else
            send(late_key_frame(f, 2, 1, 22 + 4 * shape, 1, 80));
        end
      drain();
      latency_close("K8");
      check_counters();
      review_end("K8 two-tag frames behind frames of one to six sections within 14 cycles");
    endtask

    // Lone frames whose second message starts past the first four beats and
    // has twelve sections with payloads of 1 to 16 bytes, section headers of
    // 4 or 6 bytes, behind zero to two tags.
    task review_k9();
      bit [127:0] line0;
      bit [127:0] line1;
      flow_def f;
      flow_def skip4;
      flow_def skip6;
      int payloads[7];
      case_begin();
      install_short_skip(skip4);
      uplane_program(6, 1, 1, line0, line1);
      mem_write(MEM_PROGRAM, 8'h92, line0);
      mem_write(MEM_PROGRAM, 8'h93, line1);
      skip6 = extra_flow("k9 six-byte skip", 0, 16'h5E00, 8'h92, 53, PLANE_U, 6, 1);
      install_flow(skip6);
      f = gen.flow_named("u8 untagged");
      payloads = '{1, 2, 3, 5, 8, 12, 16};
      latency_open();
      for (int header = 4; header <= 6; header += 2)
        foreach (payloads[k])
          for (int tags = 0; tags <= 2; tags++) begin
            bytes_t b;
            bytes_t body;
            drain();
            wait_cycles(40);
            b = ethernet(rng, tags, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
            body = uplane_app(rng);
            for (int s = 0; s < 14; s++)
              append(body, uplane_section(rng, s, 0, 4, 25));
            append_message(b, 1, 0, f, body);
            body = uplane_app(rng);
            for (int s = 0; s < 12; s++)
              append(body, uplane_section(rng, s, payloads[k], header, 1));
            append_message(b, 0, 0, header == 4 ? skip4 : skip6, body);
            send(b);
          end
      drain();
      latency_close("K9");
      check_counters();
      review_end("K9 second message of 4- and 6-byte sections with 1- to 16-byte payloads within 14 cycles");
    endtask

    // Frames whose keyed message follows one to four empty unkeyed messages,
    // behind zero to two tags, with sections up to 80 bytes, each behind a
    // 64-byte frame of one to six 4-byte sections. Each unkeyed message adds
    // a header step ahead of the sections. Only the frame behind is measured.
    task review_k10();
      flow_def f;
      int worst;
      int over;
      case_begin();
      f = gen.flow_named("u8 untagged");
      worst = 0;
      over = 0;
      for (int ahead = 1; ahead <= 6; ahead++)
        for (int tags = 0; tags <= 2; tags++)
          for (int run = 1; run <= 4; run++) begin
            drain();
            wait_cycles(30);
            send(sections_frame(f, ahead));
            send(late_key_frame(f, tags, run, 14 + 4 * tags + 4 * run, 1, 80));
            drain();
            note_latency(worst, over);
          end
      latency_verdict("K10", worst, over);
      check_counters();
      review_end("K10 frames with one to four empty unkeyed messages ahead of the key, behind frames of sections, within 14 cycles");
    endtask

    // Random frames of zero to three tags, RoE, unkeyed messages with and
    // without C, sections with short payloads or none, cut frames and MAC
    // errors, under random ready patterns, source gaps and enable pauses.
    // Only frames whose outcome the specification fixes are sent.
    task review_k11();
      flow_def f;
      flow_def r;
      flow_def skip;
      int kept;
      case_begin();
      f = gen.flow_named("u8 untagged");
      r = gen.flow_named("roe a");
      install_short_skip(skip);
      kept = 0;
      for (int n = 0; n < 400; n++) begin
        bytes_t b;
        bytes_t body;
        int tags;
        bit macerr;
        tags = rng.range(0, 9) == 0 ? 3 : rng.range(0, 2);
        if (tags == 3) begin
          b = gen.triple_tag_frame();
        end else if (rng.chance(12)) begin
          body = uplane_app(rng);
          for (int s = rng.range(0, 6); s > 0; s--)
            append(body, uplane_section(rng, s, rng.range(0, 2), 4, 25));
          b = gen.frame_of_body(r, body, tags, rng.range(0, 90));
        end else begin
          int messages;
          b = ethernet(rng, tags, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
          messages = rng.range(1, 4);
          for (int m = 0; m < messages; m++) begin
            int kind;
            kind = rng.range(0, 9);
            body = uplane_app(rng);
            if (kind < 3) begin
              append_unkeyed(b, m < messages - 1, 5, rng.chance(50) ? rng.range(0, 12) : rng.range(13, 70));
            end else if (kind < 6) begin
              for (int s = rng.range(0, 5); s > 0; s--)
                append(body, uplane_section(rng, s, rng.chance(40) ? rng.range(1, 40) : 0, 4, 1));
              append_message(b, m < messages - 1, 0, skip, body);
            end else begin
              for (int s = rng.range(0, 9); s > 0; s--)
                append(body, uplane_section(rng, s, 0, 4, 25));
              append_message(b, m < messages - 1, 0, f, body);
            end
          end
          pad_to(b, rng, rng.chance(50) ? 64 : rng.range(60, 120));
        end
        if (rng.chance(15) && b.size() > 20)
          b = b[0:rng.range(16, b.size() - 1)];
        macerr = rng.chance(5);
        if (!gen.clear_frame(b, macerr))
          continue;
        kept++;
        send(b, macerr, rng.chance(30) ? rng.range(0, 20) : 0, rng.chance(20) ? rng.range(5, 40) : 0, "random");
        if (n % 50 == 25) begin
          desc_ready_percent = rng.range(30, 100);
          out_ready_percent = rng.range(30, 100);
        end
        if (n % 60 == 30) begin
          wait_trigger("random", 1);
          reg_write(REG_CONTROL, 0);
          wait_cycles(rng.range(0, 40));
          reg_write(REG_CONTROL, 1);
        end
        if (n % 40 == 39)
          drain_or_reset(20000, "K11");
      end
      desc_ready_percent = 100;
      out_ready_percent = 100;
      drain();
      $display("K11: %0d frames", kept);
      check_counters();
      review_end("K11 random frames of the changed rules under backpressure, gaps and enable pauses");
    endtask

    // ninth review: the step estimate, the hold behind a key in the third
    // beat and the application header's counts

    // the watchdog counts from the start of each of these cases, so that
    // the review run can grow past its first limit and a hang still ends it
    task case_watchdog(int cycles);
      if (watchdog_cycles < cyc + cycles)
        watchdog_cycles = cyc + cycles;
    endtask

    // empty 4-byte sections of a program without an application header, up
    // to the given length
    function bytes_t bare_frame(flow_def g, int tags, int length);
      bytes_t body;
      for (int s = 0; s < (length - 22 - 4 * tags) / 4; s++)
        append(body, uplane_section(rng, s, 0, 4, 1));
      return gen.frame_of_body(g, body, tags, length);
    endfunction

    // Frames of a program whose application header has no bytes, with empty
    // 4-byte sections up to 64 or 80 bytes behind zero to two tags, lone and
    // behind 64-byte frames of one to nine 4-byte sections. The application
    // header is a walker step that reads no bytes, which the step estimate
    // does not count. Only the frame behind is measured.
    task review_l1();
      flow_def f;
      flow_def g;
      int worst[2];
      int over[2];
      case_begin();
      case_watchdog(150000);
      f = gen.flow_named("u8 untagged");
      install_no_app(g);
      worst = '{0, 0};
      over = '{0, 0};
      for (int length = 64; length <= 80; length += 16)
        for (int ahead = 0; ahead <= 9; ahead++)
          for (int tags = 0; tags <= 2; tags++) begin
            drain();
            wait_cycles(30);
            if (ahead > 0)
              send(sections_frame(f, ahead));
            send(bare_frame(g, tags, length));
            drain();
            note_latency(worst[ahead > 0], over[ahead > 0]);
          end
      latency_verdict("L1 lone", worst[0], over[0]);
      latency_verdict("L1 behind frames of sections", worst[1], over[1]);
      check_counters();
      review_end("L1 frames of sections without an application header, lone and behind frames of one to nine sections, within 14 cycles");
    endtask

    // An unkeyed first message whose payload size is 1 to 3 bytes short of a
    // multiple of 4, so that its padding can cross into the next beat and
    // cost the walker a cycle that the step estimate does not count. The
    // keyed message follows at byte 26 to 46 with 4-byte sections up to 80
    // bytes, behind zero to two tags, lone and behind 64-byte frames of one
    // to six 4-byte sections. Only the frame behind is measured.
    task review_l2();
      flow_def f;
      int worst;
      int over;
      case_begin();
      case_watchdog(150000);
      f = gen.flow_named("u8 untagged");
      worst = 0;
      over = 0;
      for (int ahead = 0; ahead <= 6; ahead++)
        for (int tags = 0; tags <= 2; tags++)
          for (int start = 26; start <= 46; start += 4)
            for (int short_by = 1; short_by <= 3; short_by++) begin
              bytes_t b;
              bytes_t body;
              b = ethernet(rng, tags, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
              if (start - b.size() - 4 - short_by < 0)
                continue;
              append_unkeyed(b, 1, 5, start - b.size() - 4 - short_by);
              body = uplane_app(rng);
              while (b.size() + 8 + body.size() + 4 <= 80)
                append(body, uplane_section(rng, body.size(), 0, 4, f.bytes_per_prb));
              append_message(b, 0, 0, f, body);
              drain();
              wait_cycles(30);
              if (ahead > 0)
                send(sections_frame(f, ahead));
              send(b);
              drain();
              note_latency(worst, over);
            end
      latency_verdict("L2", worst, over);
      check_counters();
      review_end("L2 unkeyed first message whose padding crosses a beat ahead of the first key, within 14 cycles");
    endtask

    // The next frame's second beat holds only an unkeyed message and is taken
    // at once. Its third beat, which holds the first key at byte 26, 30 or
    // 34, waits at the pins behind a frame of 24 sections, and its key is
    // looked up there. A register write drops that lookup, and the key is
    // looked up again at the pins or once the beat is taken. DEFAULT is
    // rewritten with its own value back to back under 120 such pairs, and
    // CONTROL.enable is cleared for 30 cycles at swept times after the frame
    // ahead starts. The count of third beats that the enable held at the
    // pins is printed.
    task review_l3();
      flow_def f;
      // shared with the forked writer, which would otherwise run on with its own copy
      static bit running;
      int held;
      case_begin();
      case_watchdog(150000);
      f = gen.flow_named("u8 untagged");
      latency_open();
      drain();
      running = 1;
      fork
        while (running)
          reg_write(REG_DEFAULT, {16'b0, 8'd0, 8'(PROG_DEFAULT)});
      join_none
      for (int n = 0; n < 120; n++) begin
        send(sections_frame(f, 24));
        send(late_key_frame(f, n % 3, 1, 26 + 4 * (n / 3 % 3), 1, 80));
      end
      wait_sent(60000);
      running = 0;
      drain();
      latency_close("L3 register writes");
      latency_open();
      held = 0;
      for (int delay = 0; delay < 48; delay++) begin
        bit done;
        drain();
        wait_cycles(30);
        send(sections_frame(f, 24), 0, 0, 0, "ahead of the third beat");
        send(late_key_frame(f, delay % 3, 1, 26 + 4 * (delay / 3 % 3), 1, 80));
        wait_trigger("ahead of the third beat", 0);
        wait_cycles(delay);
        done = 0;
        fork
          begin
            reg_write(REG_CONTROL, 0);
            wait_cycles(30);
            reg_write(REG_CONTROL, 1);
            done = 1;
          end
        join_none
        wait (done);
        drain();
        if (recent.size() > 0 && recent[recent.size() - 1].beat_cyc.size() > 2
            && recent[recent.size() - 1].beat_cyc[2] - recent[recent.size() - 1].beat_valid_cyc[2] >= 25)
          held++;
      end
      latency_close("L3 enable cleared");
      $display("L3: the enable held the third beat at the pins in %0d of 48 frames", held);
      check_counters();
      review_end("L3 register writes and enable cleared while the next frame's third beat waits with the first key, within 14 cycles");
    endtask

    // Frames whose second beat holds a keyed message of an application
    // header and no sections (12 bytes), then empty unkeyed messages, and a
    // second keyed message at byte 38 to 50 whose key lies in the third or
    // fourth beat, with 4-byte sections up to 80 bytes, behind zero to two
    // tags. Also frames whose
    // keyed message follows five to eight empty unkeyed messages. Lone and
    // behind 64-byte frames of one to six 4-byte sections; only the frame
    // behind is measured.
    task review_l4();
      flow_def f;
      int worst;
      int over;
      case_begin();
      case_watchdog(150000);
      f = gen.flow_named("u8 untagged");
      worst = 0;
      over = 0;
      for (int ahead = 0; ahead <= 6; ahead++)
        for (int tags = 0; tags <= 2; tags++) begin
          for (int start = 38; start <= 50; start += 4) begin
            bytes_t b;
            bytes_t body;
            b = ethernet(rng, tags, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
            body = uplane_app(rng);
            append_message(b, 1, 0, f, body);
            while (b.size() < start)
              append_unkeyed(b, 1, 5, 0);
            body = uplane_app(rng);
            while (b.size() + 8 + body.size() + 4 <= 80)
              append(body, uplane_section(rng, body.size(), 0, 4, f.bytes_per_prb));
            append_message(b, 0, 0, f, body);
            drain();
            wait_cycles(30);
            if (ahead > 0)
              send(sections_frame(f, ahead));
            send(b);
            drain();
            note_latency(worst, over);
          end
          for (int run = 5; run <= 8; run++) begin
            drain();
            wait_cycles(30);
            if (ahead > 0)
              send(sections_frame(f, ahead));
            send(late_key_frame(f, tags, run, 14 + 4 * tags + 4 * run, 1, 80));
            drain();
            note_latency(worst, over);
          end
        end
      latency_verdict("L4", worst, over);
      check_counters();
      review_end("L4 a key in the second beat and another in the third or fourth, or five to eight unkeyed messages ahead of the key, within 14 cycles");
    endtask

    // The frame ahead's last message is a c-plane message of one to three
    // 8-byte sections, each followed by 4-byte extensions, whose bytes after
    // the common header the application header prices at the section rule's
    // 8-byte minimum; or a miss of 4-byte sections under DEFAULT's program;
    // or a one-tag miss cut right after its common header. The frame behind
    // has its first section header in its second beat. Only the frame behind
    // is measured.
    task review_l5();
      flow_def c;
      flow_def f;
      flow_def m;
      int worst;
      int over;
      case_begin();
      case_watchdog(150000);
      c = gen.flow_named("c1 untagged");
      f = gen.flow_named("u8 untagged");
      m = gen.flow_named("miss u");
      worst = 0;
      over = 0;
      for (int tags = 0; tags <= 2; tags++) begin
        for (int sections = 1; sections <= 3; sections++)
          for (int extensions = 1; extensions <= 12 / sections; extensions++) begin
            bytes_t body;
            drain();
            wait_cycles(30);
            body = cplane_app(rng, sections);
            for (int s = 0; s < sections; s++) begin
              append(body, cplane_section(rng, s, 1));
              for (int e = 0; e < extensions; e++)
                append(body, cplane_extension(rng, e < extensions - 1, 1));
            end
            send(gen.frame_of_body(c, body, 0, 64));
            send(filled_frame(f, tags, 80));
            drain();
            note_latency(worst, over);
          end
        for (int sections = 1; sections <= 9; sections++) begin
          bytes_t body;
          drain();
          wait_cycles(30);
          body = uplane_app(rng);
          for (int s = 0; s < sections; s++)
            append(body, uplane_section(rng, s, 0, 4, m.bytes_per_prb));
          send(gen.frame_of_body(m, body, 0, 64));
          send(filled_frame(f, tags, 80));
          drain();
          note_latency(worst, over);
        end
        for (int n = 0; n < 2; n++) begin
          bytes_t b;
          b = gen.simple_frame(m, 1, 0, 0, 1);
          b = b[0:25];
          drain();
          wait_cycles(30);
          send(b, 0, 0, 0, "cut after the key");
          send(filled_frame(f, tags, 80));
          drain();
          note_latency(worst, over);
        end
      end
      latency_verdict("L5", worst, over);
      check_counters();
      review_end("L5 frames behind c-plane extensions, a miss, or a miss cut after its key, within 14 cycles");
    endtask

    // 64-byte frames of max(B, H) at most 8. A section whose payload of
    // 1-byte PRBs ends at byte 64 (H of 5 to 7), and two tags and an unkeyed
    // first message ahead of it (H of 8), have a step estimate of 11, so the
    // next frame's fourth beat waits for the frame's end. Also sections of a
    // program without an application header (H of 8), and two tags with two
    // unkeyed messages ahead of a key at byte 30 (H of 8).
    task review_l6();
      flow_def f;
      flow_def g;
      flow_def skip;
      case_begin();
      case_watchdog(150000);
      f = gen.flow_named("u8 untagged");
      install_no_app(g);
      install_short_skip(skip);
      for (int shape = 0; shape < 8; shape++) begin
        bytes_t frames[$];
        string label;
        for (int n = 0; n < 120; n++) begin
          bytes_t b;
          bytes_t body;
          case (shape)
            0, 1, 2: begin
              body = uplane_app(rng);
              append(body, uplane_section(rng, n, 64 - 30 - 4 * shape, 4, 1));
              b = gen.frame_of_body(skip, body, shape, 64);
            end
            3: begin
              b = ethernet(rng, 2, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
              append_unkeyed(b, 1, 5, 0);
              body = uplane_app(rng);
              append(body, uplane_section(rng, n, 64 - b.size() - 16, 4, 1));
              append_message(b, 0, 0, skip, body);
            end
            4, 5, 6: begin
              body.delete();
              for (int s = 0; s < 5 - (shape - 4); s++)
                append(body, uplane_section(rng, s, 0, 4, 1));
              b = gen.frame_of_body(g, body, shape - 4, 64);
            end
            default: begin
              b = ethernet(rng, 2, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
              append_unkeyed(b, 1, 5, 0);
              append_unkeyed(b, 1, 5, 0);
              body = uplane_app(rng);
              append(body, uplane_section(rng, n, 0, 4, f.bytes_per_prb));
              append_message(b, 0, 0, f, body);
              pad_to(b, rng, 64);
            end
          endcase
          frames.push_back(b);
        end
        case (shape)
          0: label = "L6 payload to byte 64, untagged";
          1: label = "L6 payload to byte 64, one tag";
          2: label = "L6 payload to byte 64, two tags";
          3: label = "L6 payload to byte 64, two tags, unkeyed first message";
          4: label = "L6 no application header, five sections, untagged";
          5: label = "L6 no application header, four sections, one tag";
          6: label = "L6 no application header, three sections, two tags";
          default: label = "L6 two tags, two unkeyed messages, key at byte 30";
        endcase
        line_rate_case(frames, label);
      end
      review_end("L6 64-byte frames of H at most 8, payloads to byte 64, no application header or unkeyed messages behind two tags, at 10 Gb/s");
    endtask

    // A core reset one to three cycles after the next frame's third beat,
    // which holds the first key, starts to wait at the pins behind a frame of
    // 14 sections, with desc_ready low. Where the beat is never taken, its
    // flow's context must read as it was written. A beat taken before the
    // synchronized reset writes its context back, so only the count of
    // resets that met a beat still waiting tells whether the check ran.
    // Traffic must resume after each reset.
    task review_l7();
      flow_def f;
      flow_def u;
      bit [63:0] written;
      bit [127:0] value;
      int taken;
      int checked;
      case_begin();
      case_watchdog(150000);
      f = gen.flow_named("u8 untagged");
      u = gen.flow_named("u9");
      taken = 0;
      checked = 0;
      for (int delay = 0; delay < 6; delay++) begin
        int waited;
        written = context_entry(1, f.seq + 8'd7, rng.next());
        mem_write(MEM_FLOW_CONTEXT, gen.index_of(f), 128'(written));
        desc_ready_percent = 0;
        send(sections_frame(u, 14), 0, 0, 0, "ahead of the reset");
        send(late_key_frame(f, delay % 3, 1, 26 + 4 * (delay % 2), 1, 80), 0, 0, 0, "third beat at reset");
        wait_trigger("third beat at reset", 1);
        waited = 0;
        while (waited < 200 && !(tx_current != null && tx_current.name == "third beat at reset" && tx_beat == 2
                                 && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b0)) begin
          @(posedge clk);
          waited++;
        end
        if (waited >= 200)
          fail("bench: L7 third beat never waited at the pins");
        wait_cycles(1 + delay / 2);
        trigger_name = "third beat at reset";
        trigger_beat = 2;
        trigger_hit = 0;
        trigger_armed = 1;
        core_reset_pulse(8);
        trigger_armed = 0;
        mem_read(MEM_FLOW_CONTEXT, gen.index_of(f), value, 0);
        // a beat taken before the synchronized reset writes its context back
        if (trigger_hit)
          taken++;
        else
          checked++;
        if (!trigger_hit && value[63:0] != written)
          fail($sformatf("L7: context of a flow whose key beat was never taken reads %016h, written %016h",
                         value[63:0], written));
        desc_ready_percent = 100;
        restore_after_core_reset();
        drain();
        for (int n = 0; n < 3; n++)
          send(late_key_frame(f, n, 1, 30, 1, 80));
        drain();
      end
      $display("L7: %0d resets with the third beat never taken, %0d with it taken before the reset", checked, taken);
      check_counters();
      review_end("L7 core reset while the next frame's third beat waits with the first key's lookup out");
    endtask

    // tenth review: the hold of the fourth beat behind a third beat's key
    // by its index, the lone keyless second beat, the application header's
    // counts and line rate with unkeyed messages ahead of the third beat's key

    // an unkeyed message ends right where the keyed one starts at the given
    // byte, so that with run 2 the third beat's first message is unkeyed and
    // its keyed message comes behind it
    function bytes_t keyed_behind_frame(flow_def f, int tags, int start, int length);
      return late_key_frame(f, tags, 2, start, 1, length);
    endfunction

    // The frame behind has a keyed message at byte 30, 34 or 38 behind an
    // unkeyed one in its third beat, with 4-byte sections up to 80 bytes,
    // behind zero to two tags. The source offers its third beat one to
    // twelve cycles after the second beat's handshake, so that the beat is
    // often taken in its first cycle at the pins and never seen waiting.
    // Lone and behind 64-byte frames of one to six 4-byte sections; only
    // the frame behind is measured, and the frames whose third beat was
    // taken as it arrived are counted.
    task review_m1();
      flow_def f;
      int worst[2];
      int over[2];
      int unseen;
      int frames;
      case_begin();
      case_watchdog(200000);
      f = gen.flow_named("u8 untagged");
      worst = '{0, 0};
      over = '{0, 0};
      unseen = 0;
      frames = 0;
      for (int ahead = 0; ahead <= 6; ahead++)
        for (int tags = 0; tags <= 2; tags++)
          for (int start = 30; start <= 38; start += 4)
            for (int late = 1; late <= 12; late += (late < 4 ? 1 : 2)) begin
              thdr_frame last;
              drain();
              wait_cycles(30);
              if (ahead > 0)
                send(sections_frame(f, ahead));
              send(keyed_behind_frame(f, tags, start, 80));
              tx_queue[tx_queue.size() - 1].beat_wait = '{0, 0, late, 0, 0};
              drain();
              note_latency(worst[ahead > 0], over[ahead > 0]);
              last = recent[recent.size() - 1];
              frames++;
              if (last.beat_cyc.size() > 2 && last.beat_cyc[2] == last.beat_valid_cyc[2])
                unseen++;
            end
      $display("M1: third beat taken in its first cycle at the pins in %0d of %0d frames", unseen, frames);
      latency_verdict("M1 lone", worst[0], over[0]);
      latency_verdict("M1 behind frames of sections", worst[1], over[1]);
      check_counters();
      review_end("M1 third beat with a key behind an unkeyed message, offered late by the source, within 14 cycles");
    endtask

    // A keyed message behind an unkeyed one in the third beat whose lookup
    // is a miss or a sequence error of its flow. Also frames whose third
    // beat is their last (48 bytes), and frames cut in the keyed message's
    // sections at byte 41 to 47. Each is sent lone and behind 64-byte frames
    // of two and five 4-byte sections, with a frame of 4-byte sections
    // behind it. Both frames are measured.
    task review_m2();
      flow_def f;
      flow_def m;
      int worst;
      int over;
      case_begin();
      case_watchdog(200000);
      f = gen.flow_named("u8 untagged");
      m = gen.flow_named("miss u");
      worst = 0;
      over = 0;
      for (int ahead = 0; ahead <= 5; ahead += (ahead == 0 ? 2 : 3))
        for (int tags = 0; tags <= 2; tags++)
          for (int start = 30; start <= 34; start += 4)
            for (int shape = 0; shape < 4; shape++) begin
              bytes_t b;
              case (shape)
                0: b = keyed_behind_frame(m, tags, start, 80);
                1: begin
                  mem_write(MEM_FLOW_CONTEXT, gen.index_of(f), 128'(context_entry(1, f.seq + 8'd7, rng.next())));
                  b = keyed_behind_frame(f, tags, start, 80);
                end
                2: b = keyed_behind_frame(f, tags, start, 48);
                default: begin
                  b = keyed_behind_frame(f, tags, start, 80);
                  b = b[0:40 + rng.range(0, 6)];
                end
              endcase
              drain();
              wait_cycles(30);
              if (ahead > 0)
                send(sections_frame(f, ahead));
              send(b);
              drain();
              note_latency(worst, over);
              send(filled_frame(f, tags, 80));
              drain();
              note_latency(worst, over);
            end
      latency_verdict("M2", worst, over);
      check_counters();
      review_end("M2 key behind an unkeyed message in the third beat: miss, sequence error, third beat last, cut sections, within 14 cycles");
    endtask

    // The frame's first message is keyed with a payload size of 0 to 3
    // bytes, which ends the walk in its header step. Empty unkeyed messages
    // follow it up to a keyed message at byte 30, 34 or 38, which comes
    // behind an unkeyed one in the third beat, with 4-byte sections up to
    // 80 bytes, behind zero to two tags, lone and behind a 64-byte frame of
    // three 4-byte sections. The walker waits at the frame's end for its
    // last beat and leaves the results of the messages after the first in
    // the queue, so with four of them ahead of the key the flow unit has no
    // credit for it. A frame that does not drain within 2,000 cycles is
    // counted as a stall, and a core reset clears it, so that the run goes
    // on with one error for the case.
    task review_m3();
      flow_def f;
      int stalls;
      int frames;
      case_begin();
      case_watchdog(300000);
      f = gen.flow_named("u8 untagged");
      stalls = 0;
      frames = 0;
      for (int ahead = 0; ahead <= 3; ahead += 3)
        for (int tags = 0; tags <= 2; tags++)
          for (int start = 30; start <= 38; start += 4)
            for (int size = 0; size <= 3; size++) begin
              bytes_t b;
              bytes_t body;
              int waited;
              b = ethernet(rng, tags, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
              put8(b, 8'h11);
              put8(b, 0);
              put16(b, size);
              put16(b, f.flow);
              put_random(b, rng, 2);
              while (b.size() < start)
                append_unkeyed(b, 1, 5, 0);
              if (b.size() != start)
                continue;
              body = uplane_app(rng);
              while (b.size() + 8 + body.size() + 4 <= 80)
                append(body, uplane_section(rng, body.size(), 0, 4, f.bytes_per_prb));
              append_message(b, 0, 0, f, body);
              pad_to(b, rng, 80);
              drain();
              wait_cycles(30);
              if (ahead > 0)
                send(sections_frame(f, ahead));
              send(b);
              frames++;
              waited = 0;
              while (!traffic_quiet() && waited < 2000) begin
                @(posedge clk);
                waited++;
              end
              if (!traffic_quiet()) begin
                stalls++;
                $display("M3: stalled with payload size %0d, %0d tags, key at byte %0d, %0d sections ahead",
                           size, tags, start, ahead);
                core_reset_pulse(8);
                restore_after_core_reset();
                drain();
              end
            end
      $display("M3: %0d of %0d frames stalled", stalls, frames);
      if (stalls > 0)
        fail($sformatf("M3: %0d frames stalled the ingress until a core reset", stalls));
      check_counters();
      review_end("M3 first message ending the walk ahead of a key behind an unkeyed message in the third beat, no stall");
    endtask

    // The third beat, whose keyed message comes behind an unkeyed one,
    // waits at the pins behind a frame of 24 sections while its first
    // message is looked up there. DEFAULT is rewritten with its own value
    // back to back under 90 such pairs, and CONTROL.enable is cleared for
    // 30 cycles at swept times after the frame ahead starts. Then a core
    // reset while the beat waits, with desc_ready low, after which three
    // such frames must pass.
    task review_m4();
      flow_def f;
      flow_def u;
      // shared with the forked writer, which would otherwise run on with its own copy
      static bit running;
      int held;
      case_begin();
      case_watchdog(200000);
      f = gen.flow_named("u8 untagged");
      u = gen.flow_named("u9");
      latency_open();
      drain();
      running = 1;
      fork
        while (running)
          reg_write(REG_DEFAULT, {16'b0, 8'd0, 8'(PROG_DEFAULT)});
      join_none
      for (int n = 0; n < 90; n++) begin
        send(sections_frame(f, 24));
        send(keyed_behind_frame(f, n % 3, 30 + 4 * (n / 3 % 3), 80));
      end
      wait_sent(60000);
      running = 0;
      drain();
      latency_close("M4 register writes");
      latency_open();
      held = 0;
      for (int delay = 0; delay < 48; delay++) begin
        bit done;
        drain();
        wait_cycles(30);
        send(sections_frame(f, 24), 0, 0, 0, "ahead of the held third beat");
        send(keyed_behind_frame(f, delay % 3, 30 + 4 * (delay / 3 % 3), 80));
        wait_trigger("ahead of the held third beat", 0);
        wait_cycles(delay);
        done = 0;
        fork
          begin
            reg_write(REG_CONTROL, 0);
            wait_cycles(30);
            reg_write(REG_CONTROL, 1);
            done = 1;
          end
        join_none
        wait (done);
        drain();
        if (recent.size() > 0 && recent[recent.size() - 1].beat_cyc.size() > 2
            && recent[recent.size() - 1].beat_cyc[2] - recent[recent.size() - 1].beat_valid_cyc[2] >= 25)
          held++;
      end
      latency_close("M4 enable cleared");
      $display("M4: the enable held the third beat at the pins in %0d of 48 frames", held);
      for (int delay = 0; delay < 3; delay++) begin
        int waited;
        desc_ready_percent = 0;
        send(sections_frame(u, 14), 0, 0, 0, "ahead of the reset");
        send(keyed_behind_frame(f, delay, 30 + 4 * delay, 80), 0, 0, 0, "held third beat at reset");
        wait_trigger("held third beat at reset", 1);
        waited = 0;
        while (waited < 200 && !(tx_current != null && tx_current.name == "held third beat at reset" && tx_beat == 2
                                 && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b0)) begin
          @(posedge clk);
          waited++;
        end
        if (waited >= 200)
          fail("bench: M4 third beat never waited at the pins");
        wait_cycles(1 + delay);
        core_reset_pulse(8);
        desc_ready_percent = 100;
        restore_after_core_reset();
        drain();
        latency_open();
        for (int n = 0; n < 3; n++) begin
          send(sections_frame(f, 3));
          send(keyed_behind_frame(f, n, 34, 80));
        end
        drain();
        latency_close("M4 after a core reset");
      end
      check_counters();
      review_end("M4 register writes, enable cleared and a core reset while a third beat with a key behind an unkeyed message waits");
    endtask

    // The frame behind has no key in its second beat and its first key at
    // byte 26, 30 or 34, behind zero to two tags, with 4-byte sections up
    // to 64 or 80 bytes. CONTROL.enable is cleared for 12 cycles at swept
    // times from the first beat of a 64-byte frame ahead of one to six
    // 4-byte sections, so that the frame ahead often ends while the second
    // beat waits at the pins for the enable. Only the frame behind is
    // measured.
    task review_m5();
      flow_def f;
      int worst;
      int over;
      case_begin();
      case_watchdog(200000);
      f = gen.flow_named("u8 untagged");
      worst = 0;
      over = 0;
      for (int ahead = 1; ahead <= 6; ahead++)
        for (int delay = 0; delay < 12; delay++) begin
          bit done;
          int tags;
          int start;
          int length;
          tags = delay % 3;
          start = 26 + 4 * ((delay + ahead) % 3);
          length = (delay / 3) % 2 == 0 ? 64 : 80;
          drain();
          wait_cycles(30);
          send(sections_frame(f, ahead), 0, 0, 0, "ahead of the paused second beat");
          send(late_key_frame(f, tags, 1, start, 1, length));
          wait_trigger("ahead of the paused second beat", 0);
          wait_cycles(delay);
          done = 0;
          fork
            begin
              reg_write(REG_CONTROL, 0);
              wait_cycles(12);
              reg_write(REG_CONTROL, 1);
              done = 1;
            end
          join_none
          wait (done);
          drain();
          note_latency(worst, over);
        end
      latency_verdict("M5", worst, over);
      check_counters();
      review_end("M5 keyless second beat paused by the enable as the frame ahead ends, within 14 cycles");
    endtask

    // The frame ahead holds one to six 4-byte sections of one to three
    // 1-byte PRBs under a program with a payload rule, or one to three
    // 8-byte c-plane sections with their 4-byte extensions. It is a hit of
    // that program's flow, or a miss with DEFAULT switched to the program.
    // The frame behind has its first section header in its second beat.
    // Only the frame behind is measured.
    task review_m6();
      flow_def f;
      flow_def m;
      flow_def skip;
      flow_def c;
      flow_def shown[2];
      int worst[4];
      int over[4];
      case_begin();
      case_watchdog(200000);
      f = gen.flow_named("u8 untagged");
      m = gen.flow_named("miss u");
      install_short_skip(skip);
      c = gen.flow_named("c1 untagged");
      worst = '{0, 0, 0, 0};
      over = '{0, 0, 0, 0};
      drain();
      reg_write(REG_DEFAULT, {16'b0, 8'd0, 8'(PROG_SHORT_SKIP)});
      shown = '{skip, m};
      for (int miss = 0; miss <= 1; miss++)
        for (int tags = 0; tags <= 2; tags++)
          for (int sections = 1; sections <= 6; sections++)
            for (int prbs = 1; prbs <= 3; prbs++) begin
              bytes_t body;
              drain();
              wait_cycles(30);
              body = uplane_app(rng);
              for (int s = 0; s < sections && 22 + body.size() + 4 + prbs <= 64; s++)
                append(body, uplane_section(rng, s, prbs, 4, 1));
              send(gen.frame_of_body(shown[miss], body, 0, 64));
              send(filled_frame(f, tags, 80));
              drain();
              note_latency(worst[miss], over[miss]);
            end
      drain();
      reg_write(REG_DEFAULT, {16'b0, 8'd0, 8'(PROG_C1)});
      shown = '{c, m};
      for (int miss = 0; miss <= 1; miss++)
        for (int tags = 0; tags <= 2; tags++)
          for (int sections = 1; sections <= 3; sections++)
            for (int extensions = 1; extensions <= 9 / sections; extensions++) begin
              bytes_t body;
              drain();
              wait_cycles(30);
              body = cplane_app(rng, sections);
              for (int s = 0; s < sections; s++) begin
                append(body, cplane_section(rng, s, 1));
                for (int e = 0; e < extensions; e++)
                  append(body, cplane_extension(rng, e < extensions - 1, 1));
              end
              send(gen.frame_of_body(shown[miss], body, 0, 64));
              send(filled_frame(f, tags, 80));
              drain();
              note_latency(worst[2 + miss], over[2 + miss]);
            end
      drain();
      reg_write(REG_DEFAULT, {16'b0, 8'd0, 8'(PROG_DEFAULT)});
      latency_verdict("M6 payload sections, hit", worst[0], over[0]);
      latency_verdict("M6 payload sections, miss", worst[1], over[1]);
      latency_verdict("M6 c-plane extensions, hit", worst[2], over[2]);
      latency_verdict("M6 c-plane extensions, miss", worst[3], over[3]);
      check_counters();
      review_end("M6 frames behind payload sections or c-plane extensions, hit or a miss under DEFAULT, within 14 cycles");
    endtask

    // 64-byte frames of max(B, H) at most 8: one to three empty or short
    // unkeyed messages, then a keyed message at byte 26 to 38 in the third
    // beat with as many 4-byte sections as H allows, behind zero to two
    // tags. With two or three unkeyed messages and the key at 30 to 38, the
    // keyed message comes behind an unkeyed one in the third beat.
    task review_m7();
      flow_def f;
      string names[$];
      string label;
      real gbps;
      real slowest;
      int below;
      case_begin();
      case_watchdog(200000);
      f = gen.flow_named("u8 untagged");
      slowest = 100.0;
      below = 0;
      for (int tags = 0; tags <= 2; tags++)
        for (int run = 1; run <= 3; run++)
          for (int start = 26; start <= 38; start += 4) begin
            bytes_t frames[$];
            int sections;
            int headers;
            if (start - 14 - 4 * tags - 4 * run < 0)
              continue;
            sections = 8 - 3 - tags - run;
            while (start + 12 + 4 * sections > 64)
              sections--;
            if (sections < 0)
              continue;
            headers = 3 + tags + run + sections;
            for (int n = 0; n < 120; n++) begin
              bytes_t b;
              bytes_t body;
              b = ethernet(rng, tags, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
              for (int k = 0; k < run; k++)
                append_unkeyed(b, 1, 5, k == 0 ? start - b.size() - 4 * run : 0);
              body = uplane_app(rng);
              for (int s = 0; s < sections; s++)
                append(body, uplane_section(rng, s, 0, 4, f.bytes_per_prb));
              append_message(b, 0, 0, f, body);
              pad_to(b, rng, 64);
              frames.push_back(b);
            end
            label = $sformatf("M7 %0d tags, %0d unkeyed, key at byte %0d, H %0d", tags, run, start, headers);
            foreach (frames[n])
              names.push_back(label);
            paced_stream(frames, names, 20, label, gbps);
            names.delete();
            $display("%s: %0.2f Gb/s, bound 10.00 Gb/s", label, gbps);
            if (gbps < slowest)
              slowest = gbps;
            if (gbps < 10.0)
              below++;
          end
      $display("M7: %0d streams below 10 Gb/s, slowest %0.2f Gb/s", below, slowest);
      if (below > 0)
        fail($sformatf("M7: %0d streams carried below 10 Gb/s, slowest at %0.2f Gb/s", below, slowest));
      review_end("M7 64-byte frames of one to three unkeyed messages ahead of a key in the third beat at 10 Gb/s");
    endtask

    // RoE frames of empty 4-byte sections up to 64 or 80 bytes behind zero
    // to two tags, lone and behind 64-byte frames of one to nine 4-byte
    // sections. The step estimate counts the RoE header's 8 bytes as one
    // step. Only the frame behind is measured.
    task review_m8();
      flow_def f;
      flow_def r;
      int worst[2];
      int over[2];
      case_begin();
      case_watchdog(200000);
      f = gen.flow_named("u8 untagged");
      r = gen.flow_named("roe a");
      worst = '{0, 0};
      over = '{0, 0};
      for (int length = 64; length <= 80; length += 16)
        for (int ahead = 0; ahead <= 9; ahead++)
          for (int tags = 0; tags <= 2; tags++) begin
            bytes_t body;
            drain();
            wait_cycles(30);
            if (ahead > 0)
              send(sections_frame(f, ahead));
            body = uplane_app(rng);
            for (int s = 0; s < (length - 26 - 4 * tags) / 4; s++)
              append(body, uplane_section(rng, s, 0, 4, r.bytes_per_prb));
            send(gen.frame_of_body(r, body, tags, length));
            drain();
            note_latency(worst[ahead > 0], over[ahead > 0]);
          end
      latency_verdict("M8 lone", worst[0], over[0]);
      latency_verdict("M8 behind frames of sections", worst[1], over[1]);
      check_counters();
      review_end("M8 RoE frames of 4-byte sections, lone and behind frames of one to nine sections, within 14 cycles");
    endtask

    // eleventh review: the walker's own frame rate, configuration writes in
    // flight, steps past the frame's end and the narrow extractor

    int part_errors;

    task part_begin();
      part_errors = error_count;
    endtask

    task part_end(string name);
      $display("%s: %s", name, error_count == part_errors ? "pass" : "fail");
    endtask

    localparam int PROG_PLAIN = 8'hA0;
    localparam int PROG_LONG = 8'hA2;
    localparam int PROG_NARROW = 8'hA4;
    localparam int PROG_STALL = 8'hA6;

    // 4-byte application header, 4-byte sections, no payload rule
    function flow_def plain_flow();
      foreach (extra_flows[i])
        if (extra_flows[i].name == "plain sections")
          return extra_flows[i];
      return extra_flow("plain sections", 0, 16'h6100, PROG_PLAIN, 70, PLANE_U, 4, 0);
    endfunction

    task install_plain(output flow_def f);
      bit [127:0] line0;
      bit [127:0] line1;
      uplane_program(4, 0, 1, line0, line1);
      mem_write(MEM_PROGRAM, PROG_PLAIN, line0);
      mem_write(MEM_PROGRAM, PROG_PLAIN + 1, line1);
      f = plain_flow();
      install_flow(f);
    endtask

    // one message of empty sections from byte 26, then zero bytes up to the
    // given length
    function bytes_t trailing_frame(flow_def f, int sections, int length);
      bytes_t body;
      bytes_t b;
      body = uplane_app(rng);
      for (int s = 0; s < sections; s++)
        append(body, uplane_section(rng, s, 0, 4, f.bytes_per_prb));
      b = gen.frame_of_body(f, body, 0, 0);
      while (b.size() < length)
        b.push_back(0);
      return b;
    endfunction

    // One untagged message of at most the given sections of up to prbs PRBs
    // each, which fill the frame up to its length; what they leave follows
    // the message as zero bytes. Walker cycles as the specification counts them:
    // a step for each header, a cycle for each payload skip, and one more
    // for every three beats or fewer dropped after a skip that lands more
    // than three beats on.
    function bytes_t prb_frame(flow_def f, int length, int prbs, int sections, output int headers);
      bytes_t body;
      bytes_t b;
      int left;
      int offset;
      body = uplane_app(rng);
      left = length - 26;
      offset = 26;
      headers = 3;
      for (int s = 0; s < sections && left >= 4; s++) begin
        int count;
        int landing;
        count = (left - 4) / f.bytes_per_prb;
        if (count > prbs)
          count = prbs;
        append(body, uplane_section(rng, body.size(), count, 4, f.bytes_per_prb));
        left -= 4 + count * f.bytes_per_prb;
        offset += 4;
        landing = offset + count * f.bytes_per_prb;
        headers += 2;
        if (landing / 16 - offset / 16 > 3)
          headers += (landing / 16 - offset / 16 - 1) / 3;
        offset = landing;
      end
      b = gen.frame_of_body(f, body, 0, 0);
      while (b.size() < length)
        b.push_back(0);
      return b;
    endfunction

    // Frames offered back to back with s_axis_tvalid held at 1 and both
    // outputs ready. Cycles a frame from the first beats of frames skip and
    // last, and the rate with 20 bytes of preamble and gap a frame.
    task back_to_back(bytes_t frames[$], int skip, int bound, string label, ref int streams, ref int failed);
      longint span;
      int count;
      real cycles;
      real gbps;
      bit slow;
      count = frames.size();
      log_first.delete();
      log_last.delete();
      ingress_log = 1;
      foreach (frames[n])
        send(frames[n], 0, 0, 0, label);
      wait_sent(count * 400);
      drain();
      ingress_log = 0;
      if (log_first.size() != count) begin
        fail($sformatf("bench: %0d frame starts logged of %0d", log_first.size(), count));
        return;
      end
      span = log_first[count - 1] - log_first[skip];
      cycles = real'(span) / real'(count - 1 - skip);
      gbps = real'(frames[0].size() + 20) * 8.0 / (cycles * clk_period);
      slow = cycles > real'(bound) + 0.01 || gbps < 10.0;
      $display("N1 %s: %0.2f cycles a frame, max(B, H) %0d, %0.2f Gb/s, %s", label, cycles, bound, gbps,
               slow ? "fail" : "pass");
      if (real'(bound) > real'(frames[0].size() + 20) * 8.0 / (10.0 * clk_period))
        fail($sformatf("bench: %s has max(B, H) of %0d, over the 10 Gb/s budget", label, bound));
      streams++;
      failed += slow;
    endtask

    // Untagged frames of one keyed message under the plain program, back to
    // back: three sections at bytes 26 to 37 and zero bytes up to 65 (B 5,
    // H 6), one section whose PRBs fill the frame, sections followed by
    // bytes after the message, two 100-byte PRB sections in 256 bytes, and
    // 2,048-byte frames of PRB sections.
    // Rule (Latency and throughput): a frame of B beats takes at most max(B, H) walker cycles in steady state, at least 10 Gb/s at every length.
    task review_n1();
      flow_def plain;
      flow_def skip;
      flow_def wide;
      int lengths[$];
      int streams;
      int failed;
      case_begin();
      case_watchdog(100000);
      install_plain(plain);
      install_short_skip(skip);
      wide = gen.flow_named("u8 untagged");
      streams = 0;
      failed = 0;

      begin
        bytes_t frames[$];
        for (int n = 0; n < 60; n++)
          frames.push_back(trailing_frame(plain, 3, 65));
        back_to_back(frames, 10, 6, "65 bytes, three sections and 27 bytes after the message", streams, failed);
      end

      lengths = '{65, 80, 100, 120, 136, 160, 200, 256};
      foreach (lengths[k]) begin
        bytes_t frames[$];
        int headers;
        for (int n = 0; n < 40; n++)
          frames.push_back(prb_frame(skip, lengths[k], 255, 1, headers));
        back_to_back(frames, 8, walker_bound(lengths[k], headers),
                     $sformatf("%0d bytes, one section of 1-byte PRBs up to the frame's end", lengths[k]),
                     streams, failed);
      end
      foreach (lengths[k]) begin
        bytes_t frames[$];
        int headers;
        for (int n = 0; n < 40; n++)
          frames.push_back(prb_frame(skip, lengths[k] - 16, 255, 1, headers));
        foreach (frames[n])
          while (frames[n].size() < lengths[k])
            frames[n].push_back(0);
        back_to_back(frames, 8, walker_bound(lengths[k], headers),
                     $sformatf("%0d bytes, one section of 1-byte PRBs and 16 bytes after the message", lengths[k]),
                     streams, failed);
      end
      foreach (lengths[k]) begin
        bytes_t frames[$];
        for (int n = 0; n < 40; n++)
          frames.push_back(trailing_frame(plain, 1 + n % 3, lengths[k]));
        back_to_back(frames, 8, walker_bound(lengths[k], 6),
                     $sformatf("%0d bytes, one to three sections and bytes after the message", lengths[k]),
                     streams, failed);
      end

      begin
        bytes_t frames[$];
        int headers;
        for (int n = 0; n < 30; n++)
          frames.push_back(prb_frame(wide, 256, 4, 2, headers));
        back_to_back(frames, 6, walker_bound(256, headers), "256 bytes, two 100-byte PRB sections", streams, failed);
      end
      begin
        bytes_t frames[$];
        int headers;
        for (int n = 0; n < 12; n++)
          frames.push_back(prb_frame(skip, 2048, 248, 9, headers));
        back_to_back(frames, 3, walker_bound(2048, headers), "2,048 bytes, 248-byte PRB sections", streams, failed);
      end
      $display("N1: %0d of %0d streams over max(B, H) or below 10 Gb/s", failed, streams);
      if (failed > 0)
        fail($sformatf("N1: %0d of %0d back-to-back streams over max(B, H) cycles a frame or below 10 Gb/s", failed,
                       streams));
      check_counters();
      review_end("N1 back-to-back frames of 65 to 2,048 bytes in max(B, H) cycles and at 10 Gb/s");
    endtask

    function int walker_bound(int length, int headers);
      return beats_of(length) > headers ? beats_of(length) : headers;
    endfunction

    // program and flow whose fields read window bytes 29 to 31, so that the
    // walker waits for each beat of a frame of its sections
    function flow_def stall_flow();
      foreach (extra_flows[i])
        if (extra_flows[i].name == "stall ahead")
          return extra_flows[i];
      return extra_flow("stall ahead", 0, 16'h6200, PROG_STALL, 71, PLANE_U, 4, 25);
    endfunction

    task install_stall();
      bit [12:0] selects[$];
      bit [127:0] line0;
      selects.push_back(field_select(29, 0, 8));
      selects.push_back(field_select(29, 8, 8));
      selects.push_back(field_select(29, 16, 8));
      selects.push_back(field_select(0, 0, 16));
      selects.push_back(field_select(1, 0, 8));
      line0 = program_line0(1, selects.size(), 4, 1,
                            walk_rule(0, 0, 0, 0, 0, 0, 4, 0, 4, 0, 0, 0),
                            walk_rule(0, 0, 0, 0, 0, 0, 4, 0, 4, 0, 0, 0),
                            payload_rule(1, 0, 8, 25));
      mem_write(MEM_PROGRAM, PROG_STALL, line0);
      mem_write(MEM_PROGRAM, PROG_STALL + 1, line_of_fields(selects));
      install_flow(stall_flow());
    endtask

    function bytes_t stall_frame(int sections);
      bytes_t body;
      body = uplane_app(rng);
      for (int s = 0; s < sections; s++)
        append(body, uplane_section(rng, s, 0, 4, 25));
      return gen.frame_of_body(stall_flow(), body, 0, 0);
    endfunction

    // The frame ahead is taken whole and stalls behind a held descriptor
    // link, and the frame behind it waits with its second beat at the pins.
    // The register is written while that beat waits, or once the beat has
    // been taken with the walker held in the frame ahead again, after a
    // swept delay. The write is acknowledged before the link runs again.
    task written_in_flight(bytes_t held, bit [7:0] addr, bit [31:0] value, int delay, bit after_take);
      longint start;
      desc_ready_percent = 0;
      send(stall_frame(20));
      send(held, 0, 0, 0, "in flight");
      wait_trigger("in flight", 0);
      trigger_name = "in flight";
      trigger_beat = 1;
      trigger_hit = 0;
      trigger_armed = 1;
      wait_cycles(12);
      if (after_take) begin
        desc_ready_percent = 100;
        start = cyc;
        while (!trigger_hit && cyc < start + 2000)
          @(posedge clk);
        desc_ready_percent = 0;
        if (!trigger_hit)
          fail("bench: beat 1 of the frame in flight never taken");
      end
      trigger_armed = 0;
      wait_cycles(delay);
      reg_write(addr, value);
      desc_ready_percent = 100;
      drain();
    endtask

    // contexts written afresh with their sequence valid, so that a context
    // write of a frame shows in its own round
    task fresh_contexts(flow_def list[$]);
      foreach (list[i])
        mem_write(MEM_FLOW_CONTEXT, gen.index_of(list[i]), 128'(context_entry(1, list[i].seq, rng.next())));
    endtask

    task check_contexts(flow_def list[$]);
      foreach (list[i])
        mem_check(MEM_FLOW_CONTEXT, gen.index_of(list[i]));
    endtask

    // The eCPRI flow and RoE flow ID 0 of the ETHERTYPE writes, installed
    // afresh. The frame's bytes fix the RoE flow ID, so a flow that holds
    // its entry under this hash seed is displaced, for the caller to put
    // back.
    task split_flows(output flow_def ecpri, output flow_def roe, output flow_def displaced);
      bit used[int];
      bit listed;
      ecpri = null;
      roe = null;
      foreach (extra_flows[i]) begin
        if (extra_flows[i].name == "split ecpri")
          ecpri = extra_flows[i];
        if (extra_flows[i].name == "split roe")
          roe = extra_flows[i];
      end
      if (ecpri == null)
        ecpri = extra_flow("split ecpri", 0, 16'h1111, PROG_U8, 8'h84, PLANE_U, 4, 25);
      install_flow(ecpri);
      listed = roe != null;
      if (!listed)
        roe = gen.make_flow("split roe", 1, 0, 16'h0000, PROG_R, 8'h42, PLANE_R, 4, 25);

      displaced = null;
      foreach (gen.flows[i])
        if (gen.index_of(gen.flows[i]) == gen.index_of(roe))
          displaced = gen.flows[i];
      foreach (extra_flows[i])
        if (extra_flows[i] != roe && gen.index_of(extra_flows[i]) == gen.index_of(roe))
          displaced = extra_flows[i];
      used[0] = 1;
      used[9'h1F0] = 1;
      foreach (gen.flows[i])
        if (gen.flows[i] != displaced)
          used[gen.index_of(gen.flows[i])] = 1;
      foreach (gen.miss_flows[i])
        used[gen.index_of(gen.miss_flows[i])] = 1;
      foreach (extra_flows[i])
        if (extra_flows[i] != displaced && extra_flows[i] != roe)
          used[gen.index_of(extra_flows[i])] = 1;
      if (used.exists(gen.index_of(roe)))
        fail("bench: RoE flow ID 0 collides under this seed");
      if (!listed)
        extra_flows.push_back(roe);
      install_flow(roe);
    endtask

    // ETHERTYPE is written from 0xFC3DAEFE to 0xAEFEFC3D while an untagged
    // eCPRI frame of type 0xAEFE is in flight. Under the old value it is a
    // hit of the eCPRI flow (queue 0x84), under the new one a RoE frame of
    // flow ID 0 (queue 0x42) whose length reaches a fourth section.
    task split_ethertype();
      flow_def ecpri;
      flow_def roe;
      flow_def displaced;
      flow_def list[$];
      split_flows(ecpri, roe, displaced);
      if (displaced != null)
        $display("N2 ETHERTYPE: flow %s displaced from entry 0x%03h", displaced.name, gen.index_of(roe));
      list = '{ecpri, roe};
      part_begin();
      for (int n = 0; n < 12; n++) begin
        bytes_t held;
        bytes_t body;
        fresh_contexts(list);
        body = uplane_app(rng);
        for (int s = 0; s < 3; s++)
          append(body, uplane_section(rng, s, 0, 4, 25));
        held = gen.frame_of_body(ecpri, body, 0, 0);
        repeat (40)
          held.push_back(0);
        written_in_flight(held, REG_ETHERTYPE, 32'hAEFE_FC3D, 3 * (n % 6), n >= 6);
        reg_write(REG_ETHERTYPE, ETHERTYPE_RESET);
        drain();
        check_contexts(list);
      end
      if (displaced != null)
        install_flow(displaced);
      check_counters();
      part_end("N2 ETHERTYPE");
    endtask

    // TPID is written from 0x91008100 to 0x88A88100 while a frame tagged
    // 0x9100 with VLAN 0x123 is in flight. Under the old value it is walked
    // with its descriptors and writes its flow's context, under the new one
    // it is a non-O-RAN frame that writes none.
    task split_tpid();
      flow_def vlan_flow;
      flow_def list[$];
      vlan_flow = extra_flow("split tagged", 12'h123, 16'h1111, PROG_U8, 8'h85, PLANE_U, 4, 25);
      install_flow(vlan_flow);
      list = '{vlan_flow};
      part_begin();
      for (int n = 0; n < 12; n++) begin
        bytes_t held;
        bytes_t body;
        reg_write(REG_TPID, 32'h9100_8100);
        fresh_contexts(list);
        body = uplane_app(rng);
        for (int s = 0; s < 3; s++)
          append(body, uplane_section(rng, s, 0, 4, 25));
        held = ethernet(rng, 1, vlan_flow.vlan, ETHERTYPE_RESET[15:0], 16'h9100, 16'h9100);
        append(held, ecpri_message(0, 0, vlan_flow.flow, vlan_flow.seq, body));
        vlan_flow.seq += 1;
        repeat (40)
          held.push_back(0);
        written_in_flight(held, REG_TPID, TPID_RESET, 3 * (n % 6), n >= 6);
        drain();
        check_contexts(list);
      end
      reg_write(REG_TPID, TPID_RESET);
      check_counters();
      part_end("N2 TPID");
    endtask

    // DEFAULT moves to another queue while a frame of six concatenated
    // messages that miss is in flight, so that their lookups spread over
    // the stall of the frame ahead.
    task split_default();
      flow_def miss;
      miss = gen.flow_named("miss u");
      part_begin();
      for (int n = 0; n < 16; n++) begin
        bytes_t held;
        reg_write(REG_DEFAULT, {16'b0, 8'h31, 8'(PROG_DEFAULT)});
        held = ethernet(rng, 0, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
        for (int m = 0; m < 6; m++) begin
          bytes_t body;
          body = uplane_app(rng);
          for (int s = 0; s < 2; s++)
            append(body, uplane_section(rng, s, 0, 4, 28));
          append_message(held, m < 5, 0, miss, body);
        end
        written_in_flight(held, REG_DEFAULT, {16'b0, 8'h32, 8'(PROG_DEFAULT)}, 4 * (n % 8), n >= 8);
        drain();
      end
      reg_write(REG_DEFAULT, {16'b0, 8'd0, 8'(PROG_DEFAULT)});
      check_counters();
      part_end("N2 DEFAULT");
    endtask

    // Rule (Shared resources): TPID, ETHERTYPE and DEFAULT apply to frames that start after the write is acknowledged, and a frame in flight uses the old or the new value, for its lookups, its walk and its context writes alike.
    task review_n2();
      case_begin();
      case_watchdog(100000);
      install_stall();
      split_ethertype();
      split_tpid();
      split_default();
      review_end("N2 TPID, ETHERTYPE and DEFAULT written while a frame is in flight, the frame under one value");
    endtask

    // a section header of 40 bytes, longer than the walker's window
    function flow_def long_flow();
      foreach (extra_flows[i])
        if (extra_flows[i].name == "long sections")
          return extra_flows[i];
      return extra_flow("long sections", 0, 16'h6300, PROG_LONG, 72, PLANE_U, 40, 0);
    endfunction

    task install_long();
      bit [12:0] selects[$];
      bit [127:0] line0;
      selects.push_back(field_select(0, 12, 12));
      selects.push_back(field_select(1, 0, 8));
      line0 = program_line0(1, selects.size(), 4, 1,
                            walk_rule(0, 0, 0, 0, 0, 0, 40, 0, 4, 0, 0, 0),
                            walk_rule(0, 0, 0, 0, 0, 0, 4, 0, 4, 0, 0, 0),
                            payload_rule(0, 0, 0, 0));
      mem_write(MEM_PROGRAM, PROG_LONG, line0);
      mem_write(MEM_PROGRAM, PROG_LONG + 1, line_of_fields(selects));
      install_flow(long_flow());
    endtask

    // descriptors of the last frame that left before the handshake of the
    // beat that completes their section header with its extensions
    function int early_descriptors();
      int early;
      early = 0;
      foreach (frame_latency[i])
        if (frame_latency[i] != -1 && frame_latency[i] < 1)
          early++;
      return early;
    endfunction

    // a frame cut at length, sent lone, its last beat offered some cycles late
    task cut_frame(bytes_t b, int length, int late, string label, ref int early);
      bytes_t cut;
      drain();
      wait_cycles(20);
      cut = b[0:length - 1];
      send(cut, 0, 0, 0, label);
      if (late > 0) begin
        tx_queue[tx_queue.size() - 1].beat_wait = '{};
        for (int k = 0; k < beats_of(length); k++)
          tx_queue[tx_queue.size() - 1].beat_wait.push_back(k == beats_of(length) - 1 ? late : 0);
      end
      drain();
      early += early_descriptors();
      if (frame_records.size() > 0)
        $display("N3 %s, %0d bytes, last beat %0d cycles late: %0d descriptors, walk error %0d", label,
                 length, late, frame_records.size() - 1, frame_records[frame_records.size() - 1][118]);
    endtask

    // A keyed message at byte 14 with P 16 (E 34) under the plain program:
    // application header at bytes 22 to 25 and sections at 26 and 30, with
    // the frame ending at byte 30, 31 or 32. A c-plane section at bytes 30
    // to 37 with a 12-byte extension at 38 to 49, cut 1 to 3 bytes short.
    // Sections of 40-byte headers that the frame ends inside. Each also with
    // its last beat offered late.
    // Rule (Walk): a step past the last valid byte of the frame ends the message and the frame with the walk error, and the section in whose header or extension step the error occurs issues no descriptor.
    task review_n3();
      flow_def plain;
      flow_def cplane;
      flow_def long_sections;
      int early;
      int lates[2];
      int long_lengths[4];
      case_begin();
      case_watchdog(60000);
      install_plain(plain);
      install_long();
      long_sections = long_flow();
      cplane = gen.flow_named("c1 untagged");
      early = 0;
      lates = '{0, 9};
      long_lengths = '{60, 86, 112, 146};
      latency_check = 0;

      part_begin();
      foreach (lates[k])
        for (int length = 31; length <= 33; length++) begin
          bytes_t body;
          body = uplane_app(rng);
          append(body, uplane_section(rng, 1, 0, 4, 0));
          append(body, uplane_section(rng, 2, 0, 4, 0));
          cut_frame(gen.frame_of_body(plain, body, 0, 34), length, lates[k], "section past the frame's end", early);
        end
      part_end("N3 section header past the frame's last valid byte");

      part_begin();
      foreach (lates[k])
        for (int short_by = 1; short_by <= 3; short_by++) begin
          bytes_t body;
          body = cplane_app(rng, 1);
          append(body, cplane_section(rng, 1, 1));
          append(body, cplane_extension(rng, 0, 3));
          cut_frame(gen.frame_of_body(cplane, body, 0, 50), 50 - short_by, lates[k],
                    "c-plane extension past the frame's end", early);
        end
      part_end("N3 c-plane extension 1 to 3 bytes past the frame's last valid byte");

      part_begin();
      foreach (lates[k])
        foreach (long_lengths[n]) begin
          bytes_t body;
          body = uplane_app(rng);
          for (int s = 0; s < 3; s++) begin
            append(body, uplane_section(rng, s, 0, 4, 0));
            put_random(body, rng, 36);
          end
          cut_frame(gen.frame_of_body(long_sections, body, 0, 0), long_lengths[n], lates[k], "40-byte section headers",
                    early);
        end
      if (early > 0)
        fail($sformatf("%0d descriptors left before the beat that completes their section header", early));
      part_end("N3 40-byte section headers cut by the frame's end or with their last beat late");
      check_counters();
      review_end("N3 a section whose header or extension passes the frame's last valid byte issues no descriptor");
    endtask

    // twelfth review: a type register stored as the held second beat is
    // taken, and section headers that end 2,048 bytes or more ahead

    bit raced_done;

    // The frame ahead stalls behind a held descriptor link, and the raced
    // frame's second beat waits at the pins with its first key looked up.
    // The write's request rises at the third cfg_clk edge from here, and
    // the register port hands it to the core clock at the fifth, so the
    // store comes a fixed number of core cycles after the first core edge
    // past that one, whatever the phase of the two clocks. The link is
    // released shift cycles from that core edge, which moves the take one
    // cycle against the store for each shift.
    task raced_write(bytes_t held, bit [7:0] addr, bit [31:0] value, int shift);
      real crossing;
      desc_ready_percent = 0;
      send(stall_frame(20));
      send(held, 0, 0, 0, "raced");
      wait_trigger("raced", 0);
      trigger_name = "raced";
      trigger_beat = 1;
      trigger_hit = 0;
      trigger_armed = 1;
      wait_cycles(12);
      if (trigger_hit)
        fail("bench: beat 1 of the raced frame taken before the write");
      @(posedge cfg_clk);
      crossing = $realtime + 5.0 * cfg_period;
      raced_done = 0;
      fork
        begin
          repeat (2) @(posedge cfg_clk);
          reg_write(addr, value);
          raced_done = 1;
        end
      join_none
      @(posedge clk);
      while ($realtime < crossing + shift * clk_period)
        @(posedge clk);
      desc_ready_percent = 100;
      wait (raced_done);
      drain();
      trigger_armed = 0;
      if (!trigger_hit)
        fail("bench: beat 1 of the raced frame never taken");
    endtask

    // The raced frame as the descriptor link carried it: under the old
    // value eCPRI with the old queue and the application header's timing
    // word, under the new one RoE with the new queue, or without a message
    // or descriptor. Returns 1 for the new value.
    function bit judge_raced(bytes_t held, int timing_at, bit [7:0] old_queue, bit [7:0] new_queue);
      bit [127:0] record;
      bit under_new;
      bit split;
      bit [23:0] timing;
      int descriptors;
      record = frame_records[frame_records.size() - 1];
      descriptors = frame_records.size() - 1;
      under_new = record[115] || record[114];
      timing = {held[timing_at], held[timing_at + 1], held[timing_at + 2]};
      split = record[127] != 1 || (!under_new && descriptors == 0) || (record[114] && descriptors > 0);
      for (int i = 0; i < descriptors; i++) begin
        bit [127:0] d;
        d = frame_records[i];
        if (d[115] != record[115] || d[114:107] != (under_new ? new_queue : old_queue))
          split = 1;
        if (!under_new && d[84:61] != timing)
          split = 1;
      end
      if (split)
        fail($sformatf("frame of the raced write: record %032h, %0d descriptors, the first %032h", record,
                       descriptors, frame_records[0]));
      return under_new;
    endfunction

    localparam int RACE_FIRST = -10;
    localparam int RACE_LAST = 0;

    // Outcomes of a part: frames under the old value, under the new one,
    // and frames with an error. A sweep whose frames are all under one value
    // never stored the write near the take.
    task raced_part(string label, int outcomes[3]);
      $display("%s: %0d frames under the old value, %0d under the new, %0d with errors", label, outcomes[0],
               outcomes[1], outcomes[2]);
      if (outcomes[0] + outcomes[2] == 0 || outcomes[1] + outcomes[2] == 0)
        fail($sformatf("bench: %s never had the write stored on both sides of the take", label));
      part_end(label);
    endtask

    // ETHERTYPE goes from 0xFC3DAEFE to 0xAEFEFC3D while an eCPRI frame of
    // type 0xAEFE waits with its second beat at the pins: untagged, and
    // with a 0x88A8 tag of VLAN 0 so that its type and first key are both
    // in that beat. Under the new value it is a RoE frame of flow ID 0.
    task raced_ethertype(int tags);
      flow_def ecpri;
      flow_def roe;
      flow_def displaced;
      flow_def list[$];
      int outcomes[3];
      string label;
      label = tags == 0 ? "G1 ETHERTYPE, untagged" : "G1 ETHERTYPE, one 0x88A8 tag";
      split_flows(ecpri, roe, displaced);
      list = '{ecpri, roe};
      outcomes = '{0, 0, 0};
      part_begin();
      for (int shift = RACE_FIRST; shift <= RACE_LAST; shift++) begin
        bytes_t held;
        bytes_t body;
        int errors;
        bit under_new;
        errors = error_count;
        fresh_contexts(list);
        body = uplane_app(rng);
        for (int s = 0; s < 3; s++)
          append(body, uplane_section(rng, s, 0, 4, 25));
        held = gen.frame_of_body(ecpri, body, tags, 0);
        if (tags > 0) begin
          held[12] = 8'h88;
          held[13] = 8'hA8;
        end
        repeat (40)
          held.push_back(0);
        raced_write(held, REG_ETHERTYPE, 32'hAEFE_FC3D, shift);
        under_new = judge_raced(held, 14 + 4 * tags + 9, ecpri.queue, roe.queue);
        reg_write(REG_ETHERTYPE, ETHERTYPE_RESET);
        drain();
        check_contexts(list);
        outcomes[error_count > errors ? 2 : under_new]++;
      end
      if (displaced != null)
        install_flow(displaced);
      check_counters();
      raced_part(label, outcomes);
    endtask

    // TPID goes from 0x91008100 to 0x88A88100 while a frame tagged 0x9100
    // with VLAN 0x123 waits with its second beat at the pins. Under the new
    // value the frame has no message and writes no context; or, with RoE
    // type 0x9100 in ETHERTYPE, it is a RoE frame of flow ID 0x23 that
    // misses (DEFAULT's queue 0). Byte 29 is cleared so that the sections
    // of that reading skip no PRBs and stay inside the frame.
    task raced_tpid(bit roe_type);
      flow_def vlan_flow;
      flow_def list[$];
      int outcomes[3];
      string label;
      label = roe_type ? "G1 TPID, the tag's type read as RoE" : "G1 TPID, frame left without a message";
      vlan_flow = null;
      foreach (extra_flows[i])
        if (extra_flows[i].name == "split tagged")
          vlan_flow = extra_flows[i];
      if (vlan_flow == null)
        vlan_flow = extra_flow("split tagged", 12'h123, 16'h1111, PROG_U8, 8'h85, PLANE_U, 4, 25);
      install_flow(vlan_flow);
      list = '{vlan_flow};
      if (roe_type)
        reg_write(REG_ETHERTYPE, {16'h9100, ETHERTYPE_RESET[15:0]});
      outcomes = '{0, 0, 0};
      part_begin();
      for (int shift = RACE_FIRST; shift <= RACE_LAST; shift++) begin
        bytes_t held;
        bytes_t body;
        int errors;
        bit under_new;
        errors = error_count;
        reg_write(REG_TPID, 32'h9100_8100);
        fresh_contexts(list);
        body = uplane_app(rng);
        for (int s = 0; s < 3; s++)
          append(body, uplane_section(rng, s, 0, 4, 25));
        held = ethernet(rng, 1, vlan_flow.vlan, ETHERTYPE_RESET[15:0], 16'h9100, 16'h9100);
        append(held, ecpri_message(0, 0, vlan_flow.flow, vlan_flow.seq, body));
        vlan_flow.seq += 1;
        repeat (40)
          held.push_back(0);
        raced_write(held, REG_TPID, TPID_RESET, shift);
        under_new = judge_raced(held, 27, vlan_flow.queue, 0);
        drain();
        check_contexts(list);
        outcomes[error_count > errors ? 2 : under_new]++;
      end
      reg_write(REG_TPID, TPID_RESET);
      reg_write(REG_ETHERTYPE, ETHERTYPE_RESET);
      check_counters();
      raced_part(label, outcomes);
    endtask

    // Rule (Shared resources): a frame in flight uses one value of TPID and ETHERTYPE throughout, as they stand in the cycle after its second beat is taken, for its lookups, its walk and its context writes alike.
    task review_g1();
      case_begin();
      case_watchdog(200000);
      latency_check = 0;
      install_stall();
      raced_ethertype(1);
      raced_ethertype(0);
      raced_tpid(0);
      raced_tpid(1);
      review_end("G1 TPID or ETHERTYPE stored in the cycle in which the held second beat is taken, the frame under one value");
    endtask

    localparam int PROG_FAR_BYTE = 8'hA8;
    localparam int PROG_FAR_WORD = 8'hAA;

    // a section rule of advance (F << scale) + 4, F being width bits from
    // bit lsb of the header's bytes 0 to 2, one field and no payload rule
    task install_far(string name, int program_index, int lsb, int width, int scale, output flow_def f);
      bit [12:0] selects[$];
      bit [127:0] line0;
      selects.push_back(field_select(0, 12, 12));
      line0 = program_line0(1, selects.size(), 4, 1,
                            walk_rule(0, lsb, width, scale, 0, 0, 4, 0, 4, 0, 0, 0),
                            walk_rule(0, 0, 0, 0, 0, 0, 4, 0, 4, 0, 0, 0),
                            payload_rule(0, 0, 0, 0));
      mem_write(MEM_PROGRAM, program_index, line0);
      mem_write(MEM_PROGRAM, program_index + 1, line_of_fields(selects));
      f = null;
      foreach (extra_flows[i])
        if (extra_flows[i].name == name)
          f = extra_flows[i];
      if (f == null)
        f = extra_flow(name, 0, 16'h6500, program_index, 74, PLANE_U, 4, 0);
      install_flow(f);
    endtask

    // An untagged frame of the given length: a keyed message at byte 14
    // with payload size 0xC000, so that E is held at 4,095, its application
    // header at bytes 22 to 25 and a section header at byte 26 whose bytes
    // 1 and 2 hold word. The frame ends long before the section header.
    task far_section(flow_def f, bit [15:0] word, int length, int header_end, ref int issued, ref int first_end,
                     ref int last_end);
      bytes_t b;
      bit [127:0] record;
      b = ethernet(rng, 0, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
      put8(b, 8'h10);
      put8(b, 0);
      put16(b, 16'hC000);
      put16(b, f.flow);
      put8(b, f.seq);
      put8(b, 8'h80);
      f.seq += 1;
      append(b, uplane_app(rng));
      put8(b, rng.next());
      put16(b, word);
      put8(b, rng.next());
      put_random(b, rng, length - b.size());
      send(b);
      drain();
      record = frame_records[frame_records.size() - 1];
      if (frame_records.size() != 1 || record[127] != 1 || record[118] != 1) begin
        if (issued == 0)
          first_end = header_end;
        last_end = header_end;
        issued++;
      end
    endtask

    task far_part(string label, int issued, int first_end, int last_end, int count);
      if (issued > 0)
        fail($sformatf("%s: %0d of %0d frames issued a descriptor or ended without the walk error, with the header's end at bytes %0d to %0d",
                       label, issued, count, first_end, last_end));
      part_end(label);
    endtask

    // Rule (Walk): a section whose header passes the frame's last valid byte issues no descriptor and ends the frame with the walk error, however far past it the header ends, and a step past byte 4,095 counts as past E.
    task review_g2();
      flow_def f;
      int issued;
      int first_end;
      int last_end;
      int count;
      case_begin();
      case_watchdog(200000);
      latency_check = 0;

      // F in header byte 1, advance 16 * F + 4: ends 1,950 to 4,110 bytes,
      // one in each beat, the last past byte 4,095
      install_far("far sections, 8-bit field", PROG_FAR_BYTE, 8, 8, 4, f);
      part_begin();
      issued = 0;
      count = 0;
      for (int field = 120; field <= 255; field++) begin
        far_section(f, {8'(field), 8'(rng.next())}, 36, 30 + 16 * field, issued, first_end, last_end);
        count++;
      end
      far_part("G2 8-bit length field, header ends at bytes 1,950 to 4,110 of 36-byte frames", issued, first_end, last_end, count);

      // 12-bit F in header bytes 1 and 2, advance 2 * F + 4: ends 2,032 to
      // 8,212 bytes, one in each beat at byte 0, 2, 4 or 6 of it, past byte
      // 4,095 from beat 256 and past 8,191 in the last two, in frames of 36
      // and 98 bytes
      install_far("far sections, 12-bit field", PROG_FAR_WORD, 0, 12, 1, f);
      part_begin();
      issued = 0;
      count = 0;
      for (int step = 0; step < 387; step++) begin
        int field;
        field = 1001 + 8 * step + step % 4;
        far_section(f, {4'(rng.next()), 12'(field)}, step % 2 == 0 ? 36 : 98, 30 + 2 * field, issued, first_end, last_end);
        count++;
      end
      far_part("G2 12-bit length field, header ends at bytes 2,032 to 8,212", issued, first_end, last_end, count);
      check_counters();
      review_end("G2 section header ending 2,048 bytes or more ahead of a frame that ends before it issues no descriptor");
    endtask

    localparam int PROG_LATE_TIMING = 8'hB0;
    localparam int PROG_NEAR_TIMING = 8'hB2;
    localparam int PROG_LATE_NINE = 8'hB4;
    localparam int PROG_NEAR_NINE = 8'hB6;
    localparam int PROG_NEAR_ONE = 8'hB8;
    localparam int PROG_SPLIT_TIMING = 8'hBA;

    // 4-byte application header with its timing word at timing_byte, 4-byte
    // sections and no payload rule
    task install_timing(string name, int program_index, int timing_byte, bit [12:0] selects[$], int flow,
                        int queue, output flow_def f);
      bit [127:0] line0;
      line0 = program_line0(1, selects.size(), 4, timing_byte,
                            walk_rule(0, 0, 0, 0, 0, 0, 4, 0, 4, 0, 0, 0),
                            walk_rule(0, 0, 0, 0, 0, 0, 4, 0, 4, 0, 0, 0),
                            payload_rule(0, 0, 0, 0));
      mem_write(MEM_PROGRAM, program_index, line0);
      mem_write(MEM_PROGRAM, program_index + 1, line_of_fields(selects));
      f = null;
      foreach (extra_flows[i])
        if (extra_flows[i].name == name)
          f = extra_flows[i];
      if (f == null)
        f = extra_flow(name, 0, flow, program_index, queue, PLANE_U, 4, 0);
      install_flow(f);
    endtask

    // A keyed message of empty 4-byte sections behind a 4-byte application
    // header. Each section's need is the last byte that its descriptor
    // reads: its header, its fields up to reach bytes on, and the timing word.
    function void timing_message(ref bytes_t b, ref int needs[$], input bit concatenated, input flow_def f,
                                 input int sections, input int timing_byte, input int reach);
      bytes_t body;
      int timing_end;
      int first;
      body = uplane_app(rng);
      for (int s = 0; s < sections; s++)
        append(body, uplane_section(rng, s, 0, 4, 0));
      timing_end = b.size() + 8 + timing_byte + 2;
      first = b.size() + 12;
      append_message(b, concatenated, 0, f, body);
      for (int s = 0; s < sections; s++)
        needs.push_back(first + 4 * s + reach > timing_end ? first + 4 * s + reach : timing_end);
    endfunction

    // a timing word that the descriptors must not carry is made to differ
    // from theirs, so that the content check tells the two apart
    function void distinct_timing(ref bytes_t b, input int stray, input int carried);
      if (b[stray] == b[carried] && b[stray + 1] == b[carried + 1] && b[stray + 2] == b[carried + 2])
        b[stray + 2] = b[stray + 2] ^ 8'h01;
    endfunction

    // One frame alone with both outputs ready, the source pausing for the
    // given cycles before beat pause_beat. A section's count starts at the
    // beat of its need, and no earlier than the section's before it.
    task timing_part(string label, bytes_t b, int needs[$], int beat, int pause_beat, int pause);
      thdr_frame f;
      int start;
      int worst;
      int other;
      int over;
      part_begin();
      drain();
      wait_cycles(30);
      send(b);
      for (int k = 0; k <= pause_beat; k++)
        tx_queue[tx_queue.size() - 1].beat_wait.push_back(k == pause_beat ? pause : 0);
      drain();
      f = recent[recent.size() - 1];
      start = 0;
      worst = -1;
      other = -1;
      over = 0;
      if (frame_latency.size() != needs.size())
        fail($sformatf("%s: %0d section descriptors measured, %0d sent", label, frame_latency.size(), needs.size()));
      else
        foreach (needs[i]) begin
          longint issued;
          int latency;
          if (needs[i] / 16 > start)
            start = needs[i] / 16;
          if (frame_latency[i] < 0 || start >= f.beat_cyc.size()) begin
            fail($sformatf("bench: %s: descriptor %0d has no measured latency", label, i));
            continue;
          end
          issued = f.beat_cyc[frame_beat[i]] + frame_latency[i];
          latency = int'(issued - f.beat_cyc[start]);
          if (start == beat && latency > worst)
            worst = latency;
          if (start != beat && latency > other)
            other = latency;
          if (latency > 14)
            over++;
        end
      $display("%s: worst %0d cycles after beat %0d's handshake%s, %0d slots", label, worst, beat,
               other >= 0 ? $sformatf(", %0d after the other sections' beats", other) : "", EXTRACTOR_SLOTS);
      if (over > 0)
        fail($sformatf("%s: %0d descriptors left more than 14 cycles after the beat at which their count starts",
                       label, over));
      part_end(label);
    endtask

    // A: a message with no section whose timing word lies in beat 3, then a
    // message of six sections from byte 38 whose count starts at beat 2.
    // B: nine sections that all need a timing word in beat 3. C: three
    // messages in 78 bytes, the middle one sectionless with its timing word
    // in beat 4, the last of four sections of a nine-field program. D: nine
    // sections that need a timing word at bytes 47 to 49, across beats 2 and
    // 3, with the source pausing before either of them. E: a section whose
    // timing word lies in beat 3 behind the next message's application
    // header, whose word lies in beat 2. F: a section whose word starts in
    // beat 2 and ends in beat 3, behind a message that ends at an
    // application header of no bytes. In E and F every descriptor carries its
    // own message's word. G: two messages of nine sections whose words lie in
    // beats 3 and 6, alone and with desc_ready low at random.
    // Rule (Latency and throughput): a section's count starts at the latest beat holding a byte that its descriptor needs, its message's timing word included, and its descriptor leaves within 14 cycles of that beat's handshake.
    task review_g3();
      bit [12:0] selects[$];
      flow_def late;
      flow_def near;
      flow_def nine;
      flow_def near_nine;
      flow_def one;
      flow_def split;
      flow_def bare;
      int pauses[3];
      int word_pauses[4];
      int ready_percents[2];
      case_begin();
      case_watchdog(50000);
      latency_check = 0;

      // programs and flows
      selects = '{field_select(0, 12, 12), field_select(1, 0, 8)};
      install_timing("g3 late timing word", PROG_LATE_TIMING, 27, selects, 16'h3001, 77, late);
      selects = '{field_select(0, 12, 12), field_select(0, 0, 10), field_select(1, 0, 8)};
      install_timing("g3 near timing word", PROG_NEAR_TIMING, 1, selects, 16'h3002, 78, near);
      selects = '{field_select(0, 12, 12), field_select(0, 11, 1), field_select(0, 10, 1), field_select(0, 0, 10),
                  field_select(1, 0, 8), field_select(0, 20, 4), field_select(0, 12, 4), field_select(1, 4, 4),
                  field_select(2, 0, 8)};
      install_timing("g3 nine fields, late timing word", PROG_LATE_NINE, 27, selects, 16'h3003, 79, nine);
      selects[8] = field_select(1, 0, 4);
      install_timing("g3 nine fields, near timing word", PROG_NEAR_NINE, 1, selects, 16'h3004, 80, near_nine);
      selects = '{field_select(0, 12, 12)};
      install_timing("g3 one field", PROG_NEAR_ONE, 1, selects, 16'h3005, 81, one);
      selects = '{field_select(0, 12, 12), field_select(1, 0, 8)};
      install_timing("g3 split timing word", PROG_SPLIT_TIMING, 25, selects, 16'h3006, 82, split);
      pauses = '{0, 5, 19};
      word_pauses = '{0, 1, 5, 19};
      ready_percents = '{50, 20};

      foreach (pauses[n]) begin
        bytes_t b;
        int needs[$];
        b = ethernet(rng, 0, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
        timing_message(b, needs, 1, late, 0, 27, 3);
        timing_message(b, needs, 0, near, 6, 1, 3);
        pad_to(b, rng, 64);
        distinct_timing(b, 49, 35);
        timing_part($sformatf("G3 A sectionless message's timing word in beat 3, pause of %0d after beat 2", pauses[n]),
                    b, needs, 2, 3, pauses[n]);
      end

      foreach (pauses[n]) begin
        bytes_t b;
        int needs[$];
        b = ethernet(rng, 0, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
        timing_message(b, needs, 0, nine, 9, 27, 4);
        pad_to(b, rng, 64);
        timing_part($sformatf("G3 B nine sections on a timing word in beat 3, pause of %0d after beat 2", pauses[n]),
                    b, needs, 3, 3, pauses[n]);
      end

      foreach (pauses[n]) begin
        bytes_t b;
        int needs[$];
        b = ethernet(rng, 0, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
        timing_message(b, needs, 1, one, 3, 1, 3);
        timing_message(b, needs, 1, late, 0, 27, 3);
        timing_message(b, needs, 0, near_nine, 4, 1, 3);
        distinct_timing(b, 73, 23);
        distinct_timing(b, 73, 59);
        timing_part($sformatf("G3 C sectionless middle message's timing word in beat 4, pause of %0d after beat 3",
                              pauses[n]), b, needs, 4, 4, pauses[n]);
      end

      for (int pause_beat = 2; pause_beat <= 3; pause_beat++)
        foreach (pauses[n]) begin
          bytes_t b;
          int needs[$];
          b = ethernet(rng, 0, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
          timing_message(b, needs, 0, split, 9, 25, 3);
          pad_to(b, rng, 64);
          timing_part($sformatf("G3 D nine sections on a timing word across beats 2 and 3, pause of %0d before beat %0d",
                                pauses[n], pause_beat), b, needs, 3, pause_beat, pauses[n]);
        end

      // E: a section of message 1 waits for its timing word at bytes 49 to 51
      // while the walker stands at message 2's application header, whose word
      // lies at bytes 39 to 41
      foreach (word_pauses[n]) begin
        bytes_t b;
        int needs[$];
        b = ethernet(rng, 0, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
        timing_message(b, needs, 1, late, 1, 27, 3);
        timing_message(b, needs, 0, near, 5, 1, 3);
        pad_to(b, rng, 64);
        distinct_timing(b, 39, 49);
        timing_part($sformatf("G3 E section waiting for its timing word behind the next message's header, pause of %0d after beat 2",
                              word_pauses[n]), b, needs, 3, 3, word_pauses[n]);
      end

      // F: message 1's section waits for bytes 48 and 49 of its word (bytes
      // 47 to 49), and the next message ends at an application header of no
      // bytes and takes its flow result meanwhile
      install_no_app(bare);
      foreach (word_pauses[n]) begin
        bytes_t b;
        bytes_t empty;
        int needs[$];
        b = ethernet(rng, 0, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
        timing_message(b, needs, 1, split, 1, 25, 3);
        append_message(b, 1, 0, bare, empty);
        timing_message(b, needs, 0, near, 3, 1, 3);
        pad_to(b, rng, 64);
        timing_part($sformatf("G3 F section waiting for its timing word while the next message ends at its header, pause of %0d after beat 2",
                              word_pauses[n]), b, needs, 3, 3, word_pauses[n]);
      end

      // G: two messages of nine sections, each on a timing word in a later
      // beat, so that the second message's sections meet descriptors of the
      // first that still wait for their word. Then the same frame with
      // desc_ready at 50% and 20%, where only the content is checked.
      begin
        bytes_t b;
        int needs[$];
        b = ethernet(rng, 0, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
        timing_message(b, needs, 1, nine, 9, 27, 4);
        timing_message(b, needs, 0, nine, 9, 27, 4);
        pad_to(b, rng, 128);
        distinct_timing(b, 97, 49);
        timing_part("G3 G two messages of nine sections on timing words in beats 3 and 6", b, needs, 6, 6, 0);
        foreach (ready_percents[n]) begin
          part_begin();
          drain();
          desc_ready_percent = ready_percents[n];
          for (int k = 0; k < 4; k++)
            send(b);
          drain();
          desc_ready_percent = 100;
          part_end($sformatf("G3 G the same frame four times, desc_ready at %0d%%", ready_percents[n]));
        end
      end
      check_counters();
      review_end("G3 sections behind an application header whose timing word lies in a later beat, within 14 cycles of the beats that they need");
    endtask

    // Frames of one message of twelve empty 4-byte sections (74 bytes)
    // under a two-line program of nine fields, which the narrow extractor
    // takes in two cycles a section, back to back with both outputs ready,
    // untagged and behind one or two tags.
    // Rule (Latency and throughput, Descriptors): a descriptor leaves within 14 cycles of the handshake of the beat that completes its section header, with the lead limit priced for the extractor cycles of a section.
    task test_narrow_extractor();
      bit [12:0] selects[$];
      bit [127:0] line0;
      flow_def f;
      flow_def prb;
      configure(0);
      if (EXTRACTOR_SLOTS >= 9)
        fail($sformatf("bench: run narrow_extractor needs fewer than nine extractor slots, built with %0d",
                       EXTRACTOR_SLOTS));
      selects.push_back(field_select(0, 12, 12));
      selects.push_back(field_select(0, 11, 1));
      selects.push_back(field_select(0, 10, 1));
      selects.push_back(field_select(0, 0, 10));
      selects.push_back(field_select(1, 0, 8));
      selects.push_back(field_select(0, 20, 4));
      selects.push_back(field_select(0, 12, 4));
      selects.push_back(field_select(1, 4, 4));
      selects.push_back(field_select(2, 0, 8));
      line0 = program_line0(1, selects.size(), 4, 1,
                            walk_rule(0, 0, 0, 0, 0, 0, 4, 0, 4, 0, 0, 0),
                            walk_rule(0, 0, 0, 0, 0, 0, 4, 0, 4, 0, 0, 0),
                            payload_rule(0, 0, 0, 0));
      mem_write(MEM_PROGRAM, PROG_NARROW, line0);
      mem_write(MEM_PROGRAM, PROG_NARROW + 1, line_of_fields(selects));
      f = extra_flow("nine fields", 0, 16'h6400, PROG_NARROW, 73, PLANE_U, 4, 0);
      install_flow(f);
      send(gen.any_frame());
      drain();
      latency_check = 1;
      for (int tags = 0; tags <= 2; tags++) begin
        case_begin();
        latency_case_max = 0;
        for (int n = 0; n < 60; n++) begin
          bytes_t body;
          body = uplane_app(rng);
          for (int s = 0; s < 12; s++)
            append(body, uplane_section(rng, s, 0, 4, 0));
          send(gen.frame_of_body(f, body, tags, 0));
        end
        drain();
        $display("narrow_extractor: %0d slots, %0d tags, twelve nine-field sections back to back, latency at most %0d cycles",
                 EXTRACTOR_SLOTS, tags, latency_case_max);
        case_end($sformatf("twelve nine-field sections behind %0d tags on the narrow extractor within 14 cycles", tags));
      end
      // A one-pass first message ahead of a nine-field one, whose sections
      // fill the third and fourth beats, so that those beats wait for the
      // second message's count as well as the first's.
      for (int tags = 0; tags <= 2; tags++) begin
        flow_def first;
        case_begin();
        latency_case_max = 0;
        first = gen.flow_named("u8 untagged");
        for (int n = 0; n < 60; n++) begin
          bytes_t b;
          bytes_t body;
          b = ethernet(rng, tags, f.vlan, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
          body = uplane_app(rng);
          append(body, uplane_section(rng, 0, 0, 4, 25));
          append_message(b, 1, 0, first, body);
          body = uplane_app(rng);
          for (int s = 0; s < 10; s++)
            append(body, uplane_section(rng, s, 0, 4, 0));
          append_message(b, 0, 0, f, body);
          send(b);
        end
        drain();
        $display("narrow_extractor: %0d slots, %0d tags, a one-pass message ahead of ten nine-field sections, latency at most %0d cycles",
                 EXTRACTOR_SLOTS, tags, latency_case_max);
        case_end($sformatf("one-pass message ahead of nine-field sections behind %0d tags within 14 cycles", tags));
      end
      narrow_pile_case();
      narrow_tail_case(f);
      narrow_behind_case(f);
      narrow_rate_cases(f);
      narrow_payload_case(selects, prb);
      narrow_shared_beat_case();
      narrow_payload_pair_case(prb);
      latency_check = 0;
      $display("FIGURE narrow_latency_max %0d", latency_max);
      check_counters();
    endtask

    localparam int PROG_FAR_FIELD = 8'hA8;
    localparam int PROG_THREE = 8'hAA;
    localparam int PROG_FAR_SEVEN = 8'hAC;
    localparam int PROG_PRB_NINE = 8'hAE;

    // Frames offered back to back with both outputs ready; cycles a frame
    // from the first beats of frames skip and last.
    task narrow_stream(bytes_t frames[$], int skip, int bound, string label);
      longint span;
      int count;
      real cycles;
      real gbps;
      count = frames.size();
      log_first.delete();
      log_last.delete();
      ingress_log = 1;
      foreach (frames[n])
        send(frames[n], 0, 0, 0, label);
      wait_sent(count * 400);
      drain();
      ingress_log = 0;
      if (log_first.size() != count) begin
        fail($sformatf("bench: %0d frame starts logged of %0d", log_first.size(), count));
        return;
      end
      span = log_first[count - 1] - log_first[skip];
      cycles = real'(span) / real'(count - 1 - skip);
      gbps = real'(frames[0].size() + 20) * 8.0 / (cycles * clk_period);
      $display("narrow_extractor: %s: %0.2f cycles a frame, bound %0d, %0.2f Gb/s", label, cycles, bound, gbps);
      if (cycles > real'(bound) + 0.01)
        fail($sformatf("%s took %0.2f cycles a frame, above %0d", label, cycles, bound));
    endtask

    // Lone 146-byte frames behind two tags. The second message's last 8-byte
    // section, at byte 102, reads window bytes 27 to 29, so its step waits
    // for the beat of bytes 128 to 143, which also completes the third
    // message's nine-field 4-byte sections up to byte 141. Each descriptor
    // is counted from the latest beat that holds a byte it needs, and no
    // earlier than the descriptor before it, as the specification counts;
    // the bench's own count from the section header's beat would list the
    // far fields' wait, which the review's Z8 measures.
    // Rule (Latency and throughput): with fewer than nine slots every descriptor stays within 14 cycles.
    task narrow_pile_case();
      bit [12:0] selects[$];
      flow_def far;
      flow_def wide;
      int starts[$];
      int ends[$];
      int needs[$];
      int worst;
      int over;
      case_begin();
      latency_check = 0;
      selects.push_back(field_select(0, 12, 12));
      selects.push_back(field_select(0, 0, 10));
      selects.push_back(field_select(1, 0, 8));
      selects.push_back(field_select(4, 12, 12));
      selects.push_back(field_select(3, 0, 4));
      selects.push_back(field_select(6, 8, 15));
      selects.push_back(field_select(27, 0, 8));
      mem_write(MEM_PROGRAM, PROG_FAR_FIELD, program_line0(1, selects.size(), 0, 1,
                                                           walk_rule(0, 0, 0, 0, 0, 0, 8, 0, 8, 0, 0, 0),
                                                           walk_rule(0, 0, 0, 0, 0, 0, 8, 0, 8, 0, 0, 0),
                                                           payload_rule(0, 0, 0, 0)));
      mem_write(MEM_PROGRAM, PROG_FAR_FIELD + 1, line_of_fields(selects));
      far = extra_flow("far field", 12'h123, 16'h6500, PROG_FAR_FIELD, 74, PLANE_C, 8, 0);
      install_flow(far);
      wide = extra_flow("nine fields, vlan 291", 12'h123, 16'h6510, PROG_NARROW, 75, PLANE_U, 4, 0);
      install_flow(wide);

      // sections: start, header end and last byte read
      for (int start = 30; start <= 102; start += 8) begin
        if (start == 70)
          continue;
        starts.push_back(start);
        ends.push_back(start + 7);
        needs.push_back(start + 29);
      end
      for (int start = 122; start <= 142; start += 4) begin
        starts.push_back(start);
        ends.push_back(start + 3);
        needs.push_back(start + 4 > 145 ? 145 : start + 4);
      end

      worst = 0;
      over = 0;
      for (int n = 0; n < 20; n++) begin
        bytes_t b;
        bytes_t body;
        b = ethernet(rng, 2, 12'h123, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
        put_random(body, rng, 40);
        append_message(b, 1, 2, far, body);
        body.delete();
        put_random(body, rng, 32);
        append_message(b, 1, 0, far, body);
        body = uplane_app(rng);
        for (int s = 0; s < 6; s++)
          append(body, uplane_section(rng, s, 0, 4, 0));
        append_message(b, 0, 0, wide, body);
        if (b.size() != 146)
          fail($sformatf("bench: far-field frame of %0d bytes", b.size()));
        send(b, 0, 0, 0, "far field");
        drain();
        far_field_latency(starts, ends, needs, worst, over);
      end
      latency_check = 1;
      $display("narrow_extractor: %0d slots, far-field section ahead of nine-field sections in one beat, latency at most %0d cycles",
               EXTRACTOR_SLOTS, worst);
      if (over > 0)
        fail($sformatf("%0d descriptors of far-field frames over 14 cycles, at most %0d", over, worst));
      case_end("sections completed by the beat that a waiting walker gets within 14 cycles");
    endtask

    // descriptors of the frame last taken, each from the latest beat that
    // holds a byte it needs and no earlier than the one before it
    function void far_field_latency(int starts[$], int ends[$], int needs[$], ref int worst, ref int over);
      thdr_frame taken;
      int count_beat;
      taken = recent[recent.size() - 1];
      if (frame_latency.size() != starts.size()) begin
        fail($sformatf("bench: %0d descriptors measured in a far-field frame", frame_latency.size()));
        return;
      end
      count_beat = 0;
      foreach (starts[i]) begin
        int latency;
        if (needs[i] / 16 > count_beat)
          count_beat = needs[i] / 16;
        latency = frame_latency[i] + int'(taken.beat_cyc[ends[i] / 16] - taken.beat_cyc[count_beat]);
        if (latency > worst)
          worst = latency;
        if (latency > 14) begin
          over++;
          if (over <= 4)
            $display("narrow_extractor: section at byte %0d left %0d cycles after beat %0d", starts[i], latency,
                     count_beat);
        end
      end
    endfunction

    // Lone untagged 122-byte frames of two messages. The first, at byte 14,
    // has a section of two 21-byte PRBs at byte 26 and 4-byte sections at
    // bytes 72 to 83 under a seven-field program whose last field reads
    // window bytes 25 and 26, so their steps wait for the beat of bytes 96 to
    // 111. The second, a real-time control message at byte 86 under the
    // nine-field program, has 4-byte sections at bytes 98 to 113, so that beat
    // also completes three of its sections: six sections of two extractor
    // cycles on one handshake. Counted as in the far-field frames above.
    // Rule (Latency and throughput): with fewer than nine slots every descriptor stays within 14 cycles.
    task narrow_shared_beat_case();
      bit [12:0] selects[$];
      flow_def seven;
      flow_def control;
      int starts[$];
      int ends[$];
      int needs[$];
      int worst;
      int over;
      case_begin();
      latency_check = 0;
      selects.push_back(field_select(0, 12, 12));
      selects.push_back(field_select(0, 11, 1));
      selects.push_back(field_select(0, 10, 1));
      selects.push_back(field_select(0, 0, 10));
      selects.push_back(field_select(1, 0, 8));
      selects.push_back(field_select(0, 20, 4));
      selects.push_back(field_select(25, 8, 15));
      mem_write(MEM_PROGRAM, PROG_FAR_SEVEN, program_line0(1, selects.size(), 4, 1,
                                                           walk_rule(0, 0, 0, 0, 0, 0, 4, 0, 4, 0, 0, 0),
                                                           walk_rule(0, 0, 0, 0, 0, 0, 4, 0, 4, 0, 0, 0),
                                                           payload_rule(1, 0, 8, 21)));
      mem_write(MEM_PROGRAM, PROG_FAR_SEVEN + 1, line_of_fields(selects));
      seven = extra_flow("seven fields, far field", 0, 16'h6700, PROG_FAR_SEVEN, 77, PLANE_U, 4, 21);
      install_flow(seven);
      control = extra_flow("nine fields, control", 0, 16'h6710, PROG_NARROW, 78, PLANE_C, 4, 0);
      install_flow(control);

      // sections: start, header end and last byte read
      starts = '{26, 72, 76, 80, 98, 102, 106, 110};
      foreach (starts[i]) begin
        ends.push_back(starts[i] + 3);
        needs.push_back(starts[i] + (i < 4 ? 26 : 4));
      end

      worst = 0;
      over = 0;
      for (int n = 0; n < 20; n++) begin
        bytes_t b;
        bytes_t body;
        b = ethernet(rng, 0, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
        body = uplane_app(rng);
        append(body, uplane_section(rng, 0, 2, 4, 21));
        for (int s = 1; s < 4; s++)
          append(body, uplane_section(rng, s, 0, 4, 21));
        append_message(b, 1, 0, seven, body);
        body = uplane_app(rng);
        for (int s = 0; s < 4; s++)
          append(body, uplane_section(rng, s, 0, 4, 0));
        append_message(b, 0, 2, control, body);
        pad_to(b, rng, 122);
        if (b.size() != 122)
          fail($sformatf("bench: shared-beat frame of %0d bytes", b.size()));
        send(b, 0, 0, 0, "shared beat");
        drain();
        far_field_latency(starts, ends, needs, worst, over);
      end
      latency_check = 1;
      $display("narrow_extractor: %0d slots, far-field and nine-field sections of two messages in one beat, latency at most %0d cycles",
               EXTRACTOR_SLOTS, worst);
      if (over > 0)
        fail($sformatf("%0d descriptors of shared-beat frames over 14 cycles, at most %0d", over, worst));
      case_end("two messages' sections completed by the beat that a waiting walker gets within 14 cycles");
    endtask

    // 64-byte frames behind one tag whose last message, under the nine-field
    // program, starts at byte 42 and is read and looked up only with the
    // fourth beat; its second section waits for the first one's second pass.
    // The frames before it hold a one-pass message of two sections, so the
    // fourth beat is taken by the step estimate while the walker ends the
    // frame ahead. Offered at 10 Gb/s.
    // Rule (Latency and throughput): the rules that read the step estimate for the fourth beat count the cycle of a message at byte 42.
    task narrow_tail_case(flow_def nine);
      bytes_t frames[$];
      string names[$];
      flow_def first;
      real gbps;
      case_begin();
      latency_case_max = 0;
      first = gen.flow_named("u8 untagged");
      for (int n = 0; n < 120; n++) begin
        bytes_t b;
        bytes_t body;
        b = ethernet(rng, 1, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
        body = uplane_app(rng);
        for (int s = 0; s < 2; s++)
          append(body, uplane_section(rng, s, 0, 4, 0));
        append_message(b, 1, 0, first, body);
        append_unkeyed(b, 1, 5, 42 - b.size() - 4);
        body = uplane_app(rng);
        for (int s = 0; s < 2; s++)
          append(body, uplane_section(rng, s, 0, 4, 0));
        append_message(b, 0, 0, nine, body);
        pad_to(b, rng, 64);
        if (b.size() != 64)
          fail($sformatf("bench: frame of a message at byte 42 of %0d bytes", b.size()));
        frames.push_back(b);
        names.push_back("message at byte 42");
      end
      paced_stream(frames, names, 20, "narrow_extractor: message at byte 42", gbps);
      $display("narrow_extractor: %0d slots, nine-field message at byte 42 behind one tag, latency at most %0d cycles",
               EXTRACTOR_SLOTS, latency_case_max);
      case_end("nine-field message at byte 42 behind a one-pass message within 14 cycles");
    endtask

    // A frame of one to fifteen nine-field 4-byte sections followed at once by
    // a 64-byte frame of three to ten one-pass 4-byte sections behind zero to
    // two tags, whose third and fourth beats are taken while the walker is
    // still in the first frame's sections of two extractor cycles.
    // Rule (Latency and throughput): a later frame's third and fourth beats wait while the walker's message may take two extractor cycles a section.
    task narrow_behind_case(flow_def nine);
      flow_def one;
      int worst;
      case_begin();
      one = gen.flow_named("u8 untagged");
      worst = 0;
      for (int tags = 0; tags <= 2; tags++) begin
        for (int sections = 3; sections <= 10; sections++) begin
          for (int ahead = 1; ahead < 16; ahead++) begin
            bytes_t body;
            drain();
            latency_case_max = 0;
            body = uplane_app(rng);
            for (int s = 0; s < ahead; s++)
              append(body, uplane_section(rng, s, 0, 4, 0));
            send(gen.frame_of_body(nine, body, 0, 64), 0, 0, 0, "two-pass ahead");
            body = uplane_app(rng);
            for (int s = 0; s < sections; s++)
              append(body, uplane_section(rng, s, 0, 4, 0));
            send(gen.frame_of_body(one, body, tags, 64), 0, 0, 0, "one-pass behind");
            drain();
            if (latency_case_max > worst)
              worst = latency_case_max;
          end
        end
      end
      $display("narrow_extractor: %0d slots, one-pass sections behind nine-field sections, latency at most %0d cycles",
               EXTRACTOR_SLOTS, worst);
      case_end("one-pass sections behind a frame of nine-field sections within 14 cycles");
    endtask

    // With the nine-field program and its flow stored: 64-byte frames of an
    // unkeyed message and a keyed one at byte 46 under a three-field program,
    // offered at 10 Gb/s, and frames of one nine-field message of two or
    // three 4-byte sections back to back, at max(B, H) with one cycle more
    // for each section of more fields than slots.
    // Rule (Latency and throughput): a frame takes max(B, H) cycles, a section of more fields than slots one more.
    task narrow_rate_cases(flow_def nine);
      bit [12:0] selects[$];
      flow_def three;
      case_begin();
      selects.push_back(field_select(0, 12, 12));
      selects.push_back(field_select(0, 0, 10));
      selects.push_back(field_select(1, 0, 8));
      mem_write(MEM_PROGRAM, PROG_THREE, program_line0(1, selects.size(), 4, 1,
                                                       walk_rule(0, 0, 0, 0, 0, 0, 4, 0, 4, 0, 0, 0),
                                                       walk_rule(0, 0, 0, 0, 0, 0, 4, 0, 4, 0, 0, 0),
                                                       payload_rule(0, 0, 0, 0)));
      mem_write(MEM_PROGRAM, PROG_THREE + 1, line_of_fields(selects));
      three = extra_flow("three fields", 0, 16'h6600, PROG_THREE, 76, PLANE_U, 4, 0);
      install_flow(three);
      begin
        bytes_t frames[$];
        string names[$];
        real gbps;
        for (int n = 0; n < 120; n++) begin
          bytes_t b;
          bytes_t body;
          b = ethernet(rng, 0, 0, ETHERTYPE_RESET[15:0], TPID_RESET[15:0], TPID_RESET[31:16]);
          append_unkeyed(b, 1, 5, 28);
          body = uplane_app(rng);
          append(body, uplane_section(rng, n, 0, 4, 0));
          append_message(b, 0, 0, three, body);
          pad_to(b, rng, 64);
          frames.push_back(b);
          names.push_back("key in the fourth beat");
        end
        paced_stream(frames, names, 20, "narrow_extractor: key in the fourth beat", gbps);
        $display("narrow_extractor: key in the fourth beat under a three-field program: %0.2f Gb/s, bound 10.00 Gb/s",
                 gbps);
        if (gbps < 10.0)
          fail($sformatf("key in the fourth beat under a three-field program carried at %0.2f Gb/s, below 10 Gb/s",
                         gbps));
      end
      case_end("64-byte frames of a one-pass key in the fourth beat at 10 Gb/s beside a nine-field program");
      for (int length = 64; length <= 80; length += 16) begin
        for (int sections = 2; sections <= (length == 64 ? 2 : 3); sections++) begin
          bytes_t frames[$];
          case_begin();
          for (int n = 0; n < 60; n++) begin
            bytes_t body;
            body = uplane_app(rng);
            for (int s = 0; s < sections; s++)
              append(body, uplane_section(rng, s, 0, 4, 0));
            frames.push_back(gen.frame_of_body(nine, body, 0, length));
          end
          narrow_stream(frames, 10, 3 + 2 * sections,
                        $sformatf("%0d-byte frames of %0d nine-field sections", length, sections));
          case_end($sformatf("%0d-byte frames of %0d nine-field sections at max(B, H), a cycle more a section",
                             length, sections));
        end
      end
    endtask

    // Untagged 64-byte frames of one message of the nine fields with a payload
    // rule, a 4-byte application header and one section of 1-byte PRBs up to
    // byte 63, back to back. The section's second extractor cycle lies beside
    // the payload skip, so no beat waits for it.
    // Rule (Latency and throughput): a frame of B beats and H headers takes max(B, H) cycles, here max(B + 2, H + 1).
    task narrow_payload_case(bit [12:0] selects[$], output flow_def prb);
      bytes_t frames[$];
      case_begin();
      mem_write(MEM_PROGRAM, PROG_PRB_NINE, program_line0(1, selects.size(), 4, 1,
                                                          walk_rule(0, 0, 0, 0, 0, 0, 4, 0, 4, 0, 0, 0),
                                                          walk_rule(0, 0, 0, 0, 0, 0, 4, 0, 4, 0, 0, 0),
                                                          payload_rule(1, 0, 8, 1)));
      mem_write(MEM_PROGRAM, PROG_PRB_NINE + 1, line_of_fields(selects));
      prb = extra_flow("nine fields, 1-byte PRBs", 0, 16'h6800, PROG_PRB_NINE, 79, PLANE_U, 4, 1);
      install_flow(prb);
      for (int n = 0; n < 60; n++) begin
        bytes_t body;
        bytes_t b;
        body = uplane_app(rng);
        append(body, uplane_section(rng, n, 34, 4, 1));
        b = gen.frame_of_body(prb, body, 0, 64);
        if (b.size() != 64)
          fail($sformatf("bench: frame of a PRB section to byte 63 of %0d bytes", b.size()));
        frames.push_back(b);
      end
      narrow_stream(frames, 10, 6, "64-byte frames of one nine-field section of 1-byte PRBs to byte 63");
      case_end("64-byte frames of a nine-field PRB section to byte 63 at max(B + 2, H + 1)");
    endtask

    // The same flow's untagged 64-byte frames of two sections back to back: 12
    // 1-byte PRBs behind the section header at bytes 26 to 29, and a second
    // section header at bytes 42 to 45 whose PRBs run to byte 63. Neither
    // section's second extractor cycle lies before a section step, but each
    // section counts one cycle more.
    // Rule (Latency and throughput): a frame of B beats and H headers takes max(B, H) cycles, here max(B + 2, H + 2) with H of 7.
    task narrow_payload_pair_case(flow_def prb);
      bytes_t frames[$];
      case_begin();
      for (int n = 0; n < 60; n++) begin
        bytes_t body;
        bytes_t b;
        body = uplane_app(rng);
        append(body, uplane_section(rng, 2 * n, 12, 4, 1));
        append(body, uplane_section(rng, 2 * n + 1, 18, 4, 1));
        b = gen.frame_of_body(prb, body, 0, 64);
        if (b.size() != 64)
          fail($sformatf("bench: frame of two PRB sections to byte 63 of %0d bytes", b.size()));
        frames.push_back(b);
      end
      narrow_stream(frames, 10, 9, "64-byte frames of two nine-field sections of 1-byte PRBs to byte 63");
      case_end("64-byte frames of two nine-field PRB sections to byte 63 at max(B + 2, H + 2)");
    endtask

    // The review's listed cases, which miss their bounds on the current RTL
    // and run apart from +test=review. Each prints its figure and verdict.
    task test_listed();
      bit [127:0] lines1[3];
      int programs[3];
      flow_def far[3];
      flow_def one;
      configure(1);
      install_late_lines(programs, lines1, far, one);
      review_q3();
      review_z8();
      review_l1();
      review_l4();
      review_m7();
      review_n1();
      check_counters();
    endtask

    // The review's G3 case alone: sections whose descriptors need a timing
    // word in a later beat than their own header. Built with fewer than nine
    // extractor slots, a section of more fields takes two extractor passes,
    // and its descriptor is completed with the word while it stands at the
    // head of the descriptor queue; the records then show a descriptor that
    // left without its word, or one that never left.
    // Rule (Latency and throughput, Descriptors): a section's count starts at the latest beat holding a byte that its descriptor needs, its message's timing word included, and its descriptor carries that word.
    task test_late_word();
      configure(1);
      // after the core reset the ingress discards beats up to the first
      // s_axis_tlast, so one frame goes ahead of the case's measured frames
      send(gen.any_frame());
      drain();
      review_g3();
      check_counters();
    endtask

    task test_review();
      configure(1);
      review_r1();
      review_r2();
      review_r3();
      review_r4();
      review_r5();
      review_r6();
      review_r7();
      review_r8();
      review_r9();
      review_s1();
      review_s2();
      review_s3();
      review_s4();
      review_s5();
      install_wide();
      review_t1();
      review_t2();
      review_t3();
      review_t4();
      review_t5();
      review_t6();
      review_u1();
      review_u2();
      review_v1();
      review_v2();
      review_v3();
      review_w1();
      review_w2();
      review_w3();
      review_w4();
      review_w5();
      review_w6();
      review_w7();
      review_w8();
      review_w9();
      review_w10();
      review_w11();
      review_w12();
      review_x1();
      review_x2();
      review_x5();
      review_x6();
      review_x7();
      review_x8();
      review_x9();
      review_x10();
      review_x11();
      review_x12();
      review_x13();
      review_x14();
      review_y1();
      review_z1();
      review_z2();
      review_z3();
      review_z4();
      review_z5();
      review_z6();
      review_z7();
      review_x3();
      review_x4();
      review_h1();
      review_h2();
      review_h3();
      review_p1();
      review_p2();
      review_p3();
      review_p4();
      review_p5();
      review_p6();
      review_p7();
      review_p8();
      review_p9();
      review_p10();
      review_p11();
      review_p12();
      review_p13();
      review_q1();
      review_q2();
      review_k1();
      review_k2();
      review_k3();
      review_k4();
      review_k5();
      review_k6();
      review_k7();
      review_k8();
      review_k9();
      review_k10();
      review_k11();
      review_l2();
      review_l3();
      review_l5();
      review_l6();
      review_l7();
      review_m1();
      review_m2();
      review_m3();
      review_m4();
      review_m5();
      review_m6();
      review_m8();
      review_n2();
      review_n3();
      review_g1();
      review_g2();
      review_g3();
      check_counters();
    endtask

  endclass

  // run

  initial begin
    #1;
    wait (model != null);
    bench.power_up();
    for (int k = 0; k < seeds; k++) begin
      if (k > 0)
        bench.reseed(first_seed + k);
      case (test_name)
        "workload": bench.test_workload();
        "latency": bench.test_latency();
        "mixed": bench.test_mixed();
        "backpressure": bench.test_backpressure();
        "regport": bench.test_regport();
        "reset_core": bench.test_reset_core();
        "reset_cfg": bench.test_reset_cfg();
        "reset_both": bench.test_reset_both();
        "review": bench.test_review();
        "two_pass_rate": bench.test_two_pass_rate();
        "two_pass_latency": bench.test_two_pass_latency();
        "narrow_extractor": bench.test_narrow_extractor();
        "listed": bench.test_listed();
        "late_word": bench.test_late_word();
        default: bench.fail($sformatf("unknown test %s", test_name));
      endcase
    end
    bench.drain();
    bench.latency_report();
    if (in_frames.size() != 0 || out_expected.size() != 0 || got_records.size() != 0)
      bench.fail("records or frames left over at the end");
    $display("run %s: %0d frames in, %0d evaluated, %0d out, %0d records, %0d register transfers, %0d bus words",
             test_name, frames_in, frames_evaluated, frames_out, records_seen, cfg_transfers, bus_checked);
    $display("run %s: %0d frames with alternative outcomes, %0d of them on a newly written line",
             test_name, frames_with_alternatives, frames_on_new_values);
    if (latency_checked > 0) begin
      $display("run %s: worst descriptor latency from the beat's handshake %0d cycles over %0d descriptors (bound 14)",
               test_name, latency_run_max, latency_checked);
      $display("run %s: worst descriptor latency from the beat's first tvalid %0d cycles",
               test_name, latency_valid_run_max);
    end
    $display("FIGURE cycles %0d", cyc);
    bench.finish_run();
  end

endmodule

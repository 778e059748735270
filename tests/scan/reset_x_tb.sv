`timescale 1ns/1ps

module reset_x_tb;
  localparam real CLK_PERIOD = 8.138;
  localparam real CFG_PERIOD = 20.0;
  localparam int RESET_CYCLES = 8;
  localparam int CLK_CYCLES_AFTER = 400;
  localparam int CFG_CYCLES_AFTER = 160;

  logic clk = 0;
  logic cfg_clk = 0;
  logic rst_n = 0;
  logic cfg_rst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 'x;
  wire [7:0] scan_out;

  // data inputs stay unknown, since nothing may read them while their valid or request is low
  logic [127:0] s_axis_tdata = 'x;
  logic [15:0] s_axis_tkeep = 'x;
  logic s_axis_tlast = 'x;
  logic s_axis_tuser = 'x;
  logic s_axis_tvalid = 0;
  wire s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire [15:0] m_axis_tkeep;
  wire m_axis_tlast;
  wire [15:0] m_axis_tuser;
  wire m_axis_tvalid;
  logic m_axis_tready = 1;
  wire [127:0] desc_data;
  wire desc_valid;
  logic desc_ready = 1;
  logic [255:0] pb_in_data = 'x;
  logic [15:0] pb_in_ctrl = 'x;
  wire [255:0] pb_out_data;
  wire [15:0] pb_out_ctrl;
  logic cfg_req = 0;
  logic cfg_write = 'x;
  logic [7:0] cfg_addr = 'x;
  logic [31:0] cfg_wdata = 'x;
  wire cfg_ack;
  wire cfg_error;
  wire [31:0] cfg_rdata;

  toubkal_hdr dut (.*);

  // clocks
  // the register-port clock starts a third of a core cycle late, as the two are asynchronous
  initial forever #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #(CLK_PERIOD / 3);
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  // resets at their minimum length
  // both pins are low from the start, and each rises after eight rising edges of its clock
  bit core_released = 0;
  bit cfg_released = 0;
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #1 rst_n = 1;
    core_released = 1;
  end
  initial begin
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    #1 cfg_rst_n = 1;
    cfg_released = 1;
  end

  // control outputs
  // each is read once a cycle of its own clock, half a cycle after the rising edge
  int core_unknown = 0;
  int cfg_unknown = 0;
  int core_cycles = 0;
  int cfg_cycles = 0;

  int first_unknown [string];
  int unknown_cycles [string];

  task automatic report(string name, logic value, string clock_name, int cycle, ref int count);
    if ($isunknown(value)) begin
      if (!first_unknown.exists(name)) begin
        first_unknown[name] = cycle;
        unknown_cycles[name] = 0;
        $display("unknown %s = %b in %s cycle %0d after the reset", name, value, clock_name, cycle);
      end
      unknown_cycles[name]++;
      count++;
    end
  endtask

  always @(negedge clk) begin
    if (core_released) begin
      core_cycles++;
      report("s_axis_tready", s_axis_tready, "clk", core_cycles, core_unknown);
      report("m_axis_tvalid", m_axis_tvalid, "clk", core_cycles, core_unknown);
      report("m_axis_tlast", m_axis_tlast, "clk", core_cycles, core_unknown);
      report("desc_valid", desc_valid, "clk", core_cycles, core_unknown);
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_released) begin
      cfg_cycles++;
      report("cfg_ack", cfg_ack, "cfg_clk", cfg_cycles, cfg_unknown);
      report("cfg_error", cfg_error, "cfg_clk", cfg_cycles, cfg_unknown);
    end
  end

  initial begin
    wait (core_released && cfg_released);
    wait (core_cycles >= CLK_CYCLES_AFTER && cfg_cycles >= CFG_CYCLES_AFTER);
    $display("%0d cycles of clk and %0d of cfg_clk after the resets", core_cycles, cfg_cycles);
    foreach (first_unknown[name])
      $display("%s unknown in %0d cycles from cycle %0d", name, unknown_cycles[name], first_unknown[name]);
    if (core_unknown + cfg_unknown > 0) begin
      $display("FAIL reset x: %0d of 6 control outputs unknown after the reset", first_unknown.num());
      $fatal(1);
    end
    $display("PASS reset x: no unknown control output after the resets");
    $finish;
  end
endmodule

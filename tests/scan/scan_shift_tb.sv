`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam real HALF_PERIOD = 20.0;
  localparam int PATTERN = 96;

  logic clk = 0;
  logic cfg_clk = 0;
  logic rst_n = 1;
  logic cfg_rst_n = 1;
  logic test_mode = 1;
  logic scan_en = 1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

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

  toubkal_hdr dut (.*);

  // shift clocks
  // both run at 25 MHz in phase, as the shift mode's constraints define them
  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) cfg_clk = ~cfg_clk;

  int length [CHAINS];
  int inverted [CHAINS];
  string clock_name [CHAINS];
  bit stimulus [CHAINS][$];

  // pattern of a chain
  // alternating bits fill the chain, a single one among 32 zeros then shows its exact length,
  // and pseudo-random bits catch a swapped or doubled flop
  function automatic void make_pattern(int chain);
    logic [15:0] lfsr = 16'hace1 ^ 16'(chain);
    for (int bit_index = 0; bit_index < length[chain]; bit_index++)
      stimulus[chain].push_back(bit_index % 2 == 0);
    for (int bit_index = 0; bit_index < 33; bit_index++)
      stimulus[chain].push_back(bit_index == 16);
    for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      stimulus[chain].push_back(lfsr[0]);
    end
  endfunction

  function automatic bit stimulus_at(int chain, int index);
    return index >= 0 && index < stimulus[chain].size() ? stimulus[chain][index] : 1'b0;
  endfunction

  int errors [CHAINS];
  int walking_one [CHAINS];
  int first_error [CHAINS];
  logic observed;
  bit expected;
  int edges;
  int failed;

  initial begin
    failed = 0;
    edges = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain]) ||
          !$value$plusargs($sformatf("clock%0d=%%s", chain), clock_name[chain]) || length[chain] <= 0) begin
        $display("FAIL scan shift: no traced length for chain %0d", chain);
        $fatal(1);
      end
      make_pattern(chain);
      if (length[chain] + stimulus[chain].size() > edges)
        edges = length[chain] + stimulus[chain].size();
      errors[chain] = 0;
      walking_one[chain] = -1;
      first_error[chain] = -1;
    end

    // shift
    // each bit is driven while the clocks are low and read back just before it changes again,
    // so after rising edge k the last flop of a chain of length L holds bit k - L + 1
    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index > 0 && edge_index - 1 >= length[chain] - 1) begin
          observed = scan_out[chain];
          expected = stimulus_at(chain, edge_index - length[chain]) ^ inverted[chain];
          if (observed !== expected) begin
            errors[chain]++;
            if (first_error[chain] < 0)
              first_error[chain] = edge_index - 1;
          end
          if (observed === !inverted[chain] && edge_index - length[chain] >= length[chain] + 8 &&
              edge_index - length[chain] <= length[chain] + 24 && walking_one[chain] < 0)
            walking_one[chain] = edge_index - length[chain] - 16;
        end
        scan_in[chain] = stimulus_at(chain, edge_index);
      end
    end

    // results
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d on %s: traced length %0d, walking one out after %0d edges, %0d of %0d bits wrong",
               chain, clock_name[chain], length[chain], walking_one[chain], errors[chain],
               stimulus[chain].size());
      if (errors[chain] > 0) begin
        $display("  first wrong bit after edge %0d", first_error[chain]);
        failed++;
      end else if (walking_one[chain] != length[chain]) begin
        failed++;
      end
    end
    if (failed > 0) begin
      $display("FAIL scan shift: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("PASS scan shift: %0d chains", CHAINS);
    $finish;
  end
endmodule

source /opt/signoff/sdc.tcl

# clocks
set shift_period 40.0
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# shift mode
# test mode on, so the reset pins drive the domain resets directly
set_case_analysis 1 [get_ports test_mode]
# scan enable on, so every scan flop loads from its chain
set_case_analysis 1 [get_ports scan_en]
# both reset pins held inactive while the chains shift
set_case_analysis 1 [get_ports {rst_n cfg_rst_n}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk cfg_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

set clk_mean [at_mean_arrival clk]
set cfg_mean [at_mean_arrival cfg_clk]
set port_delay [expr {0.25 * $shift_period}]
set reset_delay [expr {0.5 * $shift_period}]

# core side ports
set clk_in [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser s_axis_tvalid
    m_axis_tready desc_ready pb_in_data[*] pb_in_ctrl[*]
    test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*] m_axis_tvalid
    desc_data[*] desc_valid pb_out_data[*] pb_out_ctrl[*]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_mean -max $port_delay $clk_in
set_input_delay {*}$clk_mean -min 0.0 $clk_in
set_output_delay {*}$clk_mean -max $port_delay $clk_out
set_output_delay {*}$clk_mean -min 0.0 $clk_out
set_input_delay {*}$clk_mean -max $reset_delay [get_ports rst_n]
set_input_delay {*}$clk_mean -min 0.0 [get_ports rst_n]

# register port side ports
set cfg_in [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[7]}]
set cfg_out [get_ports {cfg_ack cfg_error cfg_rdata[*] scan_out[7]}]
set_input_delay {*}$cfg_mean -max $port_delay $cfg_in
set_input_delay {*}$cfg_mean -min 0.0 $cfg_in
set_output_delay {*}$cfg_mean -max $port_delay $cfg_out
set_output_delay {*}$cfg_mean -min 0.0 $cfg_out
set_input_delay {*}$cfg_mean -max $reset_delay [get_ports cfg_rst_n]
set_input_delay {*}$cfg_mean -min 0.0 [get_ports cfg_rst_n]

# clock domain crossing
# the two shift clocks have no fixed phase, and no chain crosses between them, so the
# functional crossing keeps the same bound as in func and hold does not apply
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# hold is meaningless between the asynchronous clocks, which the max delay above bounds
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

source /opt/signoff/sdc.tcl

# clocks
set clk_period 8.138
set cfg_period 20.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# functional mode
# test mode off, so each domain's reset comes from its synchronizer and not from its pin
set_case_analysis 0 [get_ports test_mode]
# scan enable off, so every scan flop loads its functional data
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk cfg_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

set clk_mean [at_mean_arrival clk]
set cfg_mean [at_mean_arrival cfg_clk]

# ingress
set ingress_in [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser s_axis_tvalid}]
set_input_delay {*}$clk_mean -max 3.3 $ingress_in
set_input_delay {*}$clk_mean -min 0.0 $ingress_in
set_output_delay {*}$clk_mean -max 3.3 [get_ports s_axis_tready]
set_output_delay {*}$clk_mean -min 0.0 [get_ports s_axis_tready]

# frames out
set frames_out [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*] m_axis_tvalid}]
set_output_delay {*}$clk_mean -max 3.3 $frames_out
set_output_delay {*}$clk_mean -min 0.0 $frames_out
set_input_delay {*}$clk_mean -max 3.3 [get_ports m_axis_tready]
set_input_delay {*}$clk_mean -min 0.0 [get_ports m_axis_tready]

# descriptors
set descriptors_out [get_ports {desc_data[*] desc_valid}]
set_output_delay {*}$clk_mean -max 3.7 $descriptors_out
set_output_delay {*}$clk_mean -min 0.0 $descriptors_out
set_input_delay {*}$clk_mean -max 3.7 [get_ports desc_ready]
set_input_delay {*}$clk_mean -min 0.0 [get_ports desc_ready]

# crossing bus
set bus_in [get_ports {pb_in_data[*] pb_in_ctrl[*]}]
set bus_out [get_ports {pb_out_data[*] pb_out_ctrl[*]}]
set_input_delay {*}$clk_mean -max 4.1 $bus_in
set_input_delay {*}$clk_mean -min 0.0 $bus_in
set_output_delay {*}$clk_mean -max 4.1 $bus_out
set_output_delay {*}$clk_mean -min 0.0 $bus_out

# core reset
set_input_delay {*}$clk_mean -max [expr {0.5 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$clk_mean -min 0.0 [get_ports rst_n]

# register port
set request_in [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set reply_out [get_ports {cfg_ack cfg_error cfg_rdata[*]}]
set_input_delay {*}$cfg_mean -max 8.0 $request_in
set_input_delay {*}$cfg_mean -min 0.0 $request_in
set_output_delay {*}$cfg_mean -max 8.0 $reply_out
set_output_delay {*}$cfg_mean -min 0.0 $reply_out
set_input_delay {*}$cfg_mean -max [expr {0.5 * $cfg_period}] [get_ports cfg_rst_n]
set_input_delay {*}$cfg_mean -min 0.0 [get_ports cfg_rst_n]

# test access
# chains 0 to 6 hold the clk registers and chain 7 the cfg_clk registers
set clk_test_in [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_mean -max [expr {0.25 * $clk_period}] $clk_test_in
set_input_delay {*}$clk_mean -min 0.0 $clk_test_in
set_output_delay {*}$clk_mean -max [expr {0.25 * $clk_period}] $clk_test_out
set_output_delay {*}$clk_mean -min 0.0 $clk_test_out
set_input_delay {*}$cfg_mean -max [expr {0.25 * $cfg_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_mean -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_mean -max [expr {0.25 * $cfg_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_mean -min 0.0 [get_ports {scan_out[7]}]

# clock domain crossing
# the register port's request and acknowledge enter the other domain through two-stage
# synchronizers, and its address, data and read data are held while they are up, so a
# bound of one core period covers every path between the clocks and hold does not apply
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# hold is meaningless between the asynchronous clocks, which the max delay above bounds
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

name,figure,value
toubkal_hdr,bench_cycles,13909
toubkal_hdr,bench_desc_latency_max,11
toubkal_hdr,bench_gbps_64b,12.06
toubkal_hdr,bench_random_stream_gbps_min,10.02
toubkal_hdr,bench_traffic_end_ns,106111
toubkal_hdr,bench_traffic_start_ns,50407
toubkal_hdr,bench_two_pass_gbps_64b,10
toubkal_hdr,bench_two_pass_latency_max,10
toubkal_hdr,cell_area_um2,1.07844e+06
toubkal_hdr,core_area_um2,4.10011e+06
toubkal_hdr,die_area_um2,4.18872e+06
toubkal_hdr,excepted_endpoints,304
toubkal_hdr,exceptions,13
toubkal_hdr,hold_slack_ns,0.051692
toubkal_hdr,max_delays_ns,8
toubkal_hdr,period_ns,8.138
toubkal_hdr,power_mw,62.8492
toubkal_hdr,setup_slack_ns,0.156619
toubkal_hdr,synth_cells,49377
toubkal_hdr,timed_endpoints,39306
toubkal_hdr,wire_length_um,6.41956e+06
toubkal_hdr_revb,bench_cycles,13909
toubkal_hdr_revb,bench_desc_latency_max,11
toubkal_hdr_revb,bench_gbps_64b,12.06
toubkal_hdr_revb,bench_random_stream_gbps_min,10.02
toubkal_hdr_revb,bench_traffic_end_ns,106111
toubkal_hdr_revb,bench_traffic_start_ns,50407
toubkal_hdr_revb,bench_two_pass_gbps_64b,10
toubkal_hdr_revb,bench_two_pass_latency_max,10
toubkal_hdr_revb,cell_area_um2,1.07846e+06
toubkal_hdr_revb,core_area_um2,4.10011e+06
toubkal_hdr_revb,die_area_um2,4.18872e+06
toubkal_hdr_revb,eco_cells,130
toubkal_hdr_revb,excepted_endpoints,304
toubkal_hdr_revb,exceptions,13
toubkal_hdr_revb,hold_slack_ns,0.051811
toubkal_hdr_revb,max_delays_ns,8
toubkal_hdr_revb,period_ns,8.138
toubkal_hdr_revb,power_mw,62.8652
toubkal_hdr_revb,setup_slack_ns,0.135322
toubkal_hdr_revb,synth_cells,49377
toubkal_hdr_revb,timed_endpoints,39306
toubkal_hdr_revb,wire_length_um,6.43851e+06

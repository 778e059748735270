name,figure,value
toubkal_hdr,bench_cycles,14084
toubkal_hdr,bench_desc_latency_max,11
toubkal_hdr,bench_gbps_64b,11.78
toubkal_hdr,bench_random_stream_gbps_min,10.02
toubkal_hdr,bench_traffic_end_ns,107479
toubkal_hdr,bench_traffic_start_ns,50456
toubkal_hdr,bench_two_pass_gbps_64b,10
toubkal_hdr,bench_two_pass_latency_max,11
toubkal_hdr,cell_area_um2,1.07958e+06
toubkal_hdr,core_area_um2,4.10011e+06
toubkal_hdr,die_area_um2,4.18872e+06
toubkal_hdr,excepted_endpoints,304
toubkal_hdr,exceptions,13
toubkal_hdr,hold_slack_ns,0.055165
toubkal_hdr,max_delays_ns,8
toubkal_hdr,period_ns,8.138
toubkal_hdr,power_mw,61.3846
toubkal_hdr,setup_slack_ns,0.17983
toubkal_hdr,synth_cells,48550
toubkal_hdr,timed_endpoints,38722
toubkal_hdr,wire_length_um,6.22742e+06
toubkal_hdr_revb,bench_cycles,14342
toubkal_hdr_revb,bench_desc_latency_max,12
toubkal_hdr_revb,bench_gbps_64b,11.43
toubkal_hdr_revb,bench_traffic_end_ns,109367
toubkal_hdr_revb,bench_traffic_start_ns,50586
toubkal_hdr_revb,bench_two_pass_gbps_64b,10
toubkal_hdr_revb,bench_two_pass_latency_max,14
toubkal_hdr_revb,cell_area_um2,1.0422e+06
toubkal_hdr_revb,core_area_um2,4.10011e+06
toubkal_hdr_revb,die_area_um2,4.18872e+06
toubkal_hdr_revb,eco_cells,130
toubkal_hdr_revb,excepted_endpoints,304
toubkal_hdr_revb,exceptions,13
toubkal_hdr_revb,hold_slack_ns,0.052334
toubkal_hdr_revb,max_delays_ns,8
toubkal_hdr_revb,period_ns,8.138
toubkal_hdr_revb,power_mw,59.8347
toubkal_hdr_revb,setup_slack_ns,0.232204
toubkal_hdr_revb,synth_cells,44800
toubkal_hdr_revb,timed_endpoints,38708
toubkal_hdr_revb,wire_length_um,6.20063e+06

name,figure,value
rxfec,bench_block_cycles,11079
rxfec,cell_area_um2,1.03019e+06
rxfec,core_area_um2,4.29038e+06
rxfec,decoded_mbps,46.0145
rxfec,die_area_um2,4.35824e+06
rxfec,excepted_endpoints,216
rxfec,exceptions,11
rxfec,hold_slack_ns,0.043388
rxfec,max_delays_ns,8
rxfec,period_ns,8.474
rxfec,power_mw,99.4144
rxfec,setup_slack_ns,0.033404
rxfec,synth_cells,41836
rxfec,timed_endpoints,38692
rxfec,wire_length_um,3.99234e+06
rxfec_m1,bench_block_cycles,11079
rxfec_m1,cell_area_um2,1.03014e+06
rxfec_m1,clock_latency_over_base_ns,-0.000874346
rxfec_m1,clock_skew_over_base_ns,0.000263
rxfec_m1,clock_slew_over_base_ps,0.001
rxfec_m1,core_area_um2,4.29038e+06
rxfec_m1,decoded_mbps,46.0145
rxfec_m1,die_area_um2,4.35824e+06
rxfec_m1,excepted_endpoints,216
rxfec_m1,exceptions,11
rxfec_m1,hold_slack_ns,0.043332
rxfec_m1,max_delays_ns,8
rxfec_m1,period_ns,8.474
rxfec_m1,power_mw,99.4172
rxfec_m1,setup_slack_ns,0.033081
rxfec_m1,synth_cells,42097
rxfec_m1,timed_endpoints,38692
rxfec_m1,wire_length_um,4.00274e+06

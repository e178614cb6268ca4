name,figure,value
rxfec,bench_block_cycles,11079
rxfec,cell_area_um2,1.03014e+06
rxfec,core_area_um2,4.29038e+06
rxfec,decoded_mbps,46.0145
rxfec,die_area_um2,4.35824e+06
rxfec,excepted_endpoints,216
rxfec,exceptions,11
rxfec,hold_slack_ns,0.043388
rxfec,max_delays_ns,8
rxfec,period_ns,8.474
rxfec,power_mw,99.4154
rxfec,setup_slack_ns,0.033078
rxfec,synth_cells,41836
rxfec,timed_endpoints,38692
rxfec,wire_length_um,3.99255e+06

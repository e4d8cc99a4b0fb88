name,figure,value
ccl,bench_comb_line_cycles,2090.7
ccl,bench_cycles,98497
ccl,bench_fold_cycles,3396
ccl,bench_line_cycles,640
ccl,bench_queue_high_water_pe0,8
ccl,bench_queue_high_water_pe1,9
ccl,bench_queue_high_water_pe2,9
ccl,bench_queue_high_water_pe3,8
ccl,bench_stall_cycles,76396
ccl,cell_area_um2,1.32784e+06
ccl,core_area_um2,3.31084e+06
ccl,die_area_um2,3.39185e+06
ccl,die_aspect,1.4986
ccl,excepted_endpoints,4678
ccl,exceptions,20
ccl,hold_slack_ns,0.03008
ccl,max_delays_ns,28.695
ccl,period_ns,8.695
ccl,power_mw,35.0883
ccl,setup_slack_ns,-1.58333
ccl,synth_cells,55606
ccl,timed_endpoints,44666
ccl,wire_length_um,6.48828e+06

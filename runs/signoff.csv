name,figure,value
eru_slice,bench_cycles,7417
eru_slice,bench_fill_latency_cycles,7
eru_slice,bench_load_latency_cycles,10
eru_slice,bench_requests_per_slice_cycle,1
eru_slice,bench_responses_per_slice_cycle,1
eru_slice,bench_single_port_vector_gets_per_cycle,1
eru_slice,bench_steady_end_ns,1881.6
eru_slice,bench_steady_start_ns,1395.9
eru_slice,bench_vector_gets_per_cycle,1
eru_slice,cell_area_um2,6697.05
eru_slice,core_area_um2,11692.8
eru_slice,die_area_um2,15934
eru_slice,excepted_endpoints,0
eru_slice,exceptions,4
eru_slice,hold_slack_ns,0.001613
eru_slice,period_ns,0.69
eru_slice,power_mw,49.5236
eru_slice,setup_slack_ns,0.002201
eru_slice,synth_cells,31544
eru_slice,timed_endpoints,44300
eru_slice,wire_length_um,268887
eru_top,bench_cycles,7417
eru_top,bench_fill_latency_cycles,7
eru_top,bench_load_latency_cycles,10
eru_top,bench_requests_per_slice_cycle,1
eru_top,bench_responses_per_slice_cycle,1
eru_top,bench_single_port_vector_gets_per_cycle,1
eru_top,bench_steady_end_ns,1881.6
eru_top,bench_steady_start_ns,1395.9
eru_top,bench_vector_gets_per_cycle,1
eru_top,cell_area_um2,8193.58
eru_top,core_area_um2,512294
eru_top,die_area_um2,512294
eru_top,excepted_endpoints,826
eru_top,exceptions,35
eru_top,hold_slack_ns,0.006393
eru_top,max_delays_ns,12.357
eru_top,multicycles,15
eru_top,period_ns,0.69
eru_top,power_mw,433.838
eru_top,setup_slack_ns,-0.065619
eru_top,synth_cells,25632
eru_top,timed_endpoints,34959
eru_top,wire_length_um,1.57275e+06

name,figure,value
eru_slice,bench_cycles,7417
eru_slice,bench_fill_latency_cycles,6
eru_slice,bench_load_latency_cycles,9
eru_slice,bench_requests_per_slice_cycle,1
eru_slice,bench_responses_per_slice_cycle,1
eru_slice,bench_single_port_vector_gets_per_cycle,1
eru_slice,bench_steady_end_ns,1880.9
eru_slice,bench_steady_start_ns,1395.2
eru_slice,bench_vector_gets_per_cycle,1
eru_slice,cell_area_um2,6672.13
eru_slice,core_area_um2,11692.8
eru_slice,die_area_um2,15934
eru_slice,excepted_endpoints,0
eru_slice,exceptions,4
eru_slice,hold_slack_ns,0.000165
eru_slice,period_ns,0.69
eru_slice,power_mw,49.2782
eru_slice,setup_slack_ns,0.003494
eru_slice,synth_cells,31617
eru_slice,timed_endpoints,44300
eru_slice,wire_length_um,270879

name,figure,value
teslin_xbar,bench_cycles,7917
teslin_xbar,bench_fault_latency_cycles,3
teslin_xbar,bench_read_beats_per_cycle,2
teslin_xbar,bench_read_data_latency_cycles,4
teslin_xbar,bench_request_latency_cycles,4
teslin_xbar,bench_write_beats_per_cycle,2
teslin_xbar,cell_area_um2,19048.5
teslin_xbar,core_area_um2,40809.1
teslin_xbar,die_area_um2,43046.7
teslin_xbar,excepted_endpoints,25862
teslin_xbar,exceptions,17
teslin_xbar,hold_slack_ns,0.011317
teslin_xbar,max_delays_ns,1
teslin_xbar,period_ns,1
teslin_xbar,power_mw,86.2511
teslin_xbar,setup_slack_ns,0.009368
teslin_xbar,synth_cells,101911
teslin_xbar,timed_endpoints,131461
teslin_xbar,wire_length_um,1.19897e+06

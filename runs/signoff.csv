name,figure,value
teslin_xbar,bench_cycles,7917
teslin_xbar,bench_fault_latency_cycles,3
teslin_xbar,bench_read_beats_per_cycle,2
teslin_xbar,bench_read_data_latency_cycles,4
teslin_xbar,bench_request_latency_cycles,4
teslin_xbar,bench_write_beats_per_cycle,2
teslin_xbar,cell_area_um2,19079.7
teslin_xbar,core_area_um2,40878.1
teslin_xbar,die_area_um2,43117.6
teslin_xbar,excepted_endpoints,25907
teslin_xbar,exceptions,23
teslin_xbar,hold_slack_ns,0.011706
teslin_xbar,max_delays_ns,1
teslin_xbar,multicycles,0
teslin_xbar,period_ns,1
teslin_xbar,power_mw,86.3961
teslin_xbar,setup_slack_ns,0.012194
teslin_xbar,synth_cells,102136
teslin_xbar,timed_endpoints,182808
teslin_xbar,wire_length_um,1.21263e+06

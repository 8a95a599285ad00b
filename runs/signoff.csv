name,figure,value
teslin_xbar,bench_cycles,7917
teslin_xbar,bench_fault_latency_cycles,3
teslin_xbar,bench_read_beats_per_cycle,2
teslin_xbar,bench_read_data_latency_cycles,4
teslin_xbar,bench_request_latency_cycles,4
teslin_xbar,bench_write_beats_per_cycle,2
teslin_xbar,cell_area_um2,19216.1
teslin_xbar,core_area_um2,41016.3
teslin_xbar,die_area_um2,43259.6
teslin_xbar,excepted_endpoints,25903
teslin_xbar,exceptions,23
teslin_xbar,hold_slack_ns,0.009206
teslin_xbar,max_delays_ns,1
teslin_xbar,multicycles,0
teslin_xbar,period_ns,1
teslin_xbar,power_mw,87.4134
teslin_xbar,setup_slack_ns,0.024832
teslin_xbar,synth_cells,102926
teslin_xbar,timed_endpoints,182812
teslin_xbar,wire_length_um,1.19519e+06

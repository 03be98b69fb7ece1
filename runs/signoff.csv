name,figure,value
asrc_slice,bench_instant_cycles,512
asrc_slice,bench_workload_end_ns,10559
asrc_slice,bench_workload_start_ns,1527
asrc_slice,cell_area_um2,8454.58
asrc_slice,core_area_um2,28956.1
asrc_slice,die_area_um2,30562
asrc_slice,excepted_endpoints,4
asrc_slice,exceptions,6
asrc_slice,hold_slack_ns,0.01088
asrc_slice,max_delays_ns,0.98
asrc_slice,period_ns,0.98
asrc_slice,power_mw,118.791
asrc_slice,setup_slack_ns,0.03529
asrc_slice,synth_cells,48362
asrc_slice,timed_endpoints,44587
asrc_slice,wire_length_um,548201
asrc_slice-eco,bench_instant_cycles,512
asrc_slice-eco,bench_workload_end_ns,10128
asrc_slice-eco,bench_workload_start_ns,1465
asrc_slice-eco,cell_area_um2,8454.87
asrc_slice-eco,core_area_um2,28956.1
asrc_slice-eco,die_area_um2,30562
asrc_slice-eco,excepted_endpoints,4
asrc_slice-eco,exceptions,6
asrc_slice-eco,hold_slack_ns,0.01088
asrc_slice-eco,max_delays_ns,0.94
asrc_slice-eco,period_ns,0.94
asrc_slice-eco,power_mw,121.965
asrc_slice-eco,setup_slack_ns,0.005799
asrc_slice-eco,synth_cells,48362
asrc_slice-eco,timed_endpoints,44587
asrc_slice-eco,wire_length_um,548199
asrc_slice-grade,bench_instant_cycles,512
asrc_slice-grade,bench_workload_end_ns,9794
asrc_slice-grade,bench_workload_start_ns,1416
asrc_slice-grade,cell_area_um2,8455.16
asrc_slice-grade,core_area_um2,28956.1
asrc_slice-grade,die_area_um2,30562
asrc_slice-grade,excepted_endpoints,4
asrc_slice-grade,exceptions,6
asrc_slice-grade,hold_slack_ns,0.010799
asrc_slice-grade,max_delays_ns,0.909
asrc_slice-grade,period_ns,0.909
asrc_slice-grade,power_mw,124.609
asrc_slice-grade,setup_slack_ns,0.006035
asrc_slice-grade,synth_cells,48362
asrc_slice-grade,timed_endpoints,44587
asrc_slice-grade,wire_length_um,548183

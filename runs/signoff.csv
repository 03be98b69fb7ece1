name,figure,value
asrc_slice,bench_instant_cycles,512
asrc_slice,bench_workload_end_ns,10559
asrc_slice,bench_workload_start_ns,1527
asrc_slice,cell_area_um2,8499.82
asrc_slice,core_area_um2,28956.1
asrc_slice,die_area_um2,30562
asrc_slice,excepted_endpoints,6
asrc_slice,exceptions,6
asrc_slice,hold_slack_ns,0.010041
asrc_slice,max_delays_ns,0.98
asrc_slice,period_ns,0.98
asrc_slice,power_mw,119.764
asrc_slice,setup_slack_ns,0.028626
asrc_slice,synth_cells,47699
asrc_slice,timed_endpoints,44525
asrc_slice,wire_length_um,548856
asrc_slice-eco,bench_instant_cycles,512
asrc_slice-eco,bench_workload_end_ns,10128
asrc_slice-eco,bench_workload_start_ns,1465
asrc_slice-eco,cell_area_um2,8499.97
asrc_slice-eco,core_area_um2,28956.1
asrc_slice-eco,die_area_um2,30562
asrc_slice-eco,excepted_endpoints,6
asrc_slice-eco,exceptions,6
asrc_slice-eco,hold_slack_ns,0.010041
asrc_slice-eco,max_delays_ns,0.94
asrc_slice-eco,period_ns,0.94
asrc_slice-eco,power_mw,122.979
asrc_slice-eco,setup_slack_ns,0.004504
asrc_slice-eco,synth_cells,47699
asrc_slice-eco,timed_endpoints,44525
asrc_slice-eco,wire_length_um,548853
asrc_slice-grade,bench_instant_cycles,512
asrc_slice-grade,bench_workload_end_ns,9794
asrc_slice-grade,bench_workload_start_ns,1416
asrc_slice-grade,cell_area_um2,8499.94
asrc_slice-grade,core_area_um2,28956.1
asrc_slice-grade,die_area_um2,30562
asrc_slice-grade,excepted_endpoints,6
asrc_slice-grade,exceptions,6
asrc_slice-grade,hold_slack_ns,0.009963
asrc_slice-grade,max_delays_ns,0.909
asrc_slice-grade,period_ns,0.909
asrc_slice-grade,power_mw,125.656
asrc_slice-grade,setup_slack_ns,0.006186
asrc_slice-grade,synth_cells,47699
asrc_slice-grade,timed_endpoints,44525
asrc_slice-grade,wire_length_um,548846

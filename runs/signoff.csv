name,figure,value
launeddas_wbd,bench_cycles,37356
launeddas_wbd,bench_kick_slices_per_cycle,1
launeddas_wbd,bench_latency_cycles,33
launeddas_wbd,bench_workload_end_ns,310900
launeddas_wbd,bench_workload_start_ns,242103
launeddas_wbd,cell_area_um2,554120
launeddas_wbd,core_area_um2,2.03792e+06
launeddas_wbd,die_area_um2,2.15888e+06
launeddas_wbd,excepted_endpoints,4538
launeddas_wbd,exceptions,12
launeddas_wbd,hold_slack_ns,0.042526
launeddas_wbd,max_delays_ns,8
launeddas_wbd,period_ns,8.333
launeddas_wbd,power_mw,23.7962
launeddas_wbd,setup_slack_ns,0.342824
launeddas_wbd,synth_cells,39016
launeddas_wbd,timed_endpoints,15630
launeddas_wbd,wire_length_um,1.57347e+06
launeddas_wbd_eco1,bench_cycles,37356
launeddas_wbd_eco1,bench_kick_slices_per_cycle,1
launeddas_wbd_eco1,bench_latency_cycles,33
launeddas_wbd_eco1,bench_workload_end_ns,310900
launeddas_wbd_eco1,bench_workload_start_ns,242103
launeddas_wbd_eco1,cell_area_um2,558801
launeddas_wbd_eco1,core_area_um2,2.03792e+06
launeddas_wbd_eco1,die_area_um2,2.15888e+06
launeddas_wbd_eco1,excepted_endpoints,4546
launeddas_wbd_eco1,exceptions,12
launeddas_wbd_eco1,hold_slack_ns,0.043288
launeddas_wbd_eco1,max_delays_ns,8
launeddas_wbd_eco1,period_ns,8.333
launeddas_wbd_eco1,power_mw,23.8685
launeddas_wbd_eco1,setup_slack_ns,0.168108
launeddas_wbd_eco1,synth_cells,39225
launeddas_wbd_eco1,timed_endpoints,15660
launeddas_wbd_eco1,wire_length_um,1.60745e+06

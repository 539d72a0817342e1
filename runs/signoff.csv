name,figure,value
launeddas_wbd,bench_cycles,41196
launeddas_wbd,bench_kick_slices_per_cycle,1
launeddas_wbd,bench_latency_cycles,34
launeddas_wbd,bench_workload_end_ns,342899
launeddas_wbd,bench_workload_start_ns,274102
launeddas_wbd,cell_area_um2,571543
launeddas_wbd,core_area_um2,2.03792e+06
launeddas_wbd,die_area_um2,2.15888e+06
launeddas_wbd,excepted_endpoints,4586
launeddas_wbd,exceptions,12
launeddas_wbd,hold_slack_ns,0.053955
launeddas_wbd,max_delays_ns,8
launeddas_wbd,period_ns,8.333
launeddas_wbd,power_mw,17.3589
launeddas_wbd,setup_slack_ns,1.24503
launeddas_wbd,synth_cells,40113
launeddas_wbd,timed_endpoints,16101
launeddas_wbd,wire_length_um,1.5956e+06
launeddas_wbd_133,bench_cycles,44851
launeddas_wbd_133,bench_kick_slices_per_cycle,1
launeddas_wbd_133,bench_latency_cycles,34
launeddas_wbd_133,bench_workload_end_ns,336009
launeddas_wbd_133,bench_workload_start_ns,274089
launeddas_wbd_133,cell_area_um2,571543
launeddas_wbd_133,core_area_um2,2.03792e+06
launeddas_wbd_133,die_area_um2,2.15888e+06
launeddas_wbd_133,excepted_endpoints,4586
launeddas_wbd_133,exceptions,12
launeddas_wbd_133,hold_slack_ns,0.053955
launeddas_wbd_133,max_delays_ns,7.2
launeddas_wbd_133,period_ns,7.5
launeddas_wbd_133,power_mw,18.8273
launeddas_wbd_133,setup_slack_ns,0.412032
launeddas_wbd_133,synth_cells,40113
launeddas_wbd_133,timed_endpoints,16101
launeddas_wbd_133,wire_length_um,1.5956e+06
launeddas_wbd_eco2,bench_cycles,41196
launeddas_wbd_eco2,bench_kick_slices_per_cycle,1
launeddas_wbd_eco2,bench_latency_cycles,33
launeddas_wbd_eco2,bench_workload_end_ns,342899
launeddas_wbd_eco2,bench_workload_start_ns,274102
launeddas_wbd_eco2,cell_area_um2,562566
launeddas_wbd_eco2,core_area_um2,2.03792e+06
launeddas_wbd_eco2,die_area_um2,2.15888e+06
launeddas_wbd_eco2,excepted_endpoints,4554
launeddas_wbd_eco2,exceptions,12
launeddas_wbd_eco2,hold_slack_ns,0.064879
launeddas_wbd_eco2,max_delays_ns,8
launeddas_wbd_eco2,period_ns,8.333
launeddas_wbd_eco2,power_mw,22.9837
launeddas_wbd_eco2,setup_slack_ns,0.163
launeddas_wbd_eco2,synth_cells,38864
launeddas_wbd_eco2,timed_endpoints,15698
launeddas_wbd_eco2,wire_length_um,1.54759e+06
launeddas_wbd_m4,bench_cycles,41496
launeddas_wbd_m4,bench_kick_slices_per_cycle,1
launeddas_wbd_m4,bench_latency_cycles,34
launeddas_wbd_m4,bench_workload_end_ns,345399
launeddas_wbd_m4,bench_workload_start_ns,276602
launeddas_wbd_m4,cell_area_um2,680547
launeddas_wbd_m4,core_area_um2,2.20988e+06
launeddas_wbd_m4,die_area_um2,2.26998e+06
launeddas_wbd_m4,excepted_endpoints,5799
launeddas_wbd_m4,exceptions,12
launeddas_wbd_m4,hold_slack_ns,0.050303
launeddas_wbd_m4,max_delays_ns,8
launeddas_wbd_m4,period_ns,8.333
launeddas_wbd_m4,power_mw,20.7175
launeddas_wbd_m4,setup_slack_ns,0.505721
launeddas_wbd_m4,synth_cells,42890
launeddas_wbd_m4,timed_endpoints,19727
launeddas_wbd_m4,wire_length_um,1.90446e+06

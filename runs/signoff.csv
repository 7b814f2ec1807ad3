name,figure,value
erc_slice,bench_hit_latency_cycles,12
erc_slice,bench_workload_beats,26400
erc_slice,bench_workload_cycles,3303
erc_slice,bench_workload_rows,2400
erc_slice,cell_area_um2,6642.52
erc_slice,core_area_um2,26365.8
erc_slice,die_area_um2,26682.6
erc_slice,excepted_endpoints,4
erc_slice,exceptions,7
erc_slice,hold_slack_ns,0.00207
erc_slice,max_delays_ns,0.15
erc_slice,period_ns,1.176
erc_slice,power_mw,31.3419
erc_slice,setup_slack_ns,0.027215
erc_slice,synth_cells,38695
erc_slice,timed_endpoints,36238
erc_slice,wire_length_um,383816
erc_slice_eco,bench_hit_latency_cycles,12
erc_slice_eco,bench_workload_beats,26400
erc_slice_eco,bench_workload_cycles,3303
erc_slice_eco,bench_workload_rows,2400
erc_slice_eco,cell_area_um2,6653.98
erc_slice_eco,core_area_um2,26365.8
erc_slice_eco,die_area_um2,26682.6
erc_slice_eco,excepted_endpoints,4
erc_slice_eco,exceptions,7
erc_slice_eco,hold_slack_ns,0.004295
erc_slice_eco,max_delays_ns,0.15
erc_slice_eco,period_ns,1.176
erc_slice_eco,power_mw,31.3477
erc_slice_eco,setup_slack_ns,0.027215
erc_slice_eco,synth_cells,38566
erc_slice_eco,timed_endpoints,36242
erc_slice_eco,wire_length_um,385655
erc_top,bench_hit_latency_cycles,12
erc_top,bench_workload_beats,26400
erc_top,bench_workload_cycles,3303
erc_top,bench_workload_rows,2400
erc_top,cell_area_um2,5768.75
erc_top,channel_occupancy,0.999092
erc_top,core_area_um2,260779
erc_top,die_area_um2,262487
erc_top,excepted_endpoints,1591
erc_top,exceptions,11
erc_top,hold_slack_ns,-0.049547
erc_top,max_delays_ns,6.108
erc_top,multicycles,3
erc_top,period_ns,1.176
erc_top,power_mw,262.278
erc_top,setup_slack_ns,-0.121033
erc_top,synth_cells,25753
erc_top,timed_endpoints,40489
erc_top,wire_length_um,1.02405e+06

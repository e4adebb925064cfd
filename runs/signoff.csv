name,figure,value
plover_cluster,bench_gather_latency_cycles,7
plover_cluster,bench_power_from_ns,6678.8
plover_cluster,bench_power_to_ns,38536.2
plover_cluster,bench_workload_cycles,34934
plover_cluster,cell_area_um2,7536.8
plover_cluster,core_area_um2,23090.2
plover_cluster,die_area_um2,23751.4
plover_cluster,excepted_endpoints,0
plover_cluster,exceptions,9
plover_cluster,hold_slack_ns,0.005025
plover_cluster,period_ns,0.943
plover_cluster,power_mw,52.9143
plover_cluster,setup_slack_ns,0.001646
plover_cluster,synth_cells,52443
plover_cluster,timed_endpoints,54038
plover_cluster,wire_length_um,288094
plover_tile,bench_gather_latency_cycles,7
plover_tile,bench_power_from_ns,6678.8
plover_tile,bench_power_to_ns,38536.2
plover_tile,bench_workload_cycles,34934
plover_tile,cell_area_um2,3726.88
plover_tile,core_area_um2,140789
plover_tile,die_area_um2,142417
plover_tile,excepted_endpoints,360
plover_tile,exceptions,17
plover_tile,hold_slack_ns,0.004837
plover_tile,max_delays_ns,0.943
plover_tile,period_ns,0.943
plover_tile,power_mw,244.574
plover_tile,setup_slack_ns,0.019787
plover_tile,synth_cells,18883
plover_tile,timed_endpoints,47586
plover_tile,wire_length_um,439018

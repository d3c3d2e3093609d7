name,figure,value
rce,bench_latency_cycles,6
rce,bench_routes_per_cycle,3.9946
rce,bench_status_age_cycles,3
rce,cell_area_um2,6023.38
rce,core_area_um2,17510
rce,die_area_um2,18289.2
rce,excepted_endpoints,4
rce,exceptions,8
rce,hold_slack_ns,0.008812
rce,max_delays_ns,0.9596
rce,period_ns,0.9596
rce,power_mw,60.7412
rce,setup_slack_ns,0.018854
rce,synth_cells,34532
rce,timed_endpoints,27118
rce,wire_length_um,492734
rce_eco1,bench_latency_cycles,6
rce_eco1,bench_routes_per_cycle,3.9946
rce_eco1,bench_status_age_cycles,3
rce_eco1,cell_area_um2,6659.98
rce_eco1,core_area_um2,17510
rce_eco1,die_area_um2,18289.2
rce_eco1,excepted_endpoints,4
rce_eco1,exceptions,8
rce_eco1,hold_slack_ns,0.006466
rce_eco1,max_delays_ns,0.9596
rce_eco1,period_ns,0.9596
rce_eco1,power_mw,63.066
rce_eco1,setup_slack_ns,0.038725
rce_eco1,synth_cells,37007
rce_eco1,timed_endpoints,28626
rce_eco1,wire_length_um,579996
rce_final,bench_latency_cycles,6
rce_final,bench_routes_per_cycle,3.9946
rce_final,bench_status_age_cycles,3
rce_final,cell_area_um2,6659.98
rce_final,core_area_um2,17510
rce_final,die_area_um2,18289.2
rce_final,excepted_endpoints,4
rce_final,exceptions,8
rce_final,hold_slack_ns,0.008017
rce_final,max_delays_ns,0.9596
rce_final,period_ns,0.9596
rce_final,power_mw,63.0433
rce_final,setup_slack_ns,0.038679
rce_final,synth_cells,36961
rce_final,timed_endpoints,28606
rce_final,wire_length_um,578819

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

name,figure,value
hsr,bench_cycles,25299
hsr,bench_hits_per_cycle,4
hsr,bench_latency_cycles,6
hsr,bench_roads_per_cycle,1
hsr,bench_traffic_end_ns,181730
hsr,bench_traffic_start_ns,135530
hsr,cell_area_um2,1.24623e+06
hsr,core_area_um2,4.51052e+06
hsr,die_area_um2,4.60576e+06
hsr,excepted_endpoints,2130
hsr,exceptions,12
hsr,hold_slack_ns,0.041721
hsr,max_delays_ns,7.5
hsr,period_ns,7.5
hsr,power_mw,78.2106
hsr,setup_slack_ns,0.144888
hsr,synth_cells,43144
hsr,timed_endpoints,45407
hsr,wire_length_um,5.10757e+06

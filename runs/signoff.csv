name,figure,value
hsr,bench_cycles,25299
hsr,bench_hits_per_cycle,4
hsr,bench_latency_cycles,6
hsr,bench_roads_per_cycle,1
hsr,bench_traffic_end_ns,181730
hsr,bench_traffic_start_ns,135530
hsr,cell_area_um2,1.2522e+06
hsr,core_area_um2,4.51052e+06
hsr,die_area_um2,4.60576e+06
hsr,excepted_endpoints,2130
hsr,exceptions,12
hsr,hold_slack_ns,0.055574
hsr,max_delays_ns,7.5
hsr,period_ns,7.5
hsr,power_mw,78.4744
hsr,setup_slack_ns,0.108261
hsr,synth_cells,43144
hsr,timed_endpoints,45407
hsr,wire_length_um,5.11914e+06

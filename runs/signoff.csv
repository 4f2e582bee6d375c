name,figure,value
pcache,bench_hit_latency_cycles,8
pcache,bench_return_gbps,768
pcache,cell_area_um2,4755.89
pcache,core_area_um2,161415
pcache,die_area_um2,161662
pcache,excepted_endpoints,412
pcache,exceptions,14
pcache,hold_slack_ns,0.021234
pcache,max_delays_ns,1
pcache,period_ns,1
pcache,power_mw,352.388
pcache,setup_slack_ns,0.036349
pcache,synth_cells,17684
pcache,timed_endpoints,23804
pcache,wire_length_um,1.08646e+06
pcache_bank,bench_hit_latency_cycles,8
pcache_bank,bench_return_gbps,768
pcache_bank,cell_area_um2,4647.97
pcache_bank,core_area_um2,11708.1
pcache_bank,die_area_um2,11754.6
pcache_bank,excepted_endpoints,1170
pcache_bank,exceptions,10
pcache_bank,hold_slack_ns,0.008876
pcache_bank,max_delays_ns,6
pcache_bank,period_ns,1
pcache_bank,power_mw,41.8059
pcache_bank,setup_slack_ns,0.014309
pcache_bank,synth_cells,24685
pcache_bank,timed_endpoints,32703
pcache_bank,wire_length_um,199047

name,figure,value
pcache_bank,bench_hit_latency_cycles,8
pcache_bank,bench_return_gbps,768
pcache_bank,cell_area_um2,4340.58
pcache_bank,core_area_um2,11708.1
pcache_bank,die_area_um2,11754.6
pcache_bank,excepted_endpoints,1170
pcache_bank,exceptions,10
pcache_bank,hold_slack_ns,0.000938
pcache_bank,max_delays_ns,6
pcache_bank,period_ns,1
pcache_bank,power_mw,41.4929
pcache_bank,setup_slack_ns,0.026506
pcache_bank,synth_cells,23622
pcache_bank,timed_endpoints,32376
pcache_bank,wire_length_um,180211

name,figure,value
txpe,bench_latency_cycles,884
txpe,bench_samples_per_cycle,0.75
txpe,cell_area_um2,8521.54
txpe,core_area_um2,31290
txpe,die_area_um2,32838.2
txpe,excepted_endpoints,3062
txpe,exceptions,13
txpe,hold_slack_ns,0.010197
txpe,latency_spread_cycles,0
txpe,max_delays_ns,10.889
txpe,period_ns,0.889
txpe,power_mw,63.7787
txpe,setup_slack_ns,0.024696
txpe,synth_cells,51028
txpe,timed_endpoints,48346
txpe,wire_length_um,252702

name,figure,value
txpe,bench_latency_cycles,884
txpe,bench_samples_per_cycle,0.75
txpe,cell_area_um2,8406.43
txpe,core_area_um2,31290
txpe,die_area_um2,32838.2
txpe,excepted_endpoints,3078
txpe,exceptions,14
txpe,hold_slack_ns,0.007935
txpe,latency_spread_cycles,0
txpe,max_delays_ns,12.678
txpe,period_ns,0.889
txpe,power_mw,63.3104
txpe,setup_slack_ns,0.042986
txpe,synth_cells,50767
txpe,timed_endpoints,48383
txpe,wire_length_um,246474

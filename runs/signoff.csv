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
txpe_1g25,bench_latency_cycles,884
txpe_1g25,bench_samples_per_cycle,0.75
txpe_1g25,cell_area_um2,9129.5
txpe_1g25,core_area_um2,32909.5
txpe_1g25,die_area_um2,34496.6
txpe_1g25,excepted_endpoints,3759
txpe_1g25,exceptions,15
txpe_1g25,hold_slack_ns,0.012658
txpe_1g25,latency_spread_cycles,0
txpe_1g25,max_delays_ns,13.7
txpe_1g25,period_ns,0.8
txpe_1g25,power_mw,58.172
txpe_1g25,setup_slack_ns,0.05027
txpe_1g25,synth_cells,52657
txpe_1g25,timed_endpoints,52020
txpe_1g25,wire_length_um,277288
txpe_2p,bench_latency_cycles,1027
txpe_2p,bench_samples_per_cycle,1.5
txpe_2p,cell_area_um2,16399
txpe_2p,core_area_um2,50825.7
txpe_2p,die_area_um2,52793.5
txpe_2p,excepted_endpoints,42521
txpe_2p,exceptions,20
txpe_2p,hold_slack_ns,0.008452
txpe_2p,latency_spread_cycles,0
txpe_2p,max_delays_ns,13.878
txpe_2p,period_ns,0.889
txpe_2p,power_mw,74.8279
txpe_2p,setup_slack_ns,0.049184
txpe_2p,synth_cells,91186
txpe_2p,timed_endpoints,152305
txpe_2p,wire_length_um,443152
txpe_dft,bench_latency_cycles,884
txpe_dft,bench_samples_per_cycle,0.75
txpe_dft,cell_area_um2,9129.5
txpe_dft,core_area_um2,32909.5
txpe_dft,die_area_um2,34496.6
txpe_dft,excepted_endpoints,25409
txpe_dft,exceptions,20
txpe_dft,hold_slack_ns,0.012658
txpe_dft,latency_spread_cycles,0
txpe_dft,max_delays_ns,13.7
txpe_dft,period_ns,0.8
txpe_dft,power_mw,58.172
txpe_dft,setup_slack_ns,0.05027
txpe_dft,synth_cells,52584
txpe_dft,timed_endpoints,83059
txpe_dft,wire_length_um,277270
txpe_eco,bench_latency_cycles,884
txpe_eco,bench_samples_per_cycle,0.75
txpe_eco,cell_area_um2,8406.7
txpe_eco,core_area_um2,31290
txpe_eco,die_area_um2,32838.2
txpe_eco,excepted_endpoints,3078
txpe_eco,exceptions,14
txpe_eco,hold_slack_ns,0.007898
txpe_eco,latency_spread_cycles,0
txpe_eco,max_delays_ns,12.678
txpe_eco,period_ns,0.889
txpe_eco,power_mw,63.3186
txpe_eco,setup_slack_ns,0.042986
txpe_eco,synth_cells,51331
txpe_eco,timed_endpoints,48383
txpe_eco,wire_length_um,246638
txpe_power,bench_latency_cycles,884
txpe_power,bench_samples_per_cycle,0.75
txpe_power,cell_area_um2,9019.87
txpe_power,core_area_um2,31290
txpe_power,die_area_um2,32838.2
txpe_power,excepted_endpoints,3078
txpe_power,exceptions,14
txpe_power,hold_slack_ns,0.011821
txpe_power,latency_spread_cycles,0
txpe_power,max_delays_ns,12.678
txpe_power,period_ns,0.889
txpe_power,power_mw,53.8237
txpe_power,setup_slack_ns,0.031554
txpe_power,synth_cells,51373
txpe_power,timed_endpoints,51355
txpe_power,wire_length_um,276185

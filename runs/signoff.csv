name,figure,value
bowhead_pcr,bench_interval_cycles,88
bowhead_pcr,bench_latency_cycles,103
bowhead_pcr,cell_area_um2,8677.64
bowhead_pcr,core_area_um2,18013.9
bowhead_pcr,die_area_um2,19618.8
bowhead_pcr,excepted_endpoints,10
bowhead_pcr,exceptions,8
bowhead_pcr,hold_slack_ns,0.005909
bowhead_pcr,max_delays_ns,1.9803
bowhead_pcr,period_ns,0.943
bowhead_pcr,power_mw,41.338
bowhead_pcr,setup_slack_ns,0.017847
bowhead_pcr,synth_cells,51185
bowhead_pcr,timed_endpoints,37222
bowhead_pcr,wire_length_um,430881
bowhead_pcr_eco1,bench_interval_cycles,88
bowhead_pcr_eco1,bench_latency_cycles,103
bowhead_pcr_eco1,cell_area_um2,8680.33
bowhead_pcr_eco1,core_area_um2,18013.9
bowhead_pcr_eco1,die_area_um2,19618.8
bowhead_pcr_eco1,excepted_endpoints,460
bowhead_pcr_eco1,exceptions,10
bowhead_pcr_eco1,hold_slack_ns,0.005935
bowhead_pcr_eco1,max_delays_ns,1.9803
bowhead_pcr_eco1,multicycles,3
bowhead_pcr_eco1,period_ns,0.943
bowhead_pcr_eco1,power_mw,41.3417
bowhead_pcr_eco1,setup_slack_ns,0.017959
bowhead_pcr_eco1,synth_cells,51190
bowhead_pcr_eco1,timed_endpoints,37234
bowhead_pcr_eco1,wire_length_um,431154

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

name,figure,value
alic,bench_latency_cycles,8
alic,bench_throughput_msps,819.2
alic,cell_area_um2,7161.71
alic,core_area_um2,30948.7
alic,die_area_um2,32518.6
alic,excepted_endpoints,26926
alic,exceptions,43
alic,hold_slack_ns,0.007584
alic,max_delays_ns,1
alic,period_ns,1
alic,power_mw,82.4521
alic,setup_slack_ns,0.029037
alic,synth_cells,42688
alic,timed_endpoints,65012
alic,wire_length_um,307015

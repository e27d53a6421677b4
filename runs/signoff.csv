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
alic_compact,bench_latency_cycles,8
alic_compact,bench_throughput_msps,819.2
alic_compact,cell_area_um2,7330.59
alic_compact,core_area_um2,24776.1
alic_compact,die_area_um2,26182.8
alic_compact,excepted_endpoints,27194
alic_compact,exceptions,43
alic_compact,hold_slack_ns,0.008711
alic_compact,max_delays_ns,1
alic_compact,period_ns,1
alic_compact,power_mw,57.813
alic_compact,setup_slack_ns,0.033604
alic_compact,synth_cells,43380
alic_compact,timed_endpoints,65542
alic_compact,wire_length_um,326716
alic_eco1,bench_latency_cycles,8
alic_eco1,bench_throughput_msps,819.2
alic_eco1,cell_area_um2,7200.03
alic_eco1,core_area_um2,30948.7
alic_eco1,die_area_um2,32518.6
alic_eco1,excepted_endpoints,27068
alic_eco1,exceptions,43
alic_eco1,hold_slack_ns,0.007645
alic_eco1,max_delays_ns,1
alic_eco1,period_ns,1
alic_eco1,power_mw,82.6187
alic_eco1,setup_slack_ns,0.02868
alic_eco1,synth_cells,43228
alic_eco1,timed_endpoints,65341
alic_eco1,wire_length_um,309763
alic_eco2,bench_latency_cycles,8
alic_eco2,bench_throughput_msps,819.2
alic_eco2,cell_area_um2,7304.67
alic_eco2,core_area_um2,30948.7
alic_eco2,die_area_um2,32518.6
alic_eco2,excepted_endpoints,27194
alic_eco2,exceptions,43
alic_eco2,hold_slack_ns,0.00845
alic_eco2,max_delays_ns,1
alic_eco2,period_ns,1
alic_eco2,power_mw,57.7909
alic_eco2,setup_slack_ns,0.024789
alic_eco2,synth_cells,43300
alic_eco2,timed_endpoints,65542
alic_eco2,wire_length_um,313222
alic_fast,bench_latency_cycles,8
alic_fast,bench_throughput_msps,901.2
alic_fast,cell_area_um2,7383.71
alic_fast,core_area_um2,30948.7
alic_fast,die_area_um2,32518.6
alic_fast,excepted_endpoints,27192
alic_fast,exceptions,43
alic_fast,hold_slack_ns,0.008163
alic_fast,max_delays_ns,0.9
alic_fast,period_ns,0.909
alic_fast,power_mw,63.4446
alic_fast,setup_slack_ns,0.0278
alic_fast,synth_cells,43930
alic_fast,timed_endpoints,65541
alic_fast,wire_length_um,309569
alic_lp,bench_latency_cycles,8
alic_lp,bench_throughput_msps,819.2
alic_lp,cell_area_um2,7239.55
alic_lp,core_area_um2,30948.7
alic_lp,die_area_um2,32518.6
alic_lp,excepted_endpoints,27116
alic_lp,exceptions,43
alic_lp,hold_slack_ns,0.007211
alic_lp,max_delays_ns,1
alic_lp,period_ns,1
alic_lp,power_mw,57.8625
alic_lp,setup_slack_ns,0.026371
alic_lp,synth_cells,43224
alic_lp,timed_endpoints,65397
alic_lp,wire_length_um,312521
alic_repair,bench_latency_cycles,8
alic_repair,bench_throughput_msps,819.2
alic_repair,cell_area_um2,7337.98
alic_repair,core_area_um2,24776.1
alic_repair,die_area_um2,26182.8
alic_repair,excepted_endpoints,27436
alic_repair,exceptions,43
alic_repair,hold_slack_ns,0.010815
alic_repair,max_delays_ns,1
alic_repair,period_ns,1
alic_repair,power_mw,52.7329
alic_repair,setup_slack_ns,0.03148
alic_repair,synth_cells,43489
alic_repair,timed_endpoints,65921
alic_repair,wire_length_um,297993
alic_spares,bench_latency_cycles,8
alic_spares,bench_throughput_msps,819.2
alic_spares,cell_area_um2,7304.67
alic_spares,core_area_um2,30948.7
alic_spares,die_area_um2,32518.6
alic_spares,excepted_endpoints,27194
alic_spares,exceptions,43
alic_spares,hold_slack_ns,0.00845
alic_spares,max_delays_ns,1
alic_spares,period_ns,1
alic_spares,power_mw,57.7909
alic_spares,setup_slack_ns,0.024789
alic_spares,synth_cells,43194
alic_spares,timed_endpoints,65542
alic_spares,wire_length_um,313221
alic_wmem,bench_latency_cycles,8
alic_wmem,bench_throughput_msps,819.2
alic_wmem,cell_area_um2,7279.09
alic_wmem,core_area_um2,24776.1
alic_wmem,die_area_um2,26182.8
alic_wmem,excepted_endpoints,27134
alic_wmem,exceptions,43
alic_wmem,hold_slack_ns,0.007684
alic_wmem,max_delays_ns,1
alic_wmem,period_ns,1
alic_wmem,power_mw,52.4975
alic_wmem,setup_slack_ns,0.0329
alic_wmem,synth_cells,43393
alic_wmem,timed_endpoints,65516
alic_wmem,wire_length_um,296833

name,figure,value
rdn,bench_cycles,72522
rdn,bench_latency_extra_clocks,39
rdn,bench_throughput_pct,100
rdn,cell_area_um2,482291
rdn,core_area_um2,6.77904e+06
rdn,die_area_um2,6.83954e+06
rdn,excepted_endpoints,1674
rdn,exceptions,8
rdn,hold_slack_ns,0.175324
rdn,max_delays_ns,52.12
rdn,period_ns,12.12
rdn,power_mw,88.2676
rdn,setup_slack_ns,0.375352
rdn,synth_cells,40500
rdn,timed_endpoints,29524
rdn,wire_length_um,2.30655e+06

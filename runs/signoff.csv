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
rdn_revb,bench_cycles,72522
rdn_revb,bench_latency_extra_clocks,39
rdn_revb,bench_throughput_pct,100
rdn_revb,cell_area_um2,482742
rdn_revb,core_area_um2,6.77904e+06
rdn_revb,die_area_um2,6.83954e+06
rdn_revb,excepted_endpoints,1678
rdn_revb,exceptions,8
rdn_revb,hold_slack_ns,0.175324
rdn_revb,max_delays_ns,52.12
rdn_revb,period_ns,12.12
rdn_revb,power_mw,88.4158
rdn_revb,setup_slack_ns,0.377227
rdn_revb,synth_cells,40511
rdn_revb,timed_endpoints,29524
rdn_revb,wire_length_um,2.32321e+06

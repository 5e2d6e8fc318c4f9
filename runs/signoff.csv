name,figure,value
rdn,bench_cycles,72522
rdn,bench_latency_extra_clocks,39
rdn,bench_throughput_pct,100
rdn,cell_area_um2,449735
rdn,core_area_um2,6.77904e+06
rdn,die_area_um2,6.83954e+06
rdn,excepted_endpoints,1812
rdn,exceptions,12
rdn,hold_slack_ns,0.076224
rdn,max_delays_ns,76.36
rdn,period_ns,12.12
rdn,power_mw,80.5536
rdn,setup_slack_ns,0.052956
rdn,synth_cells,40593
rdn,timed_endpoints,29845
rdn,wire_length_um,2.30327e+06
rdn_compact,bench_cycles,72522
rdn_compact,bench_latency_extra_clocks,39
rdn_compact,bench_throughput_pct,100
rdn_compact,cell_area_um2,443846
rdn_compact,core_area_um2,4.93658e+06
rdn_compact,die_area_um2,4.99156e+06
rdn_compact,excepted_endpoints,1858
rdn_compact,exceptions,12
rdn_compact,hold_slack_ns,0.066443
rdn_compact,max_delays_ns,76.36
rdn_compact,period_ns,12.12
rdn_compact,power_mw,78.6217
rdn_compact,setup_slack_ns,0.215732
rdn_compact,synth_cells,40593
rdn_compact,timed_endpoints,29868
rdn_compact,wire_length_um,2.1616e+06
rdn_compact_revb,bench_cycles,72522
rdn_compact_revb,bench_latency_extra_clocks,39
rdn_compact_revb,bench_throughput_pct,100
rdn_compact_revb,cell_area_um2,444138
rdn_compact_revb,core_area_um2,4.93658e+06
rdn_compact_revb,die_area_um2,4.99156e+06
rdn_compact_revb,excepted_endpoints,1858
rdn_compact_revb,exceptions,12
rdn_compact_revb,hold_slack_ns,0.066439
rdn_compact_revb,max_delays_ns,76.36
rdn_compact_revb,period_ns,12.12
rdn_compact_revb,power_mw,78.7595
rdn_compact_revb,setup_slack_ns,0.215623
rdn_compact_revb,synth_cells,40556
rdn_compact_revb,timed_endpoints,29868
rdn_compact_revb,wire_length_um,2.1619e+06
rdn_revb,bench_cycles,72522
rdn_revb,bench_latency_extra_clocks,39
rdn_revb,bench_throughput_pct,100
rdn_revb,cell_area_um2,450022
rdn_revb,core_area_um2,6.77904e+06
rdn_revb,die_area_um2,6.83954e+06
rdn_revb,excepted_endpoints,1812
rdn_revb,exceptions,12
rdn_revb,hold_slack_ns,0.076224
rdn_revb,max_delays_ns,76.36
rdn_revb,period_ns,12.12
rdn_revb,power_mw,80.6994
rdn_revb,setup_slack_ns,0.053005
rdn_revb,synth_cells,40556
rdn_revb,timed_endpoints,29845
rdn_revb,wire_length_um,2.30384e+06

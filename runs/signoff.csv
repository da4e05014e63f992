name,figure,value
fife_mf,bench_cycles,498287
fife_mf,bench_mixed_mbps,192
fife_mf,bench_steady_end_ns,388716
fife_mf,bench_steady_start_ns,274
fife_mf,bench_throughput_mbps,126
fife_mf,cell_area_um2,8532.99
fife_mf,core_area_um2,85844.3
fife_mf,die_area_um2,98988.3
fife_mf,excepted_endpoints,4
fife_mf,exceptions,6
fife_mf,hold_slack_ns,0.004314
fife_mf,max_delays_ns,1
fife_mf,period_ns,1
fife_mf,power_mw,86.4944
fife_mf,setup_slack_ns,0.170204
fife_mf,synth_cells,41173
fife_mf,timed_endpoints,53217
fife_mf,wire_length_um,835855
fife_mf_b,bench_cycles,500307
fife_mf_b,bench_mixed_mbps,186
fife_mf_b,bench_steady_end_ns,388716
fife_mf_b,bench_steady_start_ns,274
fife_mf_b,bench_throughput_mbps,126
fife_mf_b,cell_area_um2,8532.99
fife_mf_b,core_area_um2,85844.3
fife_mf_b,die_area_um2,98988.3
fife_mf_b,excepted_endpoints,4
fife_mf_b,exceptions,6
fife_mf_b,hold_slack_ns,0.004303
fife_mf_b,max_delays_ns,1
fife_mf_b,period_ns,1
fife_mf_b,power_mw,86.4916
fife_mf_b,setup_slack_ns,0.129637
fife_mf_b,synth_cells,41137
fife_mf_b,timed_endpoints,53219
fife_mf_b,wire_length_um,837478

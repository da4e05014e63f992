name,figure,value
fife_mf,bench_cycles,496341
fife_mf,bench_mixed_mbps,197
fife_mf,bench_steady_end_ns,388555
fife_mf,bench_steady_start_ns,272
fife_mf,bench_throughput_mbps,126
fife_mf,cell_area_um2,8948.69
fife_mf,core_area_um2,85844.3
fife_mf,die_area_um2,98988.3
fife_mf,excepted_endpoints,6
fife_mf,exceptions,6
fife_mf,hold_slack_ns,0.003638
fife_mf,max_delays_ns,1
fife_mf,period_ns,1
fife_mf,power_mw,88.335
fife_mf,setup_slack_ns,0.091335
fife_mf,synth_cells,42581
fife_mf,timed_endpoints,52417
fife_mf,wire_length_um,820157
